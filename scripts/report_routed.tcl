# area, slack and clock tree of the routed tile at one corner, on its extracted parasitics
set corner $::env(REPORT_CORNER)
read_db $::env(BUILD)/final.odb
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_spef $::env(BUILD)/views/$::env(DESIGN).spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)

# utilization as cells and taps over the core, fill left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "%s: %d cells and taps, %.0f um2, utilization %.1f%% of a %.0f um2 core" \
    $corner $cells $area [expr {100.0 * $area / $core_area}] $core_area]

puts [format "%s: setup worst slack %.1f ps, tns %.1f ps; hold worst slack %.1f ps" $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# latency and slew at the registers' clock pins
set latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    lappend latencies [expr {1e12 * [lindex [dict values $corners] 0]}]
}
set latencies [lsort -real $latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set slews [lsort -real -index 0 [lmap pin [sta::all_registers -clock_pins] {
    list [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] [get_full_name $pin]
}]]
puts [format "%s: clock latency at %d register pins %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $corner \
    [llength $latencies] [lindex $latencies 0] [lindex $latencies end] $mean \
    [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
puts [format "%s: clock slew at register pins at most %.1f ps (%s)" $corner {*}[lindex $slews end]]

# pins over their slew or capacitance limit, as the electrical check reads
# Liberty's limits (the tile's view sets none on its pins)
set electrical $::env(BUILD)/reports/electrical_routed_$corner.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $electrical
set channel [open $electrical]
set over [regexp -all -line {VIOLATED} [read $channel]]
close $channel
puts [format "%s: %d pins over their slew or capacitance limit (%s)" $corner $over $electrical]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
