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

# The channels between blocks that stand side by side, in um: the gap
# between two outlines that overlap in y and lie at most max_gap apart in x,
# over the height that they share. No cell may stand in a channel (the
# floorplan document), so a wire down a channel can have no buffer on it.
proc block_channels {{max_gap 10.0}} {
    set outlines [lsort -real -index 0 [block_outlines]]
    set channels {}
    foreach a $outlines {
        lassign $a ax0 ay0 ax1 ay1
        foreach b $outlines {
            lassign $b bx0 by0 bx1 by1
            set gap [expr {$bx0 - $ax1}]
            if {$gap <= 0 || $gap > $max_gap} continue
            set y0 [expr {max($ay0, $by0)}]
            set y1 [expr {min($ay1, $by1)}]
            if {$y1 <= $y0} continue
            lappend channels [list $ax1 $y0 $bx0 $y1]
        }
    }
    return $channels
}

# M2 to M4 are closed over each block's whole outline. Over a block's
# interior, clear of its pin edges by pin_clear um, M5 is closed too, and
# in the channels M2 to M5: a wire from one band to the other then crosses
# on M7 (or M6 to M7 with a jog), whose resistance per um is a third of
# M3's and two thirds of M5's. In top_route_9, with M5 open, the global
# router's layer assignment (M7 0.06% used) laid every such wire low: the
# 42 slew misses at SS once routed were each about 175 um of M3 down a
# channel or of M5 over a tile, from a buffer in one band to a buffer in the
# other (net41187: 177 um of M3, 6.4 kOhm and 48 fF extracted, 0.605 ns of
# slew at its end, against 0.322 ns on the global route's parasitics).
proc close_block_layers {{pin_clear 4.0}} {
    foreach region [block_outlines] {
        foreach layer {M2 M3 M4} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
        }
        lassign $region x0 y0 x1 y1
        set interior [list $x0 [expr {$y0 + $pin_clear}] $x1 [expr {$y1 - $pin_clear}]]
        set_global_routing_region_adjustment $interior -layer M5 -adjustment 1.0
    }
    # The router reduces only the gcells that lie wholly inside a region,
    # and a gcell (0.57 um at the top) that straddles a block's edge and a
    # channel lies in neither: with the channels closed edge to edge, 35
    # wires of over 120 um still ran down a channel on M5 in those columns
    # (top_route_10's first global route, x = 97.185 um beside T0's edge at
    # 96.942 um). So each channel's closure reaches 1 um into the blocks on
    # either side.
    foreach channel [block_channels] {
        lassign $channel x0 y0 x1 y1
        set region [list [expr {$x0 - 1.0}] $y0 [expr {$x1 + 1.0}] $y1]
        foreach layer {M2 M3 M4 M5} {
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
    # M3 in the channels, which carries no grid; M2 and M5 carry the
    # grid's rails and straps there, and the global router's closure
    # keeps signals off them
    foreach channel [block_channels] {
        lassign [lmap value $channel {expr {round($value * $dbu)}}] x0 y0 x1 y1
        odb::dbObstruction_create $block [$tech findLayer M3] $x0 $y0 $x1 $y1
        incr count
    }
    return $count
}
