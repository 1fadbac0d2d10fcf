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

# Scan shift paths between branches of the tree, at a level with hardened
# blocks. In top_route_8 the worst hold path once routed ran from
# quadrature[7] in the error unit to tile_reset_n[4]/SI: +15.5 ps here at
# FF, the launch's clock at 357.0 ps (early) and the capture's at 397.4 ps
# (late), and -5.2 ps routed and extracted, at 319.6 and 378.5 ps. The
# launch hangs on the spine's gated branch and the capture at the end of
# the east trunk, and they share only the clock root (3.0 ps of pessimism
# credit), so the derate's spread over both whole branches stands in the
# check, and the estimate's error on either branch reaches the path whole:
# once routed, the capture's clock came 18.5 ps later against the launch's.
# The routed ECO had no SLVT cell on the path to slow down.
#
# The session's repair leaves about 7,700 scan inputs under 35 ps (on
# top_route_8's database), nearly all between flops that share most of
# their clock. So a scan input whose capture clock (late, less the
# pessimism credit) is more than spread_limit after its launch clock
# (early), and whose hold slack is under the shift margin, gets hold
# buffers in front of it, one for each 10 ps that it lacks. The spread is
# read as the check's required time less the launch clock and the 10 ps of
# hold uncertainty of the constraints; tile_reset_n[4]'s was 42 ps. On
# top_route_8's database a limit of 30 ps takes 649 inputs and 1,251
# buffers. A shift path is one flop's output to the next flop's scan input,
# with nearly the whole cycle of setup to spare. The inputs are chosen on
# the global route's parasitics and the buffers inserted on the
# placement's (inserting on the global route's routes the design again at
# every buffer).
#
# The SRAMs' inputs take the same margin, where setup allows. In top_route_9
# the one hold miss once routed was -1.0 ps at FF at the log SRAM's ren_in
# (log_slot[0] to u_log.u_log_memory.u_macro, against the SRAM's 50 ps hold
# requirement), +7.7 ps at worst here, with no SLVT cell on the path for the
# routed ECO to slow down. An SRAM input under the margin at FF whose setup
# slack at SS is over sram_setup_keep ps gets the same buffers.
set shift_margin 35.0
set spread_limit 30.0
set sram_setup_keep 100.0
proc delay_shift_paths {margin spread_limit step sram_setup_keep} {
    set ends [find_timing_paths -path_delay min -corner ff -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1]
    # names and figures first: reading a pin's arrival can update the
    # timing and free the path ends (a trial crashed there)
    set paths {}
    foreach end $ends {
        set pin [get_property $end endpoint]
        if {[get_property $pin lib_pin_name] ne "SI"} continue
        set points [get_property $end points]
        set start [get_full_name [get_property [lindex $points 0] pin]]
        set slack [get_property $end slack]
        set required [expr {[get_property [lindex $points end] arrival] - $slack}]
        lappend paths [get_full_name $pin] $start $slack $required
    }
    # the SRAMs' inputs under the margin
    set sram_paths {}
    foreach end $ends {
        set pin [get_property $end endpoint]
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $::env(SRAM_CELLS)} continue
        lappend sram_paths [get_full_name $pin] [get_property $end slack]
    }
    set wanted {}
    set sram_inputs 0
    foreach {name slack} $sram_paths {
        if {[get_property [get_pins $name] slack_max] <= $sram_setup_keep} continue
        lappend wanted $name [expr {int(ceil(($margin - $slack) / $step))}]
        incr sram_inputs
    }
    foreach {name start slack required} $paths {
        set launch_clock [get_pins -quiet [file dirname $start]/CLK]
        if {![llength $launch_clock]} continue
        set spread [expr {$required - 10.0 - [get_property $launch_clock arrival_min_rise]}]
        if {$spread <= $spread_limit} continue
        lappend wanted $name [expr {int(ceil(($margin - $slack) / $step))}]
    }
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffers 0
    foreach {name count} $wanted {
        lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $::env(HOLD_BUFFER_CELL) -load_pins [get_pins $name] \
                -location $location -buffer_name shift_hold -net_name shift_hold_net
            incr buffers
        }
    }
    puts "shift paths: [expr {[llength $wanted] / 2 - $sram_inputs}] scan inputs with over $spread_limit ps of clock spread\
        and under $margin ps of hold at FF, and $sram_inputs SRAM inputs under it; $buffers hold buffers"
}

global_route -start_incremental
if {![info exists ::env(SKIP_TIMING_REPAIR)]} {
    repair_timing -hold -hold_margin $hold_margin -max_utilization $::env(MAX_UTILIZATION)
    if {[info exists ::env(TILE_CELL)]} {
        delay_shift_paths $shift_margin $spread_limit 10.0 $sram_setup_keep
    }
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
