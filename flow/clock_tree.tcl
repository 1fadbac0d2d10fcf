source flow/common.tcl
load_design $::env(BUILD)/placed.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The platform estimates clock wires at the average of all layers (51 ohm/um).
# The tree routes on the upper layers, so it is sized with one of them.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# tree from the clock pin
# Dummy loads are left out because the tree builder looks their inverter up
# in the first cell library only and stops (CTS-0118) on an SLVT one.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -buf_list $::env(CLOCK_BUFFERS) \
    -distance_between_buffers $::env(CLOCK_BUFFER_DISTANCE) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
    -repair_clock_nets \
    -dont_use_dummy_load

# The ungated registers are few and spread over the whole tile, so some of
# their leaf nets run long and their clock slew was over 60 ps at TT.
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE)
detailed_placement
global_connect

# The port budgets count from the registers' mean arrival, which the tree has
# only now, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup at SS, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(TREE_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

check_constraints
check_supplies
report_cts
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_db $::env(BUILD)/cts.odb
