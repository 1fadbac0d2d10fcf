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
# reached: the grid ends at a whole number of gcells, and at the top the
# east edge's M4 pins (898.32 to 898.56 um) began exactly where it ended
# (1,576 gcells of 570 nm), so all 257 east-edge nets stopped the router
# with DRT-0206, "1 pin not visited" (top_route_3). Such a pin gets a second
# shape on its layer, reaching one pin depth into the grid.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set x_end [expr {[lindex $xs end] + [lindex $xs end] - [lindex $xs end-1]}]
set y_end [expr {[lindex $ys end] + [lindex $ys end] - [lindex $ys end-1]}]
set depth [expr {round($::env(PIN_DEPTH) * [$block getDbUnitsPerMicron])}]
set extended 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            if {$x1 >= $x_end} {
                odb::dbBox_create $bpin $layer [expr {$x_end - $depth}] $y1 $x2 $y2
                incr extended
            } elseif {$y1 >= $y_end} {
                odb::dbBox_create $bpin $layer $x1 [expr {$y_end - $depth}] $x2 $y2
                incr extended
            }
        }
    }
}
puts "gcell grid ends at [expr {$x_end / 1000.0}], [expr {$y_end / 1000.0}] um; $extended port pins extended into it"

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $reports/antennas_detail.rpt
write_db $::env(BUILD)/routed.odb
