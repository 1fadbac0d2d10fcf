source flow/common.tcl
set ::clock_tree_built 1
load_design $::env(BUILD)/cts.odb
# A first pass may route the clock on the signal layers
# (ROUTE_CLOCK_LAYERS in the environment), where an SRAM's clock pin between
# its neighbours has no path on the clock layers alone.
set clock_layers $::env(CLOCK_LAYERS)
if {[info exists ::env(ROUTE_CLOCK_LAYERS)]} {
    set clock_layers $::env(ROUTE_CLOCK_LAYERS)
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $clock_layers
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
# the thin layers closed over hardened blocks (flow/block_layers.tcl), to
# the global router and, by obstructions written into the database ahead of
# the pin access and kept to the detailed route, to the detailed router
source flow/block_layers.tcl
close_block_layers
set obstructions [obstruct_block_layers]
if {$obstructions} {
    puts "$obstructions obstructions on M2 to M4 over the hardened blocks"
}
set reports $::env(BUILD)/reports
file mkdir $reports

# a level with hardened blocks may widen the legalizer's reach
set reach {}
if {[info exists ::env(LEGALIZER_REACH)]} {
    set reach [list -max_displacement $::env(LEGALIZER_REACH)]
}

# A buffer of the given cell at each input of the block instances of the
# given master whose slew on the current parasitics exceeds threshold ps,
# placed 1 um outside the edge that the pin lies on; the legalizer then
# moves it to the nearest free site. Clock inputs are left to the tree.
proc buffer_block_inputs {master_name buffer_cell threshold} {
    set block [ord::get_db_block]
    set candidates {}
    set margin 1.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set xl [expr {[$box xMin] / double($dbu)}]
        set yl [expr {[$box yMin] / double($dbu)}]
        set xh [expr {[$box xMax] / double($dbu)}]
        set yh [expr {[$box yMax] / double($dbu)}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq $::env(CLOCK_PORT)} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set name [$inst getName]/[$mterm getName]
            set pin [get_pins $name]
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $threshold} continue
            set pbox [$iterm getBBox]
            set px [expr {([$pbox xMin] + [$pbox xMax]) / 2.0 / $dbu}]
            set py [expr {([$pbox yMin] + [$pbox yMax]) / 2.0 / $dbu}]
            # the nearest edge
            set edges [list [expr {$yh - $py}] north [expr {$py - $yl}] south \
                [expr {$px - $xl}] west [expr {$xh - $px}] east]
            set best [lindex [lsort -real -stride 2 -index 0 $edges] 1]
            switch $best {
                north { set loc [list $px [expr {$yh + $margin}]] }
                south { set loc [list $px [expr {$yl - $margin}]] }
                west  { set loc [list [expr {$xl - $margin}] $py] }
                east  { set loc [list [expr {$xh + $margin}] $py] }
            }
            lappend candidates $pin $loc
        }
    }
    # Inserted after the search, on placement parasitics: on the global
    # route's, each insertion routed its nets again and took the router's
    # whole overflow count (a trial on top_route_7 had not ended after ten
    # minutes). The wires up to the new buffers, which carried up to 1.5 ns
    # of slew in that trial, are repaired on the same parasitics, the global
    # router takes the new nets in one incremental round, and the caller
    # estimates the global route's parasitics again.
    estimate_parasitics -placement
    global_route -start_incremental
    set count 0
    foreach {pin loc} $candidates {
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $loc \
            -buffer_name tile_input -net_name tile_input_net
        incr count
    }
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    detailed_placement {*}$::reach
    global_connect
    global_route -end_incremental
    return $count
}

# Leaf clock nets that reach far. The tree's clusters at the top are built
# on placement parasitics, and a leaf whose sinks stand far from its driver
# is then routed as a signal (the router keeps the clock layers for the
# nets that drive the tree's own buffers): in top_route_9 the core reset
# synchroniser's leaf, net27444, ran 118 um down from a buffer in the
# middle of the spine to its 7 registers at the south edge, on M3, and
# gave 147.0 ps of clock slew at TT against a limit of 60 ps. Each leaf whose
# farthest register or SRAM clock pin lies more than max_reach um from its
# driver gets a clock buffer at the centre of its sinks, before the tree is
# padded below, so that the padding counts the new stage.
proc split_far_clock_leaves {buffer_cell max_reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set master [[$iterm getInst] getMaster]
            # a sink that is a block or a sequential cell's clock pin ends the
            # tree; any other (a buffer, an inverter, a clock gate) continues it
            if {[$master isBlock] || [[$iterm getMTerm] getName] in {CLK clk}} {
                lappend sinks $iterm
            } else {
                set leaf 0
            }
        }
        if {!$leaf || $driver eq "" || ![llength $sinks]} continue
        lassign [$driver getAvgXY] found dx dy
        set reach 0
        set sx 0.0
        set sy 0.0
        foreach sink $sinks {
            lassign [$sink getAvgXY] found x y
            set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        if {$reach <= $max_reach * $dbu} continue
        set count [llength $sinks]
        lappend leaves [$net getName] [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}] \
            [llength $sinks] [expr {$reach / double($dbu)}]
    }
    foreach {name x y count reach} $leaves {
        set pins [get_pins -of_objects [get_nets $name] -filter "direction==input"]
        if {[llength $pins] != $count} {
            error "clock leaf $name: [llength $pins] loads in the timing graph, $count in the database"
        }
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
            -buffer_name clock_leaf -net_name clock_leaf_net
        puts [format "clock leaf %s: %d sinks up to %.1f um from its driver, a %s at (%.1f, %.1f)" \
            $name [llength $pins] $reach $buffer_cell $x $y]
    }
    # the new nets belong to the tree
    foreach net [$block getNets] {
        if {[string match clock_leaf_net* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    return [expr {[llength $leaves] / 5}]
}
if {[info exists ::env(TILE_CELL)]} {
    # insert_buffer needs the detailed placer to have run once in the
    # session (see below); the database is legal, so this moves nothing
    detailed_placement {*}$reach
    # The tree's own leaves reach up to 58 um on top_route_9's database;
    # the two that reach further, 104 and 118 um, both end at the south
    # edge under the spine.
    set split [split_far_clock_leaves $::env(CLOCK_LEAF_BUFFER) 80.0]
    puts "$split clock leaves split"
    detailed_placement {*}$reach
    check_placement -verbose
}

pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# At a level with hardened blocks the tree was padded on placement
# parasitics (flow/top_clock_tree.tcl), and its global route spreads the
# registers again (686 to 825 ps at SS before, 729 to 998 ps after, in
# top_route_2's first global route). So the tree is padded again on the
# global route's parasitics, with each block's clock pin counted at its
# internal latency, before any repair.
if {[info exists ::env(TILE_CELL)]} {
    source flow/clock_balance.tcl
    set ::cb_parasitics global_routing
    set ::cb_prefix clock_pad_route
    set ::cb_offsets [dict create $::env(TILE_CELL) [block_latency $::env(TILE_CELL)]]
    # The input and output columns are balanced to arrive early, each by
    # its own lead. Global-route parasitics put the spine's clock later at SS
    # than the routed wires do, and the edge columns less so, so a tree
    # balanced here left the columns 52 ps behind the spine at SS after
    # routing (top_route_3). With 50 ps for both, the routed input column
    # came out 22.5 ps ahead of the mean and the output column 55.4 ps
    # (top_route_6).
    set ::cb_register_leads {}
    foreach pattern $::env(WEST_REGISTERS) {
        lappend ::cb_register_leads $pattern $::env(INPUT_REGISTER_LEAD)
    }
    foreach pattern $::env(EAST_REGISTERS) {
        lappend ::cb_register_leads $pattern $::env(OUTPUT_REGISTER_LEAD)
    }
    # insert_buffer legalizes each new buffer with the detailed placer's
    # grid, which crashes (signal 8 in pointOffMacro) until the placer has
    # run once in the session; the database is legal, so this moves nothing.
    detailed_placement {*}$reach
    puts [balance_clock_tree $::env(CLOCK_PORT)]
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# repair on global-route parasitics, then route what the legalizer moved
# Hold is repaired in a session of its own (flow/global_route_hold.tcl):
# after setup repair in the same session, hold repair at the top did not end
# its first iteration in 10 to 30 minutes (1,534 to 1,849 endpoints,
# top_route_2 and top_route_3), while on a written database it took
# 2.5 minutes (1,147 buffers, -125.3 ps to -4.7 ps at a margin of 0 ps,
# setup unchanged at -88.8 ps, on top_route_2's globally routed database).
# The repair runs outside the router's incremental mode: inside it, the
# incremental end failed with congestion (GRT-0116, top_route_3).
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement {*}$reach
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

# electrical repair on the legal placement
# The legalizer carries a repair buffer that was placed over a tile to a band,
# up to 100 um away, and so leaves the net across the tile bare. In
# top_route_3, 89 of the 337 slew misses at sign-off were on such nets, 86 of
# them across tile_2 and tile_3. So the nets are repaired again once the
# cells are legal, twice, since the second round's buffers over a tile move
# too.
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    global_route -start_incremental
    detailed_placement {*}$reach
    global_connect
    global_route -end_incremental -congestion_report_file $reports/congestion_electrical_$round.rpt
}
check_placement -verbose
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_global.rpt

# A buffer at each tile input whose slew is still high. The tile's timing
# view gives every input a single setup and hold value (write_timing_model
# writes scalars), taken with the tile's SDC driving cell, a BUFx4, at the
# pin, and the view sets no slew limit on its inputs, so the repair above
# leaves a net whose loads are all tile inputs as it is. In top_route_7
# 3,656 tile inputs had more than 150 ps at SS, up to 1,451.7 ps at
# u_tile_0/coef_taps[271] after 485.1 ps of wire from a BUFx5 across four
# tiles, and flat timing, which times the tile's first cells with that
# slew, read the tap broadcast 87 ps worse than the view (-81.9 ps against
# +5.2 ps). Each tile input whose slew is over 120 ps after the electrical
# repair gets a BUFx4 just outside its pin, as the view assumes, and the
# wire up to those buffers is repaired against the cells' own limits.
# Below 120 ps, and before the repair, the buffer's own delay costs a path
# more than the slew does: a trial that buffered every tile input over
# 40 ps ahead of the repair buffered the sample inputs of T6 and T7 too, at
# the ends of their repeater chains, and took setup at global route from
# -42.5 to -61.6 ps (u_tile_7/in_yq[34], 136.3 ps through its BUFx4 and the
# wire to it).
if {[info exists ::env(TILE_CELL)]} {
    estimate_parasitics -global_routing
    set buffered [buffer_block_inputs $::env(TILE_CELL) BUFx4_ASAP7_75t_L 120]
    puts "tile inputs: $buffered buffers at the pins"
    check_placement -verbose
    estimate_parasitics -global_routing
    report_check_types -max_slew -max_capacitance -violators > $reports/electrical_tile_inputs.rpt
    # The buffers' own repair ran on placement parasitics, and in
    # top_route_9 it left 9 pins over the slew limit on the global route's
    # (electrical_tile_inputs.rpt), among them place23123/A at 321.9 ps and
    # the repeaters' nets to their tile input buffers (repeater_yi[31],
    # 362.4 ps once routed), so one more round repairs on the global route's.
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    global_route -start_incremental
    detailed_placement {*}$reach
    global_connect
    global_route -end_incremental -congestion_report_file $reports/congestion_electrical_3.rpt
    check_placement -verbose
    estimate_parasitics -global_routing
    report_check_types -max_slew -max_capacitance -violators > $reports/electrical_tile_inputs_repaired.rpt
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# setup repair, last
# Run before the electrical rounds (a trial of top_route_4), setup repair
# reached -46.7 ps and the rounds' buffers and moves took it back to
# -83.2 ps. Buffer removal stays off: in top_route_3 it took out the
# repeaters that place21599 drove toward collected_yi[6] and upsized it to
# a BUFx24, which left 775 um of bare wire at 1,453 ps of slew.
if {![info exists ::env(SKIP_TIMING_REPAIR)]} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
        -skip_buffer_removal
    global_route -start_incremental
    detailed_placement {*}$reach
    global_connect
    global_route -end_incremental -congestion_report_file $reports/congestion_setup.rpt
    check_placement -verbose
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_db $::env(BUILD)/grt_setup.odb
