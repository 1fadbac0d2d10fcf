source flow/common.tcl
load_design $::env(BUILD)/registers.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# the scripted registers stay fixed while the rest is placed around them
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# timing-driven placement leaves its buffers without supplies
global_connect

# what CI holds every landing to
check_constraints
check_supplies 0
check_macros

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(BUILD)/gpl.odb
