# Times in ps, capacitances in fF. The mode comes from SIGNOFF_MODE (func or
# shift). Without it the SDC serves the flow: func clocks with scan_en left
# free, so that repair also sees the shift paths and the clock gate test pins.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "iqc_tile.sdc: unknown mode $mode"
}

# core_clk
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1000
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# scan_en selects between the functional and the shift mode of every scan
# flop and opens every clock gate in shift, so each mode holds it constant.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# port drivers and loads
# The views for the top are written without a driver on core_clk, because
# write_timing_model would add its delay to every arc of the model.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::env(IDEAL_CLOCK_PORT)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
}
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# south edge: samples, outputs, reset
set_input_delay {*}$outside -max 600 [get_ports {in_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {in_* rst_n}]
set_output_delay {*}$outside -max 600 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# north edge: coefficient link from the top's broadcast register
set_input_delay {*}$outside -max 500 [get_ports coef_*]
set_input_delay {*}$outside -min 0 [get_ports coef_*]

# south edge: scan
# The chains shift at 100 MHz, so their ports get 40% of the shift period.
# In the functional mode they keep the sample budgets of the same edge.
if {$mode eq "shift"} {
    set scan_budget 4000
} else {
    set scan_budget 600
}
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en changes only between shift and capture, and only on the shift
# clock, so the flow times it over the ten functional cycles of a shift
# cycle. Each mode of sign-off holds it constant instead.
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
}
