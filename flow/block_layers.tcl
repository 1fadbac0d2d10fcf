# Global routing over hardened blocks
#
# At a level with hardened blocks, M2 to M4 are closed to the global
# router over each block, 1 um inside its edge so that its pins stay in
# reach. The block's abstract obstructs only its own shapes, and in
# top_route_7 the router ran top nets through the gaps between them: the 17
# slew misses at sign-off were M3 wires of about 174 um across T6 from the
# south band to the north band (net34446: M3 alone from y = 27.9 to
# 202.4 um, 5.6 kOhm, 472 ps of slew at its end against 221 ps on the
# global route's parasitics). Over the blocks the router then takes M5 to
# M7, whose wires are wider and of lower resistance.
proc close_block_layers {} {
    if {![info exists ::env(TILE_CELL)]} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TILE_CELL)} continue
        set box [$inst getBBox]
        set region [list [expr {[$box xMin] / double($dbu) + 1}] [expr {[$box yMin] / double($dbu) + 1}] \
            [expr {[$box xMax] / double($dbu) - 1}] [expr {[$box yMax] / double($dbu) - 1}]]
        foreach layer {M2 M3 M4} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
        }
    }
}
