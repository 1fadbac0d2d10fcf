# cells, threshold mix, outline, macros and slack of the placed top
source flow/common.tcl
set odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$::env(BUILD)/placed.odb"}]
load_design $odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# own cells, macros apart
set cells 0
set slvt 0
set flops 0
set buffers 0
set area 0.0
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq $::env(TILE_CELL)} {
        lappend tiles [list [$inst getName] [$inst getOrient] {*}[lrange [$inst getLocation] 0 1]]
        continue
    }
    if {[$master isBlock]} {
        lappend srams [list [$inst getName] [$inst getOrient] {*}[lrange [$inst getLocation] 0 1]]
        continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name]} continue
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match SDF* $name]} {
        incr flops
    }
    if {[string match BUF* $name] || [string match HB* $name]} {
        incr buffers
    }
}
puts [format "top cells %d (%d scan flops, %d buffers), cell area %.0f um2" $cells $flops $buffers $area]
puts [format "slvt share %.1f%% of cells (%d)" [expr {100.0 * $slvt / $cells}] $slvt]

# outline and macros
set width [um [$die dx]]
set height [um [$die dy]]
puts [format "outline %.3f x %.3f um, aspect %.4f:1" $width $height [expr {$width / $height}]]
foreach item [lsort -dictionary -index 0 [concat $tiles $srams]] {
    lassign $item name orient x y
    puts [format "macro %s %s at %.3f %.3f" $name $orient [um $x] [um $y]]
}
set edges [lsort -real -index 0 [lmap item $tiles {list [um [lindex $item 2]] [lindex $item 0]}]]
set tile_width [um [[[ord::get_db] findMaster $::env(TILE_CELL)] getWidth]]
set gaps {}
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
    lappend gaps [format %.2f [expr {[lindex $east 0] - [lindex $west 0] - $tile_width}]]
}
set middle [expr {[llength $gaps] / 2}]
set channel $::env(CHANNEL_WIDTH)
puts [format "gaps between tiles %s um; spine %.2f um wide between channels of %s um" \
    [join $gaps {, }] [expr {[lindex $gaps $middle] - 2 * $channel}] $channel]
if {[catch {check_macros} message]} {
    puts "macro placement: $message"
} else {
    puts "macro placement: legal (inside the core, on the grid, fixed, apart)"
}

# slack
puts [format "setup at ss: wns %.1f ps, tns %.1f ps" \
    [sta::worst_negative_slack -max -scene ss] [sta::total_negative_slack -max -scene ss]]
puts [format "hold: worst slack %.1f ps at ff, %.1f ps at ss" \
    [sta::worst_slack -min -scene ff] [sta::worst_slack -min -scene ss]]
report_checks -path_delay max -scenes ss -group_path_count 20 -format end
report_checks -path_delay min -scenes ff -group_path_count 5 -format end

# failing setup paths in full, or the worst one, with the placed length of
# each net
sta::redirect_string_begin
if {[sta::worst_slack -max -scene ss] < 0} {
    report_checks -path_delay max -scenes ss -slack_max 0 -group_path_count 5 -fields {fanout capacitance net} -digits 1
} else {
    report_checks -path_delay max -scenes ss -path_group core_clk -fields {fanout capacitance net} -digits 1
}
set text [sta::redirect_string_end]
puts $text
set lengths {}
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+) \(net\)$} $line -> name]} continue
    if {[dict exists $lengths $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set x0 {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} continue
        if {$x0 eq ""} {
            lassign [list $x $y $x $y] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    if {$x0 eq ""} continue
    dict set lengths $name [expr {[um [expr {$x1 - $x0}]] + [um [expr {$y1 - $y0}]]}]
}
puts "placed half-perimeter of the nets on these paths (um):"
dict for {name length} $lengths {
    puts [format "  %8.1f  %s" $length $name]
}
