source flow/common.tcl
read_db $::env(BUILD)/grt.odb
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(BUILD)/reports
file mkdir $reports

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $reports/antennas_detail.rpt
write_db $::env(BUILD)/routed.odb
