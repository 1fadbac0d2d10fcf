# Clock tree balance by padding
#
# The tree builder's tree on the top, once legal, spread the ungated
# registers' arrivals over about 200 ps at SS (504 to 707 ps in a trial on
# top_route_1's placement), and the registers behind the 204 clock gates lay
# from 613 to 871 ps. So after the tree is built, every branch that is early
# gets pad buffers at its input, top down: a branch whose latest sink group
# is early by at least one pad's delay gets as many pads as fit, and its
# sub-branches then count from that. A sink group is the registers that one
# net of the tree drives directly, behind a clock gate too. The target is the
# latest group mean, less a small share of outliers
# (settings below). Up to six passes, each on arrivals estimated again, take
# up what the pads' own delays leave. Arrivals are estimated with placement
# parasitics at the slow corner, as the rest of the tree step.

# pad cells for a branch (a buffer or a clock gate) and for a group of
# registers, the share of group means left above the target, and the number
# of passes
set ::pad_branch_cell BUFx4_ASAP7_75t_L
set ::pad_group_cell BUFx12_ASAP7_75t_L
set ::pad_outlier_share 0.01
set ::pad_passes 6

# Clock pins of hardened blocks count as sinks with the block's internal
# latency added (::cb_offsets, master name -> ps, set by the caller); other
# blocks' clock pins (the SRAMs) count as they are. Registers whose names
# match a pattern of ::cb_register_leads (pattern -> ps) count as that much
# later than they are, so the rest of the tree is padded past them and they
# end up early by that lead. ::cb_parasitics says
# how arrivals are estimated: placement, or global_routing, where each pass
# runs inside an incremental global route.
if {![info exists ::cb_offsets]} { set ::cb_offsets {} }
if {![info exists ::cb_register_leads]} { set ::cb_register_leads {} }
if {![info exists ::cb_parasitics]} { set ::cb_parasitics placement }
proc cb_estimate {} {
    if {$::cb_parasitics eq "global_routing"} {
        global_route -end_incremental
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
proc cb_edit_start {} {
    if {$::cb_parasitics eq "global_routing"} {
        global_route -start_incremental
    }
}

proc clock_tree_path {lib kind} {
    set file [open $lib]
    set text [read $file]
    close $file
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
        error "no $kind clock tree path in $lib"
    }
    return $value
}

# a hardened block's internal latency at SS: the mean of the minimum and
# maximum clock tree paths of its slow view
proc block_latency {cell} {
    set lib [lsearch -inline -glob $::env(SS_LIB_FILES) *${cell}_ss.lib]
    expr {([clock_tree_path $lib min] + [clock_tree_path $lib max]) / 2.0}
}

proc cb_is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
proc cb_is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}
proc cb_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc cb_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc cb_arrival {iterm} {
    set arrival [get_property [get_pins [cb_name $iterm]] arrival_max_rise]
    set master [[[$iterm getInst] getMaster] getName]
    if {[dict exists $::cb_offsets $master]} {
        set arrival [expr {$arrival + [dict get $::cb_offsets $master]}]
    }
    set name [[$iterm getInst] getName]
    foreach {pattern lead} $::cb_register_leads {
        if {[string match $pattern $name]} {
            return [expr {$arrival + $lead}]
        }
    }
    return $arrival
}
proc cb_mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc cb_location {iterm} {
    set box [$iterm getBBox]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The tree below a net, as nested lists:
#   {registers {input terms} branches {{input_term subtree} ...}}
# A branch is a buffer or a clock gate; a block's clock pin counts as a
# register.
proc cb_tree {net} {
    set registers {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[cb_is_buffer $inst] || ([cb_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
            set out [[cb_output $inst] getNet]
            if {$out eq "NULL"} continue
            lappend branches [list $iterm [cb_tree $out]]
        } else {
            lappend registers $iterm
        }
    }
    list $registers $branches
}

# group means below a tree, one for the registers of each net
# Behind a clock gate the leaves are groups of their own as well: taken as
# one group, the 256 output registers behind u_output_gate spread over 38 ps
# at TT in top_route_3, and out_yq[35] missed the port skew by 7 ps at SS.
proc cb_flat_arrivals {tree} {
    lassign $tree registers branches
    set arrivals [lmap iterm $registers {cb_arrival $iterm}]
    foreach branch $branches {
        lappend arrivals {*}[cb_flat_arrivals [lindex $branch 1]]
    }
    return $arrivals
}
proc cb_groups {tree} {
    lassign $tree registers branches
    set means {}
    if {[llength $registers]} {
        lappend means [cb_mean [lmap iterm $registers {cb_arrival $iterm}]]
    }
    foreach branch $branches {
        lappend means {*}[cb_groups [lindex $branch 1]]
    }
    return $means
}
proc cb_latest {tree} {
    set groups [cb_groups $tree]
    if {![llength $groups]} { return "" }
    tcl::mathfunc::max {*}$groups
}

if {![info exists ::cb_prefix]} { set ::cb_prefix clock_pad }
proc cb_pad {pins cell location} {
    global cb_pad_count
    incr cb_pad_count
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name ${::cb_prefix}_$cb_pad_count -net_name ${::cb_prefix}_$cb_pad_count
}

# One pass, top down. shift is the delay that pads above have added.
proc cb_pass {tree target shift pad_delay} {
    global cb_pads
    lassign $tree registers branches
    foreach branch $branches {
        lassign $branch iterm subtree
        set latest [cb_latest $subtree]
        if {$latest eq ""} continue
        set count [expr {int(($target - $latest - $shift) / $pad_delay)}]
        for {set n 0} {$n < $count} {incr n} {
            cb_pad [list [cb_name $iterm]] $::pad_branch_cell [cb_location $iterm]
            incr cb_pads
        }
        cb_pass $subtree $target [expr {$shift + max(0, $count) * $pad_delay}] $pad_delay
    }
    if {[llength $registers] && [llength $branches]} {
        set mean [cb_mean [lmap iterm $registers {cb_arrival $iterm}]]
        if {$target - $mean - $shift >= $pad_delay} {
            # the net's own registers behind one pad of the group cell
            lassign [cb_location [lindex $registers 0]] x y
            cb_pad [lmap iterm $registers {cb_name $iterm}] $::pad_group_cell [list $x $y]
            incr cb_pads
        }
    }
}

proc cb_spread {port_net} {
    set tree [cb_tree $port_net]
    set groups [cb_groups $tree]
    set arrivals [cb_flat_arrivals $tree]
    list [tcl::mathfunc::min {*}$groups] [tcl::mathfunc::max {*}$groups] \
        [tcl::mathfunc::min {*}$arrivals] [cb_mean $arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]
}

proc balance_clock_tree {port} {
    global cb_pads cb_pad_count
    set cb_pad_count 0
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    lassign [cb_spread $port_net] gmin gmax rmin rmean rmax pins
    puts [format "clock %s before padding: group means %.1f to %.1f ps; registers %.1f to %.1f ps, mean %.1f ps, %d pins" \
        $port $gmin $gmax $rmin $rmax $rmean $pins]
    set groups [lsort -real [cb_groups [cb_tree $port_net]]]
    set target [lindex $groups [expr {int((1.0 - $::pad_outlier_share) * ([llength $groups] - 1))}]]
    puts [format "target group mean %.1f ps (%d groups)" $target [llength $groups]]

    # a pad's delay, measured on the earliest branch whose subtree has no
    # further branch
    set best ""
    set stack [list [cb_tree $port_net]]
    while {[llength $stack]} {
        set stack [lassign $stack tree]
        foreach branch [lindex $tree 1] {
            lassign $branch iterm subtree
            if {[llength [lindex $subtree 1]]} {
                lappend stack $subtree
                continue
            }
            set latest [cb_latest $subtree]
            if {$latest ne "" && ($best eq "" || $latest < $best_latest)} {
                set best $iterm
                set best_latest $latest
            }
        }
    }
    set before [cb_arrival $best]
    cb_edit_start
    cb_pad [list [cb_name $best]] $::pad_branch_cell [cb_location $best]
    if {$::cb_parasitics eq "global_routing"} {
        detailed_placement -max_displacement $::env(LEGALIZER_REACH)
    }
    cb_estimate
    set pad_delay [expr {max(5.0, [cb_arrival $best] - $before)}]
    puts [format "one pad adds %.1f ps at SS" $pad_delay]
    for {set pass 1} {$pass <= $::pad_passes} {incr pass} {
        set cb_pads 0
        cb_edit_start
        cb_pass [cb_tree $port_net] $target 0.0 $pad_delay
        detailed_placement -max_displacement $::env(LEGALIZER_REACH)
        cb_estimate
        lassign [cb_spread $port_net] gmin gmax rmin rmean rmax pins
        puts [format "pass %d: %d pads; group means %.1f to %.1f ps; registers %.1f to %.1f ps, mean %.1f ps" \
            $pass $cb_pads $gmin $gmax $rmin $rmax $rmean]
        if {!$cb_pads} break
    }
    lassign [cb_spread $port_net] gmin gmax rmin rmean rmax pins
    return [format "clock %s after padding: %d pads; group means %.1f to %.1f ps; registers %.1f to %.1f ps, mean %.1f ps, %d pins" \
        $port $cb_pad_count $gmin $gmax $rmin $rmax $rmean $pins]
}
