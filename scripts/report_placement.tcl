# utilization, threshold mix and slack at SS of a placed database
source flow/common.tcl
set odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$::env(BUILD)/placed.odb"}]
load_design $odb
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set cells 0
set slvt 0
set flops 0
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match TAPCELL* $name] || [string match FILLER* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match SDF* $name]} {
        incr flops
    }
    if {[string match BUF* $name]} {
        incr buffers
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

puts [format "cells %d (%d scan flops, %d buffers), cell and tap area %.0f um2" $cells $flops $buffers $area]
puts [format "utilization %.1f%% of a %.0f um2 core" [expr {100.0 * $area / $core_area}] $core_area]
puts [format "slvt share %.1f%% of cells (%d)" [expr {100.0 * $slvt / $cells}] $slvt]
puts [format "setup at ss: worst slack %.1f ps, tns %.1f ps" \
    [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss]]
puts [format "hold: worst slack %.1f ps at ff, %.1f ps at ss" \
    [sta::worst_slack -min -scene ff] [sta::worst_slack -min -scene ss]]
report_checks -path_delay max -scenes ss -group_path_count 5 -format end
report_checks -path_delay max -scenes ss -fields {fanout} -digits 1
