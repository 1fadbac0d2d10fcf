source flow/common.tcl
read_db $::env(BUILD)/grt.odb
# Detailed routing is most of a top's run, so it takes 14 of the machine's
# 15 cores at either level; the count is fixed so that runs repeat.
set_thread_count 14
# A first pass may route the clock on the signal layers
# (ROUTE_CLOCK_LAYERS in the environment), where an SRAM's clock pin between
# its neighbours has no path on the clock layers alone.
set clock_layers $::env(CLOCK_LAYERS)
if {[info exists ::env(ROUTE_CLOCK_LAYERS)]} {
    set clock_layers $::env(ROUTE_CLOCK_LAYERS)
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $clock_layers
set reports $::env(BUILD)/reports
file mkdir $reports

# A port pin that lies wholly outside the global route's gcell grid is never
# connected: the grid ends at a whole number of gcells, and at the top the
# east edge's M4 pins (898.32 to 898.56 um) began exactly where it ended
# (1,576 gcells of 570 nm). All 257 east-edge nets stopped the router with
# DRT-0206, "1 pin not visited", in top_route_3. A second shape reaching
# into the grid did not mend it: the router came down from M5 onto the
# pin's access point, whose centre is 9 nm off the M4 track (DRT-0422), and
# left a VIA34 there. So such a pin is drawn again, one pin depth into the
# grid and centred on its layer's nearest track, as wide as before.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set x_end [expr {[lindex $xs end] + [lindex $xs end] - [lindex $xs end-1]}]
set y_end [expr {[lindex $ys end] + [lindex $ys end] - [lindex $ys end-1]}]
set depth [expr {round($::env(PIN_DEPTH) * [$block getDbUnitsPerMicron])}]
# nearest track of a layer's grid pattern to a coordinate, x or y
proc nearest_track {layer axis coord} {
    set tg [[ord::get_db_block] findTrackGrid $layer]
    if {$axis eq "y"} {
        lassign [$tg getGridPatternY 0] origin count step
    } else {
        lassign [$tg getGridPatternX 0] origin count step
    }
    set k [expr {round(double($coord - $origin) / $step)}]
    return [expr {$origin + $k * $step}]
}
set redrawn 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        if {[llength $boxes] != 1} continue
        set box [lindex $boxes 0]
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$x1 >= $x_end} {
            set half [expr {($y2 - $y1) / 2}]
            set yc [nearest_track $layer y [expr {($y1 + $y2) / 2}]]
            set shape [list [expr {$x_end - $depth}] [expr {$yc - $half}] $x2 [expr {$yc + $half}]]
        } elseif {$y1 >= $y_end} {
            set half [expr {($x2 - $x1) / 2}]
            set xc [nearest_track $layer x [expr {($x1 + $x2) / 2}]]
            set shape [list [expr {$xc - $half}] [expr {$y_end - $depth}] [expr {$xc + $half}] $y2]
        } else {
            continue
        }
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer {*}$shape
        $pin setPlacementStatus PLACED
        incr redrawn
    }
}
puts "gcell grid ends at [expr {$x_end / 1000.0}], [expr {$y_end / 1000.0}] um; $redrawn port pins drawn again into it"

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $reports/antennas_detail.rpt
write_db $::env(BUILD)/routed.odb
