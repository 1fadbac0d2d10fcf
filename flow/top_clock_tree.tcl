source flow/common.tcl
load_design $::env(BUILD)/placed.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]
set reach [list -max_displacement $::env(LEGALIZER_REACH)]

# macro clock pins
# The tree builder would hang the SRAMs and the tiles on one macro tree and
# delay the register tree to match it, which took the registers' mean
# latency from 763 to 1,015 ps at SS. So the SRAMs' clock pins are taken off
# before the tree is built and hung on the register tree's leaves after it,
# and the tiles get a trunk of their own in the south band.
set sram_pins {}
set tile_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [concat $::env(SRAM_CELLS) $::env(TILE_CELL)]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {wclk rclk} && [[$iterm getMTerm] getName] ne $::env(CLOCK_PORT)} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getName] ne $::env(CLOCK_PORT)} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not on $::env(CLOCK_PORT)"
        }
        if {$master eq $::env(TILE_CELL)} {
            lappend tile_pins $iterm
        } else {
            lappend sram_pins $iterm
        }
        $iterm disconnect
    }
}
puts "[llength $sram_pins] SRAM and [llength $tile_pins] tile clock pins taken off $::env(CLOCK_PORT)"

# trees
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -buf_list $::env(CLOCK_BUFFERS) \
    -distance_between_buffers $::env(CLOCK_BUFFER_DISTANCE) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
    -repair_clock_nets \
    -dont_use_dummy_load

# The tree builder's buffers are legalized first, since it places some over
# the tiles and the legalizer moves them far; the tree is then padded to the
# latest sink group's arrival (flow/clock_balance.tcl).
detailed_placement {*}$reach
estimate_parasitics -placement
source flow/clock_balance.tcl
puts [balance_clock_tree $::env(CLOCK_PORT)]

# SRAM clock pins onto the nearest ungated leaf of the register tree
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaves {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match "clknet_leaf_*_$::env(CLOCK_PORT)_regs" [$net getName]]} continue
    lappend leaves [list {*}[pin_center $iterm] $net]
}
if {![llength $leaves]} {
    error "no leaf net of the core_clk register tree found"
}
foreach iterm $sram_pins {
    lassign [pin_center $iterm] x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    $iterm connect $best
    puts [format "%s/%s on %s, %.1f um from its nearest register" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}


# tile trunk
# Each tile's clock pin is reached by a chain of its own from one root buffer
# beside the clock pin, in the south band, so that the chains can be padded
# one by one. The target arrival at a tile's pin is the register tree's mean
# latency less the tile's internal latency, which is the mean of the minimum
# and maximum clock tree paths of its slow view.
set tile_lib [lsearch -inline -glob $::env(SS_LIB_FILES) *$::env(TILE_CELL)_ss.lib]
set tile_latency [expr {([clock_tree_path $tile_lib min] + [clock_tree_path $tile_lib max]) / 2.0}]

proc register_latencies {} {
    set latencies {}
    foreach pin [all_registers -clock $::env(CLOCK_PORT) -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        lappend latencies [get_property $pin arrival_max_rise]
    }
    return $latencies
}

set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm $::env(CLOCK_PORT)] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set trunk_y [expr {$::env(TRUNK_HEIGHT)}]
foreach iterm $tile_pins {
    $iterm connect [$block findNet $::env(CLOCK_PORT)]
}
# The database edits above leave the estimated parasitics behind
# (EST-0104 in insert_buffer), so they are estimated again first.
estimate_parasitics -placement
insert_buffer -buffer_cell $::env(TRUNK_ROOT_BUFFER) -net $::env(CLOCK_PORT) \
    -load_pins [lmap iterm $tile_pins {string cat [[$iterm getInst] getName] / $::env(CLOCK_PORT)}] \
    -location [list $root_x $trunk_y] -buffer_name tile_clock_root -net_name tile_clock
set stages $::env(TRUNK_STAGES)
foreach iterm $tile_pins {
    set tile [[$iterm getInst] getName]
    regexp {(\d+)$} $tile -> index
    lassign [pin_center $iterm] pin_x
    set pin_x [expr {$pin_x / double($dbu)}]
    set net [[$iterm getNet] getName]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {$root_x + ($pin_x - $root_x) * $stage / double($stages)}]
        insert_buffer -buffer_cell $::env(TRUNK_BUFFER) -net $net -load_pins $tile/$::env(CLOCK_PORT) \
            -location [list $x $trunk_y] -buffer_name tile_clock_${index}_$stage -net_name tile_clock_${index}_$stage
        set net [[$iterm getNet] getName]
    }
}
detailed_placement {*}$reach
estimate_parasitics -placement
set latencies [register_latencies]
set register_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set target [expr {$register_mean - $tile_latency}]
puts [format "register tree at SS: mean latency %.1f ps at %d pins; tile internal latency %.1f ps; tile pin target %.1f ps" \
    $register_mean [llength $latencies] $tile_latency $target]

# padding
# A tile that is early gets pad buffers at its pin: as many as its shortfall
# takes at the delay of one pad, measured on the first, then one at a time
# while it is still early by more than the tolerance.
proc tile_arrival {tile} {
    get_property [get_pins $tile/$::env(CLOCK_PORT)] arrival_max_rise
}
proc add_pad {tile index count} {
    global trunk_y dbu pads
    set iterm [[[ord::get_db_block] findInst $tile] findITerm $::env(CLOCK_PORT)]
    lassign [pin_center $iterm] pin_x
    for {set n 0} {$n < $count} {incr n} {
        incr pads($tile)
        insert_buffer -buffer_cell $::env(TRUNK_PAD_BUFFER) -load_pins $tile/$::env(CLOCK_PORT) \
            -location [list [expr {$pin_x / double($dbu)}] [expr {$trunk_y + 4}]] \
            -buffer_name tile_clock_${index}_pad$pads($tile) -net_name tile_clock_${index}_pad$pads($tile)
    }
}
set tiles {}
foreach iterm $tile_pins {
    set tile [[$iterm getInst] getName]
    regexp {(\d+)$} $tile -> index
    lappend tiles $tile $index
    set pads($tile) 0
}
lassign $tiles first first_index
set before [tile_arrival $first]
add_pad $first $first_index 1
estimate_parasitics -placement
set pad_delay [expr {max(5.0, [tile_arrival $first] - $before)}]
puts [format "one pad buffer adds %.1f ps at SS" $pad_delay]
foreach {tile index} $tiles {
    set shortfall [expr {$target - [tile_arrival $tile]}]
    if {$shortfall > $::env(TRUNK_TOLERANCE)} {
        add_pad $tile $index [expr {int(round($shortfall / $pad_delay))}]
    }
}
estimate_parasitics -placement
foreach {tile index} $tiles {
    while {[tile_arrival $tile] < $target - $::env(TRUNK_TOLERANCE) && $pads($tile) < 60} {
        add_pad $tile $index 1
        estimate_parasitics -placement
    }
    puts [format "%s: clock pin at %.1f ps at SS, target %.1f ps, %d pad buffers" $tile [tile_arrival $tile] $target $pads($tile)]
}
detailed_placement {*}$reach

repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE)
detailed_placement {*}$reach
global_connect

# The port budgets count from the registers' mean arrival, which the tree has
# only now, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
write_db $::env(BUILD)/tree.odb
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup at SS, then hold at both corners
# A first pass that only needs to know the violations may skip the repair.
if {![info exists ::env(SKIP_TIMING_REPAIR)]} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
    repair_timing -hold -hold_margin $::env(TREE_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
}
detailed_placement {*}$reach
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
