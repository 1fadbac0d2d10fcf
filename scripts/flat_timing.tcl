set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set results {}
set start [clock seconds]

proc record {passed item figure {target ""}} {
    lappend ::results $passed
    puts [string trimright [format "%-4s  %-34s  %-56s  %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure $target]]
}

proc note {item figure} {
    puts [format "info  %-34s  %s" $item $figure]
}

proc finish {} {
    set failed [llength [lsearch -all $::results 0]]
    set seconds [expr {[clock seconds] - $::start}]
    if {$failed} {
        puts "flat_timing $::mode $::corner: FAIL ($failed of [llength $::results] items, $seconds s)"
        exit 1
    }
    puts "flat_timing $::mode $::corner: PASS ([llength $::results] items, $seconds s)"
    exit 0
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# routed netlists and parasitics of both levels
set tile_cell iqc_tile
set top_cell jizera_iqc
set inputs [dict create \
    tile_netlist [setting FLAT_TILE_NETLIST build/$tile_cell/final.v] \
    tile_spef [setting FLAT_TILE_SPEF build/$tile_cell/views/$tile_cell.spef] \
    top_netlist [setting FLAT_TOP_NETLIST build/$top_cell/final.v] \
    top_spef [setting FLAT_TOP_SPEF build/$top_cell/views/$top_cell.spef]]
set sram_masters {fakeregfile_64x64 fakeregfile_128x64}
set sram_libraries [lmap cell $sram_masters { file join $::env(FLOW_HOME) platforms asap7 lib NLDM $cell.lib }]
set missing 0
dict for {name path} $inputs {
    if {![file readable $path]} {
        record 0 "input $name" "$path missing"
        incr missing
    } else {
        note "input $name" $path
    }
}
foreach path [concat $::env(FLAT_LIBRARIES) $sram_libraries] {
    if {![file readable $path]} {
        record 0 "input library" "$path missing"
        incr missing
    }
}
if {$missing} {
    finish
}

# libraries of the corner
# The SRAMs have only a typical view, so it stands in at every corner with
# the derate that the SDC puts on it.
sta::set_thread_count [setting THREADS 4]
suppress_msg 1212

# The kit's clock gates carry the condition ENA + !ENA * SE on the falling
# arc from CLK to GCLK, and OpenSTA drops the clock there once scan_en holds
# SE at 1, so the shift mode would lose every gated register. A library with
# that condition is read from a copy without it in the log folder, as each
# level's sign-off run reads it.
set library_folder [file join [setting FLAT_FOLDER build/scripts/flat_timing] ${mode}_$corner]
file mkdir $library_folder
foreach library [concat $::env(FLAT_LIBRARIES) $sram_libraries] {
    if {[string match *.gz $library]} {
        read_liberty $library
        continue
    }
    set channel [open $library]
    set text [read $channel]
    close $channel
    set conditions [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    if {$conditions == 0} {
        read_liberty $library
        continue
    }
    set copy [file join $library_folder [file tail $library]]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    note "clock gate arcs" "$conditions conditions dropped from [file tail $library]"
    read_liberty $copy
}

# Each tile is linked from its own netlist, never from its Liberty view,
# which counts the tile's clock port driver into every arc.
read_verilog [dict get $inputs tile_netlist]
read_verilog [dict get $inputs top_netlist]
link_design -no_black_boxes $top_cell
set tiles [get_cells -quiet -filter "ref_name == $tile_cell" *]
set leaf_tiles [lsearch -all -inline [lmap tile $tiles { get_property $tile is_hierarchical }] 0]
set tile_names [lmap tile $tiles { get_full_name $tile }]
record [expr {[llength $tiles] > 0 && [llength $leaf_tiles] == 0 && [llength [get_lib_cells -quiet */$tile_cell]] == 0}] \
    "tiles linked from their netlist" "[llength $tiles] instances of $tile_cell, [llength $leaf_tiles] as a cell" \
    "every tile a module"

# parasitics, the tile's once for each instance
read_spef [dict get $inputs top_spef]
foreach tile $tile_names {
    read_spef -path $tile [dict get $inputs tile_spef]
}

# Drivers without a load have nothing to annotate, so only a loaded net
# without parasitics counts.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set unparsed {}
foreach line [split [string trim $annotation] \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} {
        continue
    }
    set name [string trim $line]
    if {$section eq "" || $name eq ""} {
        lappend unparsed $line
        continue
    }
    if {[string first / $name] >= 0} {
        set driver [get_pins -quiet $name]
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set driver [get_ports -quiet $name]
        set net [get_nets -quiet $name]
    }
    if {[llength $driver] != 1} {
        lappend unparsed $line
        continue
    }
    set loads {}
    if {[llength $net]} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$section eq "partially unannotated" || [llength $loads]} {
        lappend unannotated $name
    }
}
foreach name [lrange $unannotated 0 19] {
    puts "no parasitics: $name"
}
foreach line $unparsed {
    puts "not understood in the annotation report: $line"
}
record [expr {[llength $unannotated] == 0 && [llength $unparsed] == 0}] "parasitics on every loaded net" \
    "[llength $unannotated] nets without, [llength $unparsed] lines not understood" "none"

# top constraints of the mode, on the built trees
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_error [catch {read_sdc constraints/$top_cell.sdc} sdc_message]
set sdc_text [sta::redirect_string_end]
puts $sdc_text
set not_found [regexp -all -inline -line {^Warning.* not found\.$} $sdc_text]
record [expr {!$sdc_error && [llength $not_found] == 0}] "constraints read" \
    [expr {$sdc_error ? $sdc_message : "[llength $not_found] names that match nothing"}] "constraints/$top_cell.sdc, $mode"
if {$sdc_error} {
    finish
}

sta::redirect_string_begin
check_setup -verbose
set setup_text [string trim [sta::redirect_string_end]]
puts $setup_text
record [expr {$setup_text eq ""}] "check_setup" [expr {$setup_text eq "" ? "clean" : [lindex [split $setup_text \n] 0]}] "clean"

# slack, judged at every corner
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    record [expr {$worst >= 0}] "$check worst slack" [format "%.1f ps, total negative %.1f ps, %d of %d endpoints failing" \
        $worst $total $failing [sta::endpoint_count]] "at least 0"
}

sta::redirect_string_begin
report_check_types -min_pulse_width -violators
set pulse_text [sta::redirect_string_end]
puts $pulse_text
set narrow [regexp -all -line {\(VIOLATED\)$} $pulse_text]
record [expr {$narrow == 0}] "pulse width" "$narrow clock pins too narrow" "none"

# paths across the tile boundary
set tile_inputs [get_pins -quiet -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -quiet -of_objects $tiles -filter "direction == output"]
foreach {side check} {max setup min hold} {
    foreach {label through} [list "top to tile" $tile_inputs "tile to top" $tile_outputs] {
        set paths [find_timing_paths -path_delay $side -through $through -sort_by_slack]
        if {[llength $paths]} {
            set path [lindex $paths 0]
            note "$check, $label" [format "%.1f ps to %s" [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        } else {
            note "$check, $label" "no path"
        }
    }
}

# worst paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_checks -path_delay max -through $tile_inputs -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through $tile_outputs -fields {slew cap fanout} -digits 1

# clock tree pins by kind and level
proc level_of {name} {
    foreach tile $::tile_names {
        if {[string first "$tile/" $name] == 0} {
            return $tile
        }
    }
    return top
}

set tree_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        lappend tree_pins $pin
    }
}
set passing {}
foreach pin $tree_pins {
    if {[get_property $pin direction] eq "output"} {
        dict set passing [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set kinds {}
set repeaters {}
foreach pin $tree_pins {
    set instance [get_cells -of_objects $pin]
    set cell [get_property $instance ref_name]
    if {![dict exists $repeaters $cell]} {
        set library_cell [get_lib_cells */$cell]
        dict set repeaters $cell [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
    }
    if {[get_property $pin direction] eq "output"} {
        set kind driver
    } elseif {[dict get $repeaters $cell]} {
        set kind buffer
    } elseif {[dict exists $passing [get_full_name $instance]]} {
        set kind gate
    } elseif {$cell in $sram_masters} {
        set kind sram
    } else {
        set kind register
    }
    dict lappend kinds $kind $pin
}

# insertion delay at the registers
# A latency is taken midway between the early and the late arrival, and
# clock gates and SRAMs are left out, as in the port budgets.
set latencies [::clock_arrival::latencies $sram_masters]
foreach clock [lmap clock [all_clocks] { get_property $clock name }] {
    if {![dict exists $latencies $clock]} {
        record 0 "$clock latency" "no register on a propagated clock" "a built tree"
        continue
    }
    set groups {}
    dict for {pin corners} [dict get $latencies $clock] {
        set name [get_full_name $pin]
        set time [expr {1e12 * [lindex [dict values $corners] 0]}]
        set level [level_of $name]
        dict lappend groups $level $time
        if {$level ne "top"} {
            dict lappend groups tiles $time
        }
        dict lappend groups all $time
    }
    foreach group [concat top tiles $tile_names all] {
        if {![dict exists $groups $group]} continue
        set times [lsort -real [dict get $groups $group]]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        note "$clock latency, $group" [format "%d registers, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}
foreach pin [expr {[dict exists $kinds sram] ? [dict get $kinds sram] : {}}] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    note "latency at an SRAM" [format "%s %.1f ps (%.1f to %.1f)" [get_full_name $pin] [expr {($early + $late) / 2}] $early $late]
}

# slew at every pin of the trees
# The sign-off limit is on clock pins at the typical corner, so registers,
# clock gate inputs and SRAM clock pins are judged there. Buffer pins and the
# other corners are figures only.
set slew_limit 60.0
foreach kind {register gate sram buffer driver} {
    if {![dict exists $kinds $kind]} continue
    set worst {}
    foreach pin [dict get $kinds $kind] {
        set slew [get_property $pin slew_max]
        set level [expr {[level_of [get_full_name $pin]] eq "top" ? "top" : "tiles"}]
        if {![dict exists $worst $level] || $slew > [lindex [dict get $worst $level] 0]} {
            dict set worst $level [list $slew [get_full_name $pin]]
        }
    }
    dict for {level found} $worst {
        lassign $found slew name
        set figure [format "%.1f ps at %s" $slew $name]
        if {$corner eq "tt" && $kind in {register gate sram}} {
            record [expr {$slew <= $slew_limit}] "clock slew, $kind pins, $level" $figure "at most $slew_limit ps at TT"
        } else {
            note "clock slew, $kind pins, $level" $figure
        }
    }
}
foreach kind {register gate sram buffer driver} {
    set count [expr {[dict exists $kinds $kind] ? [llength [dict get $kinds $kind]] : 0}]
    note "clock tree pins, $kind" $count
}

finish
