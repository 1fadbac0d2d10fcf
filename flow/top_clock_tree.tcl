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
# behind a buffer of its own, and the tiles hang on the trunk below.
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


proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc add_clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    # A net named like an instance has its SPEF nodes (net:1) read as that
    # instance's pins (STA-1652), and loses its parasitics.
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}
proc centroid {iterms} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [pin_center $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / $dbu / [llength $iterms]}] [expr {$sum_y / $dbu / [llength $iterms]}]
}

# trunk
# In top_route_4 the tree builder split the clock at the pin: the clock
# gates went on a macro tree of their own and the ungated registers on
# another, each behind its own chain of delay buffers, so two registers side
# by side in the spine shared only the first 57 ps of some 700 ps and the
# derate charged about 60 ps of pessimism to every path between them, setup
# and hold alike. So the trunk is built here: a root buffer at the clock pin
# drives a tap in the spine and a chain along the south band to each edge
# column. Every sink outside the spine takes a tap on the chain stage
# nearest to it, and the tiles' clock pins hang on the chain itself. The
# tree builder builds only below the taps, and the balancing pads go in
# ahead of each tap, where all of its sinks share them.
set dbu [$block getDbUnitsPerMicron]
set port_net [$block findNet $::env(CLOCK_PORT)]
set port_box [[lindex [[$block findBTerm $::env(CLOCK_PORT)] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set trunk_y $::env(TRUNK_HEIGHT)

# spine between the inner tiles, columns beyond the outer ones
set die_x [expr {[[$block getDieArea] xMax] / double($dbu)}]
set spine_west 0
set spine_east $die_x
set column_west $die_x
set column_east 0
foreach iterm $tile_pins {
    set box [[$iterm getInst] getBBox]
    set x_min [expr {[$box xMin] / double($dbu)}]
    set x_max [expr {[$box xMax] / double($dbu)}]
    if {$x_max < $root_x} {
        set spine_west [expr {max($spine_west, $x_max)}]
    } else {
        set spine_east [expr {min($spine_east, $x_min)}]
    }
    set column_west [expr {min($column_west, $x_min)}]
    set column_east [expr {max($column_east, $x_max)}]
}

set sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
        $iterm disconnect
    }
}
set root_net [add_clock_buffer clock_root $::env(TRUNK_ROOT_BUFFER) $root_x $trunk_y $port_net]

# chains, each ending at its column's sinks
set chains {}
foreach side {west east} {
    set column {}
    foreach iterm $sinks {
        set x [expr {[lindex [pin_center $iterm] 0] / double($dbu)}]
        if {($side eq "west" && $x < $column_west) || ($side eq "east" && $x > $column_east)} {
            lappend column $iterm
        }
    }
    set end_x [expr {$side eq "west" ? $column_west : $column_east}]
    if {[llength $column]} {
        set end_x [lindex [centroid $column] 0]
    }
    set stages [expr {max(1, int(ceil(abs($end_x - $root_x) / $::env(TRUNK_STAGE_LENGTH))))}]
    set net $root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {$root_x + ($end_x - $root_x) * $stage / double($stages)}]
        set net [add_clock_buffer clock_trunk_${side}_$stage $::env(TRUNK_BUFFER) $x $trunk_y $net]
        dict lappend chains $side [list $stage $x $net]
    }
}
proc nearest_stage {chains x} {
    set side [expr {$x < $::root_x ? "west" : "east"}]
    set best ""
    foreach stage [dict get $chains $side] {
        lassign $stage index stage_x net
        if {$best eq "" || abs($x - $stage_x) < $best_distance} {
            set best_distance [expr {abs($x - $stage_x)}]
            set best [list $side $index $net]
        }
    }
    return $best
}

# taps
# The spine's tap also takes the sinks in the bands within half a stage of
# the spine, since most of their paths lead into it.
set reach_x [expr {$::env(TRUNK_STAGE_LENGTH) / 2.0}]
set groups {}
foreach iterm $sinks {
    set x [expr {[lindex [pin_center $iterm] 0] / double($dbu)}]
    if {$x >= $spine_west - $reach_x && $x <= $spine_east + $reach_x} {
        dict lappend groups center $iterm
    } else {
        lassign [nearest_stage $chains $x] side index
        dict lappend groups ${side}_$index $iterm
    }
}
set taps {}
dict for {name members} $groups {
    if {$name eq "center"} {
        set feed $root_net
    } else {
        regexp {^(west|east)_(\d+)$} $name -> side index
        set feed [lindex [lsearch -inline -index 0 [dict get $chains $side] $index] 2]
    }
    lassign [centroid $members] tap_x tap_y
    set tap [add_clock_buffer clock_tap_$name $::env(TRUNK_BUFFER) $tap_x $tap_y $feed]
    foreach iterm $members {
        $iterm connect $tap
    }
    lappend taps [$tap getName]
    puts [format "tap %s at %.1f, %.1f um from %s: %d sinks" $name $tap_x $tap_y [$feed getName] [llength $members]]
}

# Each tile's clock pin goes on the chain net nearest to it. The balancing
# below counts it with the tile's internal latency, so that the tile's
# registers arrive with the top's.
foreach iterm $tile_pins {
    set pin_x [expr {[lindex [pin_center $iterm] 0] / double($dbu)}]
    set net [lindex [nearest_stage $chains $pin_x] 2]
    $iterm connect $net
    puts [format "%s: clock pin on %s" [[$iterm getInst] getName] [$net getName]]
}
set reach [list -max_displacement $::env(LEGALIZER_REACH)]
detailed_placement {*}$reach
estimate_parasitics -placement

# trees below the taps and behind every clock gate
# The tree builder takes the 204 clock gates for macros and clusters them
# four at a time over up to 345 um unless told otherwise, which left gate
# clock pins at 95 ps of slew at TT in top_route_3. With its nets named, it
# builds a tree behind a clock gate only if that net is named too.
set clock_nets $taps
lappend clock_nets [[[$block findBTerm cfg_clk] getNet] getName]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
        lappend clock_nets [$gated getName]
    }
}
clock_tree_synthesis -clk_nets [join $clock_nets] \
    -root_buf $::env(CLOCK_ROOT_BUFFER) \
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
# the tiles and the legalizer moves them far.
detailed_placement {*}$reach

# wide leaves
# The tree builder puts the sinks left over from its clusters into one last
# leaf, however far apart they lie. Behind u_output_gate, 16 output registers
# spread over 177 um of the east column shared one such leaf, which clocked
# out_yq[35] 57 ps after the port registers' mean at SS in top_route_3. So a
# sink farther from its leaf buffer than the cluster diameter moves to the
# nearest other leaf of the same tree, if that one is nearer.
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
    if {$net eq "NULL" || ![string match "clknet_leaf_*clock_tap_*" [$net getName]]} continue
    lappend leaves [list {*}[pin_center $iterm] $net]
}
if {![llength $leaves]} {
    error "no leaf net of an ungated core_clk tree found"
}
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
set tile_latency [block_latency $::env(TILE_CELL)]
set ::cb_offsets [dict create $::env(TILE_CELL) $tile_latency]
puts [balance_clock_tree $::env(CLOCK_PORT)]

# tile pins against the registers
proc register_latencies {} {
    set latencies {}
    foreach pin [all_registers -clock $::env(CLOCK_PORT) -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        lappend latencies [get_property $pin arrival_max_rise]
    }
    return $latencies
}
set latencies [register_latencies]
set register_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "register tree at SS: mean latency %.1f ps at %d pins; tile internal latency %.1f ps; tile pin target %.1f ps" \
    $register_mean [llength $latencies] $tile_latency [expr {$register_mean - $tile_latency}]]
foreach iterm $tile_pins {
    set tile [[$iterm getInst] getName]
    puts [format "%s: clock pin at %.1f ps at SS" $tile [get_property [get_pins $tile/$::env(CLOCK_PORT)] arrival_max_rise]]
}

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
