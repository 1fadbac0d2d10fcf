source flow/common.tcl
load_design $::env(BUILD)/chains.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# The scripted registers are released so that repair may size them. Each is
# legal where it stands, so the legalizer moves only those that grow.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# A level with hardened blocks can get repair buffers over a block, far from
# any row, so it may widen the legalizer's reach.
set reach {}
if {[info exists ::env(LEGALIZER_REACH)]} {
    set reach [list -max_displacement $::env(LEGALIZER_REACH)]
}

# port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design
detailed_placement {*}$reach
estimate_parasitics -placement

# setup at SS, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement {*}$reach
global_connect
check_placement -verbose
estimate_parasitics -placement

check_constraints
check_supplies
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_db $::env(BUILD)/placed.odb
