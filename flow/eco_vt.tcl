# Port skew and hold ECO of the top by a third Vt flavor, after flow/eco.tcl
#
# flow/eco.tcl judges hold with the slow and the fast corner loaded in one
# session. There the port budgets, which count from the mean clock arrival
# at the registers, take one corner's latency at the other (signoff help
# closing says so of several corners in one session), and on top_route_12
# it saw hold at +3.5 ps where the fast corner alone, as sign-off times it,
# gave -5.0 ps on six link_in_data to link_out_data paths. Those paths hold
# only LVT cells, which have no slower twin among the flow's two flavors.
#
# The same run's whole sign-off found the input column's registers up to
# 56.1 ps ahead of the mean clock arrival at SS (port skew, at most 50 ps),
# at 11 of the column's 21 leaf buffers, while at FF and TT the column is
# within 10 ps of the mean.
#
# So this script times each corner in a session of its own, and moves
# cells to RVT, whose cells differ from their LVT and SLVT twins only in
# the implant: every pin stays where it is and no wire changes. It runs in
# steps, each an openroad session (ECO_VT_STEP):
#   skew    slow corner: a leaf buffer of the input or output column whose
#           earliest register is more than ECO_SKEW_LIMIT ps from the mean
#           goes to RVT, with the pad buffer of one fanout that drives it
#   choose  fast corner, with the swaps kept so far: on each path under the
#           target, cells of the data path go to RVT, one at a time, until
#           the path meets it; a cell that the check has barred is passed
#   check   slow corner: a chosen cell whose output keeps less than
#           ECO_HOLD_KEEP ps of setup slack is left as it was, and barred
#   apply   the database alone: the swaps are made and no net loses a wire
#   report  one corner again (ECO_VT_CORNER), for the log
# Every step after the skew step starts from its swaps. Choose and check
# repeat in rounds (the Makefile runs them). The swap lists are written to
# the build folder.
set step $::env(ECO_VT_STEP)
set build $::env(BUILD)
set target $::env(ECO_HOLD_TARGET)
set keep $::env(ECO_HOLD_KEEP)
set choice $build/eco_hold_choice.txt
set swaps_file $build/eco_hold_swaps.txt
set barred_file $build/eco_hold_barred.txt
set skew_file $build/eco_skew_swaps.txt
set skew_limit $::env(ECO_SKEW_LIMIT)

proc read_corner {corner} {
    set_thread_count $::env(THREADS)
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    set name [string toupper $corner]
    foreach lib [concat $::env(${name}_LIB_FILES) $::env(ECO_VT_${name}_LIB_FILES)] {
        read_liberty $lib
    }
    read_spef $::env(BUILD)/eco_before.spef
    set ::clock_tree_built 1
    # the flow's mode: functional clocks with scan_en free, so that both
    # the functional and the shift paths are timed
    read_sdc $::env(SDC_FILE)
}

proc read_swaps {path} {
    set swaps {}
    if {[file exists $path]} {
        set channel [open $path]
        foreach line [split [read $channel] \n] {
            if {[llength $line] == 3} { lappend swaps $line }
        }
        close $channel
    }
    return $swaps
}

proc write_swaps {path swaps} {
    set channel [open $path w]
    puts $channel "# instance, old cell, new cell: written by flow/eco_vt.tcl"
    foreach swap $swaps { puts $channel $swap }
    close $channel
}

proc rvt_twin {master_name} {
    if {![regsub {_ASAP7_75t_(L|SL)$} $master_name {_ASAP7_75t_R} twin]} {
        return ""
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} { return "" }
    return $master
}

read_db $build/eco.odb
if {[[ord::get_db] findLib [file rootname [file tail $::env(ECO_VT_LEF)]]] eq "NULL"} {
    read_lef $::env(ECO_VT_LEF)
}
set block [ord::get_db_block]

proc make_swaps {swaps} {
    foreach swap $swaps {
        lassign $swap name old new
        [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $new]
    }
}

# {leaf buffer: the earliest and the latest of its registers, in ps from
# the mean clock arrival} for the registers of the patterns
proc column_leaves {patterns} {
    set mean [expr {1e-12 * [mean_clock_arrival core_clk]}]
    set leaves {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        set name [sta::get_full_name [$pin instance]]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set match 1 }
        }
        if {!$match} continue
        set offset [expr {1e12 * ([lindex [dict values $corners] 0] - $mean)}]
        set net [get_nets -of_objects [get_pins [sta::get_full_name $pin]]]
        set leaf [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]]
        if {[dict exists $leaves $leaf]} {
            lassign [dict get $leaves $leaf] low high
            dict set leaves $leaf [list [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
        } else {
            dict set leaves $leaf [list $offset $offset]
        }
    }
    return $leaves
}

proc report_columns {corner} {
    foreach side {WEST EAST} {
        set low 1e9
        set high -1e9
        dict for {leaf range} [column_leaves $::env(${side}_REGISTERS)] {
            set low [expr {min($low, [lindex $range 0])}]
            set high [expr {max($high, [lindex $range 1])}]
        }
        puts [format "eco_vt: %s, %s column registers %.1f to %.1f ps from the mean clock arrival" \
            $corner [string tolower $side] $low $high]
    }
}

# the timing steps start from the skew step's swaps
if {$step ni {skew apply}} {
    make_swaps [read_swaps $skew_file]
}

switch $step {
    skew {
        read_corner ss
        report_columns ss
        set setup_before [sta::worst_slack -max]
        set swaps {}
        dict for {leaf range} [column_leaves [concat $::env(WEST_REGISTERS) $::env(EAST_REGISTERS)]] {
            lassign $range low high
            if {$low >= -$skew_limit && $high <= $skew_limit} continue
            if {$high > $skew_limit} {
                puts [format "eco_vt: %s ends %.1f ps after the mean, which RVT can't mend" $leaf $high]
                continue
            }
            set cells [list $leaf]
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/A]] -filter "direction==output"]]
            if {[string match clock_pad_* [get_full_name $driver]] &&
                [llength [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/A]]]] == 2} {
                lappend cells [get_full_name $driver]
            }
            foreach name $cells {
                set inst [$block findInst $name]
                set old [$inst getMaster]
                set twin [rvt_twin [$old getName]]
                if {$twin eq ""} continue
                $inst swapMaster $twin
                lappend swaps [list $name [$old getName] [$twin getName]]
            }
            puts [format "eco_vt: %s, registers %.1f ps from the mean, to RVT with %d cells" $leaf $low [llength $cells]]
        }
        set setup_after [sta::worst_slack -max]
        puts [format "eco_vt: %d clock cells to RVT; ss setup %.1f ps before, %.1f ps after" \
            [llength $swaps] $setup_before $setup_after]
        if {$setup_after < min($setup_before, 0.0)} {
            error "eco_vt: the clock swaps worsen the worst setup slack at ss"
        }
        report_columns ss
        write_swaps $skew_file $swaps
    }
    choose {
        read_corner ff
        set swaps [read_swaps $swaps_file]
        make_swaps $swaps
        set done [dict create]
        foreach swap [concat $swaps [read_swaps $barred_file]] {
            dict set done [lindex $swap 0] 1
        }
        set worst [sta::worst_slack -min]
        puts [format "eco_vt: ff hold %.1f ps with the %d swaps kept so far" $worst [llength $swaps]]
        if {$worst < $target} {
            # endpoints and the cells of their data paths, read before any
            # swap, since a swap leaves the path objects stale
            set paths {}
            foreach end [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
                set cells {}
                foreach point [get_property $end points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin direction] ne "output"} continue
                    lappend cells [list [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]]
                }
                lappend paths [list [get_full_name [get_property $end endpoint]] $cells]
            }
            puts "eco_vt: [llength $paths] endpoints under $target ps at ff"
            foreach path $paths {
                lassign $path end_name cells
                set end_pin [get_pins -quiet $end_name]
                if {$end_pin eq ""} { set end_pin [get_ports $end_name] }
                foreach entry $cells {
                    if {[get_property $end_pin slack_min] >= $target} break
                    lassign $entry name pin_name
                    if {[dict exists $done $name]} continue
                    set inst [$block findInst $name]
                    if {$inst eq "NULL"} continue
                    set old [$inst getMaster]
                    set twin [rvt_twin [$old getName]]
                    if {$twin eq ""} continue
                    set before [get_property $end_pin slack_min]
                    $inst swapMaster $twin
                    set after [get_property $end_pin slack_min]
                    if {$after <= $before} {
                        $inst swapMaster $old
                        continue
                    }
                    dict set done $name 1
                    lappend swaps [list $name [$old getName] [$twin getName]]
                    puts [format "eco_vt: %s %s to RVT, %s hold %.1f to %.1f ps" \
                        $name [$old getName] $end_name $before $after]
                }
                puts [format "eco_vt: %s hold %.1f ps" $end_name [get_property $end_pin slack_min]]
            }
            puts [format "eco_vt: ff hold %.1f ps with %d cells to RVT" [sta::worst_slack -min] [llength $swaps]]
        }
        write_swaps $choice $swaps
    }
    check {
        read_corner ss
        set setup_before [sta::worst_slack -max]
        set kept {}
        set barred [read_swaps $barred_file]
        set swaps [read_swaps $choice]
        make_swaps $swaps
        foreach swap $swaps {
            lassign $swap name old new
            set inst [$block findInst $name]
            set slack 1e9
            foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
            if {$slack < $keep} {
                $inst swapMaster [[ord::get_db] findMaster $old]
                puts [format "eco_vt: %s left %s, %.1f ps of setup slack at ss as RVT" $name $old $slack]
                lappend barred $swap
            } else {
                lappend kept $swap
            }
        }
        set setup_after [sta::worst_slack -max]
        puts [format "eco_vt: ss setup %.1f ps before, %.1f ps after %d of %d swaps" \
            $setup_before $setup_after [llength $kept] [llength $swaps]]
        if {$setup_after < min($setup_before, 0.0)} {
            error "eco_vt: the swaps worsen the worst setup slack at ss"
        }
        write_swaps $swaps_file $kept
        write_swaps $barred_file $barred
    }
    apply {
        proc routed_nets {} {
            set count 0
            foreach net [[ord::get_db_block] getNets] {
                if {[$net getSigType] in {POWER GROUND}} continue
                if {[$net getWire] ne "NULL"} { incr count }
            }
            return $count
        }
        set before [routed_nets]
        set swaps [concat [read_swaps $skew_file] [read_swaps $swaps_file]]
        foreach swap $swaps {
            lassign $swap name old new
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco_vt: no instance $name" }
            if {[[$inst getMaster] getName] ne $old} { error "eco_vt: $name is not $old" }
            $inst swapMaster [[ord::get_db] findMaster $new]
        }
        set after [routed_nets]
        if {$after != $before} { error "eco_vt: $before routed nets before the swaps, $after after" }
        puts "eco_vt: [llength $swaps] cells to RVT on the routed database, $before routed nets kept"
        write_db $build/eco.odb
    }
    report {
        set corner $::env(ECO_VT_CORNER)
        read_corner $corner
        report_columns $corner
        puts [format "eco_vt: after the swaps, %s setup %.1f ps, hold %.1f ps" $corner \
            [sta::worst_slack -max] [sta::worst_slack -min]]
        report_checks -path_delay min -format end -group_path_count 8
        report_checks -path_delay max -format end -group_path_count 8
    }
    default { error "eco_vt: unknown step $step" }
}
