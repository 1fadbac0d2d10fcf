# Times in ps, capacitances in fF. The mode comes from SIGNOFF_MODE (func or
# shift). Without it the SDC serves the flow: func clocks with scan_en left
# free, so that repair also sees the shift paths and the clock gate test pins.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "jizera_iqc.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set core_period 10000
    set cfg_period 10000
} else {
    set core_period 1000
    set cfg_period 4000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the derate.
set sram_cells [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# mode
# scan_en selects between the functional and the shift mode of every scan
# flop and opens every clock gate in shift, so each mode holds it constant.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# port drivers and loads
# The views for the chip are written without a driver on the clock ports,
# because write_timing_model would add its delay to every arc of the model.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::env(IDEAL_CLOCK_PORT)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk cfg_clk}]
}
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# west edge: samples from the deskew block
set_input_delay {*}$core_outside -max 400 [get_ports in_*]
set_input_delay {*}$core_outside -min 0 [get_ports in_*]

# east edge: samples to the polarization equalizer
set_output_delay {*}$core_outside -max 450 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# north edge: coefficient link to and from the sibling slices
set_input_delay {*}$core_outside -max 650 [get_ports link_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports link_in_*]
set_output_delay {*}$core_outside -max 650 [get_ports link_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports link_out_*]

# south edge: register port on cfg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg_outside -max 2000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 2000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# south edge: scan
# Chains 0 to 38 shift on core_clk and chain 39 on cfg_clk. They shift at
# 100 MHz, so their ports get 40% of the shift period. In the functional mode
# nothing samples them; they get 10% of the core period.
if {$mode eq "shift"} {
    set scan_budget 4000
} else {
    set scan_budget 100
}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_in[39]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_out[39]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[39]}]

# scan_en and the scan ports change only on the shift clock, so the flow
# times them over one 10 ns shift cycle: ten core_clk cycles, or three
# cfg_clk cycles counted at the capture edge, whose hold check stays at the
# launch edge. Each mode of sign-off holds scan_en constant instead.
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    set shift_inputs [get_ports {scan_en scan_in*}]
    set_multicycle_path 10 -setup -from $shift_inputs -to [get_clocks core_clk]
    set_multicycle_path 9 -hold -from $shift_inputs -to [get_clocks core_clk]
    set_multicycle_path 3 -setup -end -from $shift_inputs -to [get_clocks cfg_clk]
    set_multicycle_path 2 -hold -end -from $shift_inputs -to [get_clocks cfg_clk]
    set_multicycle_path 10 -setup -to [get_ports scan_out*]
    set_multicycle_path 9 -hold -to [get_ports scan_out*]
}

# reset pins
# core_rst_n and cfg_rst_n are asynchronous, so each is bounded into the
# first stage of its synchronizer by one period of that domain and has no
# hold check. The input delays only give the paths a start.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_sync_core_rst_n.meta*/D]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_pins u_sync_cfg_rst_n.meta*/D]
set_false_path -hold -from [get_ports cfg_rst_n]

# clock domain crossings
# core_clk and cfg_clk are asynchronous. The synchronizer first stages take
# the request, the acknowledge and each domain's synchronized reset, and are
# bounded by one period of the faster clock so that a new value settles well
# inside the two-flop window.
set core_synchronizers [get_pins {u_sync_request.meta*/D u_sync_cfg_reset_to_core.meta*/D}]
set cfg_synchronizers [get_pins {u_sync_acknowledge.meta*/D u_sync_core_reset_to_cfg.meta*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to $core_synchronizers
set_false_path -hold -from [get_clocks cfg_clk] -to $core_synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $cfg_synchronizers
set_false_path -hold -from [get_clocks core_clk] -to $cfg_synchronizers

# The held request fields stay stable from the cfg edge that raises the
# request until the acknowledge returns, and the core copies them at least
# two core edges after the request is synchronized. A bound below one core
# period keeps them ahead of the synchronized request.
set held_fields [get_cells {held_write* held_address* held_wdata*}]
set_max_delay 800 -ignore_clock_latency -from $held_fields -to [get_clocks core_clk]
set_false_path -hold -from $held_fields -to [get_clocks core_clk]

# The core's read data stays stable from the edge that raises the
# acknowledge, and the cfg domain loads it two cfg edges after that. A bound
# below one cfg period keeps it ahead of the synchronized acknowledge.
set read_data [get_cells core_read_data*]
set_max_delay 3000 -ignore_clock_latency -from $read_data -to [get_clocks cfg_clk]
set_false_path -hold -from $read_data -to [get_clocks cfg_clk]
