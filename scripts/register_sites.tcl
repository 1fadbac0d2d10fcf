# share of the scripted pipeline registers still within 1 um of their sites
set odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$::env(BUILD)/placed.odb"}]
read_db $odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 1.0
set total 0
set kept 0
set worst {}
set sites [open $::env(BUILD)/register_sites.tsv]
while {[gets $sites line] >= 0} {
    lassign [split $line \t] name x y
    incr total
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend worst [list inf $name]
        continue
    }
    lassign [$inst getLocation] now_x now_y
    set distance [expr {hypot($now_x / double($dbu) - $x, $now_y / double($dbu) - $y)}]
    if {$distance <= $limit} {
        incr kept
    } else {
        lappend worst [list $distance $name]
    }
}
close $sites

set share [expr {100.0 * $kept / $total}]
puts [format "register sites: %d of %d pipeline registers (%.1f%%) within %.1f um of their scripted sites in %s" \
    $kept $total $share $limit [file tail $odb]]
foreach item [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
    lassign $item distance name
    puts [format "  moved %s um: %s" [expr {$distance eq "inf" ? "away" : [format %.2f $distance]}] $name]
}
if {$share < 90.0} {
    puts "register sites: below the 90% target"
    exit 1
}
