# Hold repair on the global route's parasitics, in a session of its own
# (flow/global_route.tcl says why). It reads the database that the setup
# repair wrote, with its global routes, and writes grt.odb.
source flow/common.tcl
set ::clock_tree_built 1
load_design $::env(BUILD)/grt_setup.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
source flow/block_layers.tcl
close_block_layers
set reports $::env(BUILD)/reports
set reach {}
if {[info exists ::env(LEGALIZER_REACH)]} {
    set reach [list -max_displacement $::env(LEGALIZER_REACH)]
}

# The database keeps its global routes, and they are not routed again from
# scratch: on top_route_2's globally routed database a new global route
# took setup from -88.8 to -325.7 ps and hold from -125.3 to -159.2 ps, as
# the clock nets took other routes than the ones the tree was padded on.
# The incremental end is allowed to leave congestion, which the overflow
# report then shows, since it failed once (flow/global_route.tcl).
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# At a level with hardened blocks the margin is 5 ps wider: in top_route_7
# hold was +9.6 ps here at a margin of 10 ps, and -5.2 ps at FF once routed
# and extracted, on scan shift paths in the regressor and at
# tile_reset_n[4], where only a delay cell can help (no SLVT cell to swap
# in the routed ECO). A trial with 15 ps more found 7,870 endpoints under
# the margin, against 672 at 10 ps, and had not ended its first iteration
# after 20 minutes.
set hold_margin $::env(TREE_HOLD_MARGIN)
if {[info exists ::env(TILE_CELL)]} {
    set hold_margin [expr {$hold_margin + 5}]
}
global_route -start_incremental
if {![info exists ::env(SKIP_TIMING_REPAIR)]} {
    repair_timing -hold -hold_margin $hold_margin -max_utilization $::env(MAX_UTILIZATION)
}
detailed_placement {*}$reach
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_hold.rpt
check_placement -verbose
# ASAP7's technology LEF has no antenna rules, so this finds nothing unless
# the rules change.
check_antennas -report_file $reports/antennas_global.rpt

estimate_parasitics -global_routing
check_constraints
check_supplies
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_db $::env(BUILD)/grt.odb
