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

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $reports/antennas_detail.rpt
write_db $::env(BUILD)/routed.odb
