# Routing over hardened blocks
#
# At a level with hardened blocks, M2 to M4 are closed over each block, to
# the global router by its region adjustment and to the detailed router by
# an obstruction in the database. The block's pins are all on M5 and M6 at
# its north and south edges (iqc_tile's abstract), so no pin needs these
# layers, and both cover the block's whole outline. The block's abstract
# obstructs only its own shapes, and in top_route_7 the router ran top nets
# through the gaps between them: the 17 slew misses at sign-off were M3
# wires of about 174 um across T6 from the south band to the north band
# (net34446: M3 alone from y = 27.9 to 202.4 um, 5.6 kOhm, 472 ps of slew
# at its end against 221 ps on the global route's parasitics). Over the
# blocks the routers then take M5 to M7, whose wires are wider and of lower
# resistance.
#
# In top_route_8 only the global router was closed, over each block shrunk
# by 1 um, and the routers took that margin (22 slew misses in the routed
# report): net38330 ran on M3 from y = 28.7 to 202.5 um at x = 276.96 um,
# 0.56 um inside T2's east edge.

# the outlines of the level's hardened blocks, in um
proc block_outlines {} {
    if {![info exists ::env(TILE_CELL)]} {
        return {}
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set outlines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TILE_CELL)} continue
        set box [$inst getBBox]
        lappend outlines [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {$value / double($dbu)}
        }]
    }
    return $outlines
}

proc close_block_layers {} {
    foreach region [block_outlines] {
        foreach layer {M2 M3 M4} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
        }
    }
}

# obstructions for the detailed router, written into the database before
# the pin access (the global route stage), so that no access point of a
# block's pin leans on the closed layers
proc obstruct_block_layers {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach outline [block_outlines] {
        lassign [lmap value $outline {expr {round($value * $dbu)}}] x0 y0 x1 y1
        foreach layer {M2 M3 M4} {
            odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
            incr count
        }
    }
    return $count
}
