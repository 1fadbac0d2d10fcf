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
# before the tree is built and put on the register tree after it, each SRAM
# behind a buffer of its own, and the tiles get a trunk of their own in the
# south band.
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
# The tree builder takes the 204 clock gates for macros and clusters them
# four at a time over up to 345 um unless told otherwise, which left gate
# clock pins at 95 ps of slew at TT in top_route_3.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -buf_list $::env(CLOCK_BUFFERS) \
    -distance_between_buffers $::env(CLOCK_BUFFER_DISTANCE) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
    -sink_clustering_buffer $::env(CLOCK_LEAF_BUFFER) \
    -macro_clustering_size $::env(CLOCK_GATE_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CLOCK_GATE_CLUSTER_DIAMETER) \
    -repair_clock_nets \
    -dont_use_dummy_load

# The tree builder's buffers are legalized first, since it places some over
# the tiles and the legalizer moves them far; the tree is then padded to the
# latest sink group's arrival (flow/clock_balance.tcl).
detailed_placement {*}$reach

# wide leaves
# The tree builder puts the sinks left over from its clusters into one last
# leaf, however far apart they lie. Behind u_output_gate, 16 output registers
# spread over 177 um of the east column shared one such leaf, which clocked
# out_yq[35] 57 ps after the port registers' mean at SS in top_route_3. So a
# sink farther from its leaf buffer than the cluster diameter moves to the
# nearest other leaf of the same tree, if that one is nearer.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaf_buffers {}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend leaf_buffers $root [list $net {*}[pin_center $iterm]]
        }
    }
}
set reach_dbu [expr {$::env(CLOCK_CLUSTER_DIAMETER) * [$block getDbUnitsPerMicron]}]
set moved 0
dict for {root leaves} $leaf_buffers {
    foreach leaf $leaves {
        lassign $leaf net x y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [pin_center $iterm] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance <= $reach_dbu} continue
            set best $net
            foreach other $leaves {
                lassign $other other_net other_x other_y
                set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
                if {$other_distance < $distance} {
                    set distance $other_distance
                    set best $other_net
                }
            }
            if {$best ne $net} {
                $iterm disconnect
                $iterm connect $best
                incr moved
            }
        }
    }
}
puts "$moved sinks moved to a nearer leaf"
estimate_parasitics -placement

# SRAM clock buffers
# An SRAM clock pin loads 25 fF, as much as 40 flops. Hung straight on a
# register leaf they gave 401 ps of clock slew at TT in top_route_3, where one
# BUFx8 leaf drove four of them and a register 94 um away. So each SRAM gets
# a buffer of its own beside its pins, fed from the net above its nearest
# leaf: the buffer takes the leaf buffer's place, and the SRAM arrives with
# that leaf's registers. This runs before the padding, which then balances
# the SRAMs as a group each.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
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
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach iterm $sram_pins {
    dict lappend srams [$iterm getInst] $iterm
}
set sram_index 0
dict for {inst iterms} $srams {
    lassign [pin_center [lindex $iterms 0]] x y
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
    set leaf_buffer [[net_driver $best] getInst]
    set parent ""
    foreach input [$leaf_buffer getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
    }
    foreach iterm $iterms {
        $iterm connect $parent
    }
    set box [$inst getBBox]
    set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set buffer_x [expr {double($x) / $dbu + $side * ($::env(SRAM_HALO) + 1)}]
    incr sram_index
    estimate_parasitics -placement
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -net [$parent getName] \
        -load_pins [lmap iterm $iterms {string cat [$inst getName] / [[$iterm getMTerm] getName]}] \
        -location [list $buffer_x [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_$sram_index -net_name sram_clock_$sram_index
    puts [format "%s: clock pins on sram_clock_%d, fed from %s above %s" [$inst getName] $sram_index \
        [$parent getName] [$best getName]]
}
detailed_placement {*}$reach
estimate_parasitics -placement

# leaf sizing
# A leaf whose farthest sink is over the slew target gets the next larger
# buffer, up to three times, before the padding measures the arrivals.
proc clock_sink_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
set sizes $::env(CLOCK_LEAF_SIZES)
for {set round 0} {$round < 3} {incr round} {
    set resized 0
    foreach net [$block getNets] {
        if {![regexp {^(clknet_leaf_|sram_clock_)} [$net getName]]} continue
        if {[clock_sink_slew $net] <= $::env(CLOCK_SLEW_TARGET)} continue
        set inst [[net_driver $net] getInst]
        set at [lsearch $sizes [[$inst getMaster] getName]]
        if {$at < 0 || $at == [llength $sizes] - 1} continue
        replace_cell [$inst getName] [lindex $sizes $at+1]
        incr resized
    }
    estimate_parasitics -placement
    puts "leaf sizing round [expr {$round + 1}]: $resized buffers resized"
    if {!$resized} break
}

# long clock wires
# Buffers that the wire repair adds after the padding shift the arrivals that
# it balanced, by up to 45 ps on the output registers in a trial, so it runs
# first.
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE)
detailed_placement {*}$reach
estimate_parasitics -placement

source flow/clock_balance.tcl
puts [balance_clock_tree $::env(CLOCK_PORT)]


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

# clock slew at SS
set worst 0
set over 0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $::env(CLOCK_SLEW_TARGET)} { incr over }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "clock pins at SS: worst slew %.1f ps at %s, %d over %s ps" $worst $worst_pin $over $::env(CLOCK_SLEW_TARGET)]
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup at SS, then hold at both corners
# A first pass that only needs to know the violations may skip the repair.
if {![info exists ::env(SKIP_TIMING_REPAIR)]} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
        -skip_buffer_removal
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
