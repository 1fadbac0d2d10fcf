set corner $::env(VIEW_CORNER)
set table $::env(VIEW_TABLE)
set start [clock seconds]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# routed netlists and parasitics of both levels
set tile_cell iqc_tile
set top_cell jizera_iqc
set tile_netlist [setting FLAT_TILE_NETLIST build/$tile_cell/final.v]
set tile_spef [setting FLAT_TILE_SPEF build/$tile_cell/views/$tile_cell.spef]
set top_netlist [setting FLAT_TOP_NETLIST build/$top_cell/final.v]
set top_spef [setting FLAT_TOP_SPEF build/$top_cell/views/$top_cell.spef]
set sram_libraries [lmap cell {fakeregfile_64x64 fakeregfile_128x64} {
    file join $::env(FLOW_HOME) platforms asap7 lib NLDM $cell.lib
}]
foreach path [concat $tile_netlist $tile_spef $top_netlist $top_spef $::env(FLAT_LIBRARIES) $sram_libraries] {
    if {![file readable $path]} {
        puts "check_top_views $corner: missing $path"
        exit 1
    }
    puts "input $path"
}

sta::set_thread_count [setting THREADS 4]
suppress_msg 1212
foreach library [concat $::env(FLAT_LIBRARIES) $sram_libraries] {
    read_liberty $library
}

# Each tile is linked from its own netlist, so the tile's Liberty view,
# which the top's views were timed on, plays no part here.
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -no_black_boxes $top_cell
set tiles [get_cells -filter "ref_name == $tile_cell" *]
if {![llength $tiles] || [llength [get_lib_cells -quiet */$tile_cell]]} {
    puts "check_top_views $corner: the tiles are not linked from their netlist"
    exit 1
}
read_spef $top_spef
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
}

# the views' terms
# The views are written in the functional mode without a driver on the
# clock ports, and write_timing_model leaves out the derates and the clock
# uncertainty, so they are left out here too.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(IDEAL_CLOCK_PORT) 1
read_sdc constraints/$top_cell.sdc
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

proc source_port {clock} {
    return [get_full_name [get_property $clock sources]]
}

# port figures
# A search frees the paths of the one before, so each is read at once.
set data_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
set lines {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "output"} {
        set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
        lappend lines "port $name output $load"
        foreach rf {rise fall} {
            foreach path_end [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 1] {
                set arrival [get_property [lindex [get_property $path_end points] end] arrival]
                lappend lines [format "arc %s clock_to_output %s %s %.4f" $name \
                    [source_port [get_property $path_end startpoint_clock]] $rf $arrival]
            }
        }
    } elseif {$name ni $data_inputs} {
        lappend lines "port $name clock"
    } else {
        lappend lines "port $name input"
        foreach rf {rise fall} {
            foreach {side check} {max setup min hold} {
                foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1] {
                    set clock [get_property $path_end endpoint_clock]
                    set external [get_property [lindex [get_property $path_end points] 0] arrival]
                    set slack [get_property $path_end slack]
                    # setup against the next rising edge, hold against the launching one
                    if {$check eq "setup"} {
                        set value [expr {[get_property $clock period] - $external - $slack}]
                    } else {
                        set value [expr {$external - $slack}]
                    }
                    lappend lines [format "arc %s %s %s %s %.4f" $name $check [source_port $clock] $rf $value]
                }
            }
        }
    }
}

set channel [open $table w]
puts $channel [join $lines \n]
puts $channel "done $corner [expr {[clock seconds] - $start}]"
close $channel
puts "check_top_views $corner: [llength $lines] lines in $table, [expr {[clock seconds] - $start}] s"
