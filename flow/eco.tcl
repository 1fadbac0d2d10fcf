# Routing and timing ECO on the routed database
#
# First the router's last violations are mended where a signal net's wire
# pieces that lead nowhere cause them (flow/route_stub.tcl). Then the routed
# database is extracted and timed at SS and FF with its own
# parasitics. If setup or hold is missed, cells on the failing paths are
# swapped between the two Vt flavors, which leaves every wire as it is (see
# below). A database that meets timing is passed on unchanged. The result is
# eco.odb, which the final stage fills.
source flow/common.tcl
set ::clock_tree_built 1
load_design $::env(BUILD)/routed.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports
# hold margin of the ECO's repair in ps
set hold_margin 10
set reach {}
if {[info exists ::env(LEGALIZER_REACH)]} {
    set reach [list -max_displacement $::env(LEGALIZER_REACH)]
}

# Routing ECO. In top_route_3 the router left one M7 short after 60
# iterations, between a VSS strap and a jog of repeater_yq[30] that ran up
# from M6 to M7 and back to a dead end on M6. Destroying the net's wire and
# routing again (a trial) took the router back over the whole top: 1,594
# violations after its first pass, 1,592 after the next, then DRT-1231 (a
# scan pin without an access point). So pieces that lead nowhere are
# removed instead, and a violation that this does not cover stays for the
# sign-off DRC. (That jog turned out to land on a tile pin that the router's
# wire does not name, so it is now left: see flow/route_stub.tcl.)
source flow/route_stub.tcl
set route_report $reports/route_drc.rpt
if {![file exists $route_report]} {
    error "the detailed route stage wrote no $route_report"
}
set violations [read_route_violations $route_report]
puts "routing ECO: the detailed route left [llength $violations] violations"
if {[llength $violations] > 0} {
    set repaired [remove_violating_stubs $violations]
    puts "routing ECO: $repaired of [llength $violations] violations repaired"
}

# Parasitics of the routed wires, as the extraction stage makes them. In
# a session, OpenRCX orders every wire again and drops the router's patches
# (RECT pieces that fill a metal's minimum area): in top_route_3, 176,163 of
# them, which left 79,872 V1.M2.EN.2 and 6,139 M3.S.6 markers in the sign-off
# DRC. So the database is written first and extracted by flow/extract.tcl in
# a session of its own.
proc extract_routed {name} {
    set odb $::env(BUILD)/$name.odb
    write_db $odb
    set spef $::env(BUILD)/$name.spef
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl \
        >@ stdout 2>@ stderr
    unset ::env(EXTRACT_ODB) ::env(EXTRACT_SPEF)
    if {![file exists $spef]} { error "extraction wrote no $spef" }
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}
extract_routed eco_before

proc slack_figures {} {
    list [sta::worst_slack -max] [sta::worst_slack -min]
}
lassign [slack_figures] setup hold
puts [format "routed, extracted: setup %.1f ps at SS, hold %.1f ps" $setup $hold]
report_tns -digits 1

if {$setup >= 0 && $hold >= 0} {
    puts "timing met on the routed database; no ECO"
    file rename -force $::env(BUILD)/eco_before.odb $::env(BUILD)/eco.odb
    exit
}
# The repair below is taken only with ECO_REPAIR=1 in the environment
# (recorded in the stage's hash). It swaps cells between the two Vt flavors
# and nothing else. Their layouts differ only in the implant, so every pin
# stays where it was, no wire changes, and the database needs no routing
# again. Setup takes the faster flavor on the failing paths (the resizer's
# Vt moves alone), hold the slower flavor on the failing hold paths.
#
# A repair that adds or moves cells needs the router again, and that failed
# at both levels. On the tile, hold buffers with a 25 ps margin added about
# 2,500 cells; the wires of 9,301 nets were destroyed and the router's first
# pass had 503,903 violations, and with unchanged cells locked around the
# legalizer, 5,002 nets and 566,500 violations at 30% of the first pass. On
# the top, destroying the wires of a single net (top_route_3's last short)
# took the router over the whole top, 26 minutes a pass at 36 GB: 1,594
# violations after its first pass, then DRT-1231 (a scan pin without an
# access point) in its second. Misses that the swaps leave are passed on,
# for sign-off to report.
if {![info exists ::env(ECO_REPAIR)]} {
    puts "timing missed on the routed database; ECO repair not enabled (ECO_REPAIR), database passed on"
    file rename -force $::env(BUILD)/eco_before.odb $::env(BUILD)/eco.odb
    exit
}

# the LVT twin of an SLVT cell, or nothing
proc slower_twin {master_name} {
    if {![regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin]} {
        return ""
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}

# Hold by Vt alone: on each failing hold path, the first cell of the data
# path that is SLVT, whose output has setup slack to spare, goes to its LVT
# twin; a swap that leaves its output less than keep ps of setup slack is
# taken back. Rounds repeat until no path fails or no cell can be swapped.
proc repair_hold_by_vt {margin keep max_rounds} {
    set block [ord::get_db_block]
    set swaps 0
    set tried [dict create]
    for {set round 0} {$round < $max_rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $ends]} {
            break
        }
        set round_swaps 0
        foreach end $ends {
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[dict exists $tried $name]} continue
                dict set tried $name 1
                set inst [$block findInst $name]
                if {$inst eq "NULL"} continue
                set old [$inst getMaster]
                set twin [slower_twin [$old getName]]
                if {$twin eq ""} continue
                if {[get_property $pin slack_max] < $keep} continue
                $inst swapMaster $twin
                if {[get_property $pin slack_max] < $keep} {
                    $inst swapMaster $old
                    continue
                }
                incr swaps
                incr round_swaps
                break
            }
        }
        puts [format "hold by Vt, round %d: %d paths under %.1f ps, %d cells to LVT" \
            $round [llength $ends] $margin $round_swaps]
        if {!$round_swaps} {
            break
        }
    }
    return $swaps
}

# The resizer's swaps tell the global router about every changed cell, and
# that crashes (signal 11 in GlobalRouter::addDirtyNet) unless an
# incremental global route is open.
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The resizer's last pass sizes cells up even with Vt moves alone (top_route_6:
# 9 of its 180 changes, whose overlaps then stopped the filler stage with
# DPL-0033), so that pass and pin swaps are left out, and any change that is
# not a Vt twin of the cell is taken back.
proc vt_base {name} {
    regsub {_ASAP7_75t_(SL|L)$} $name {} base
    return $base
}
set cells_before [llength [$block getInsts]]
if {$setup < 0} {
    repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_last_gasp -skip_pin_swap \
        -skip_buffering -skip_gate_cloning -skip_size_down -max_utilization $::env(MAX_UTILIZATION)
    set reverted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            error "the setup repair added $name"
        }
        set old [dict get $masters $name]
        if {[vt_base $old] ne [vt_base [[$inst getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster $old]
            incr reverted
        }
    }
    puts "ECO: $reverted changes that were not Vt swaps taken back"
}
if {[llength [$block getInsts]] != $cells_before} {
    error "the ECO changed the number of cells"
}
# hold: paths under 2 ps, keeping 10 ps of setup slack at a swapped cell
if {[sta::worst_slack -min] < 0} {
    set swaps [repair_hold_by_vt 2 10 20]
    puts "ECO: $swaps cells to LVT for hold"
}
set changed 0
foreach inst [$block getInsts] {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        incr changed
    }
}
lassign [slack_figures] setup hold
puts [format "after the ECO (%d cells swapped between Vt flavors, no wire changed): setup %.1f ps at SS, hold %.1f ps" \
    $changed $setup $hold]
report_tns -digits 1

# In this session every net of a swapped cell has lost its wires: the
# global router's callback on a changed cell drops them (top_route_6's first
# ECO database left 374 nets unrouted, which flat timing's parasitics check
# found). In a session with the database alone a swap keeps every wire, so
# the swaps are written out and made on the routed database there, and
# that session checks that no net lost its wires.
set swaps_file $::env(BUILD)/eco_swaps.tcl
set channel [open $swaps_file w]
puts $channel "# Vt swaps of the ECO stage, written by flow/eco.tcl"
puts $channel [list read_db $::env(BUILD)/eco_before.odb]
puts $channel {
set block [ord::get_db_block]
proc routed_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { incr count }
    }
    return $count
}
set before [routed_nets]
proc swap {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "ECO swap: no instance $name" }
    $inst swapMaster [[ord::get_db] findMaster $master]
}}
foreach inst [$block getInsts] {
    set new [[$inst getMaster] getName]
    if {[dict get $masters [$inst getName]] ne $new} {
        puts $channel [list swap [$inst getName] $new]
    }
}
puts $channel {
set after [routed_nets]
if {$after != $before} { error "ECO swaps: $before routed nets before, $after after" }
puts "ECO swaps made on the routed database: $before routed nets kept"}
puts $channel [list write_db $::env(BUILD)/eco.odb]
close $channel
file delete -force $::env(BUILD)/eco.odb
exec openroad -no_init -no_splash -exit $swaps_file >@ stdout 2>@ stderr
if {![file exists $::env(BUILD)/eco.odb]} { error "the swap session wrote no eco.odb" }
file delete $::env(BUILD)/eco_before.odb
