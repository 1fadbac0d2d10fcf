# Routing and timing ECO on the routed database
#
# First the router's last violations are mended where a signal net's wire
# pieces that lead nowhere cause them (flow/route_stub.tcl). Then the routed
# database is extracted and timed at SS and FF with its own
# parasitics. If setup or hold is missed, repair runs on those parasitics
# (new and changed nets are estimated from their global route), the changed
# cells are legalized, the wires of every net whose pins changed or moved
# are destroyed, and global and detailed routing complete those nets. A
# database that meets timing is passed on unchanged. The result is eco.odb,
# which the final stage fills.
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
# (recorded in the stage's hash). It was tried twice on the routed tile with
# a 25 ps hold margin, which added about 2,500 cells (2.2% of the tile's
# area; the resizer's summary said 23 hold buffers). Before unchanged cells
# were locked around the legalizer, the wires of 9,301 nets were destroyed
# and the router's first pass had 503,903 violations; with them locked,
# 5,002 nets, and the first pass went from 0 violations at 20% to 566,500
# at 30%. Neither trial was a fair test of a small ECO, but none has
# passed, so the repair is not yet part of the default flow.
if {![info exists ::env(ECO_REPAIR)]} {
    puts "timing missed on the routed database; ECO repair not enabled (ECO_REPAIR), database passed on"
    file rename -force $::env(BUILD)/eco_before.odb $::env(BUILD)/eco.odb
    exit
}

# each signal net's pins with their places, to find what the repair touched
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
set before [net_pins]

global_route -start_incremental
set cells_before [llength [$block getInsts]]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Setup is mended by sizing, Vt swaps and pin swaps only, so no cell is
# added. On top_route_3's routed database this took setup from -104.5 to
# +8.9 ps with 308 cells changed, in a trial that was not routed again. With
# buffering allowed the resizer crashed there (signal 11 in makeBufferedNet)
# after 250 iterations. Hold repair may not take setup below zero.
if {$setup < 0} {
    repair_timing -setup -setup_margin 10 -skip_buffering -skip_buffer_removal -skip_gate_cloning \
        -max_utilization $::env(MAX_UTILIZATION)
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_utilization $::env(MAX_UTILIZATION)
# Only new and resized cells may move: the others are locked while the
# legalizer runs, and get their own status back after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
        lappend locked $inst $status
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement {*}$reach
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
global_connect
check_placement -verbose
puts "ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

set after [net_pins]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "ECO: wires of $touched nets destroyed"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

set clock_layers $::env(CLOCK_LAYERS)
if {[info exists ::env(ROUTE_CLOCK_LAYERS)]} {
    set clock_layers $::env(ROUTE_CLOCK_LAYERS)
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $clock_layers
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/antennas_eco.rpt

extract_routed eco_after
lassign [slack_figures] setup hold
puts [format "after the ECO, extracted: setup %.1f ps at SS, hold %.1f ps" $setup $hold]
report_tns -digits 1
file delete $::env(BUILD)/eco_before.odb
file rename -force $::env(BUILD)/eco_after.odb $::env(BUILD)/eco.odb
