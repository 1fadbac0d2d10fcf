name,figure,value
iqc_tile,bench_latency_cycles,13
iqc_tile,bench_rail_samples_per_cycle,8
iqc_tile,bench_sustained_end_ns,5118.5
iqc_tile,bench_sustained_start_ns,1405.5
iqc_tile,cell_area_um2,8343.3
iqc_tile,core_area_um2,14558.9
iqc_tile,die_area_um2,14836.8
iqc_tile,excepted_endpoints,0
iqc_tile,exceptions,2
iqc_tile,hold_slack_ns,0.009675
iqc_tile,period_ns,1
iqc_tile,power_mw,32.5869
iqc_tile,setup_slack_ns,0.094178
iqc_tile,synth_cells,63309
iqc_tile,timed_endpoints,13496
iqc_tile,wire_length_um,268101
jizera_iqc,bench_latency_cycles,13
jizera_iqc,bench_rail_samples_per_cycle,8
jizera_iqc,bench_sustained_end_ns,5118.5
jizera_iqc,bench_sustained_start_ns,1405.5
jizera_iqc,cell_area_um2,14900.3
jizera_iqc,core_area_um2,200641
jizera_iqc,die_area_um2,201853
jizera_iqc,excepted_endpoints,284
jizera_iqc,exceptions,14
jizera_iqc,hold_slack_ns,0.003087
jizera_iqc,max_delays_ns,8.8
jizera_iqc,period_ns,1
jizera_iqc,power_mw,118.43
jizera_iqc,setup_slack_ns,0.005666
jizera_iqc,synth_cells,87620
jizera_iqc,timed_endpoints,42884
jizera_iqc,wire_length_um,1.5811e+06
