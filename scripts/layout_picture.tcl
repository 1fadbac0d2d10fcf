source flow/common.tcl
set odb $::env(PICTURE_ODB)
set png $::env(PICTURE_PNG)
set timing [expr {[info exists ::env(PICTURE_PATHS)] && $::env(PICTURE_PATHS)}]

# The path picture times the database with its clock tree propagated, on the
# given SPEF or else on placement estimates. It takes the functional mode, as
# sign-off does, because the flow's own mode also times the shift paths.
if {$timing} {
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    load_design $odb
    if {[info exists ::env(PICTURE_SPEF)] && $::env(PICTURE_SPEF) ne ""} {
        read_spef $::env(PICTURE_SPEF)
        set parasitics "extracted parasitics"
    } else {
        estimate_parasitics -placement
        set parasitics "placement estimates"
    }
} else {
    read_db $odb
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set shapes [file rootname $png]_shapes.txt
set out [open $shapes w]
proc um {args} {
    lmap value $args {format %.3f [expr {$value / $::dbu}]}
}
proc put_box {kind rect} {
    puts $::out "box $kind [um [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]"
}
proc middle {rect} {
    list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]
}

set die [$block getDieArea]
puts $out "die [um [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
puts $out "caption [$block getName], [file tail $odb]"

# hard macros
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[info exists ::env(TILE_CELL)] && [[$inst getMaster] getName] eq $::env(TILE_CELL)} {
        lappend tiles [list [[$inst getBBox] xMin] $inst]
    } else {
        lappend srams $inst
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]

# regions of the top
# The spine lies in the widest gap of the tile row, less the channels. The
# bands span the tile row between the core edges and the row, and the edge
# columns the whole core height beyond the outer tiles.
if {[llength $tiles]} {
    set core [$block getCoreArea]
    set row_south [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]]
    set row_north [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] yMax}]]
    set row_west [[[lindex $tiles 0] getBBox] xMin]
    set row_east [[[lindex $tiles end] getBBox] xMax]
    set gap 0
    for {set index 1} {$index < [llength $tiles]} {incr index} {
        set west [[[lindex $tiles [expr {$index - 1}]] getBBox] xMax]
        set east [[[lindex $tiles $index] getBBox] xMin]
        if {$east - $west > $gap} {
            set gap [expr {$east - $west}]
            set spine [list $west $east]
        }
    }
    set channel [expr {[info exists ::env(CHANNEL_WIDTH)] ? round($::env(CHANNEL_WIDTH) * $dbu) : 0}]
    puts $out "group north_band region #cfe3f5 north band"
    puts $out "group south_band region #d4ecd0 south band"
    puts $out "group west_column region #f9d9b8 west column (inputs)"
    puts $out "group east_column region #e2d3f0 east column (outputs)"
    puts $out "group spine region #f6eab0 spine"
    puts $out "box north_band [um $row_west $row_north $row_east [$core yMax]]"
    puts $out "box south_band [um $row_west [$core yMin] $row_east $row_south]"
    puts $out "box west_column [um [$core xMin] [$core yMin] $row_west [$core yMax]]"
    puts $out "box east_column [um $row_east [$core yMin] [$core xMax] [$core yMax]]"
    lassign $spine spine_west spine_east
    puts $out "box spine [um [expr {$spine_west + $channel}] $row_south [expr {$spine_east - $channel}] $row_north]"
}

# standard cells, taps and fill left out
puts $out "group cells cells #dadada standard cells"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master getName] in $::env(FILL_CELLS)} continue
    put_box cells [$inst getBBox]
}

if {[llength $tiles]} {
    puts $out "group tile tile #303030 tiles"
    set position 0
    foreach tile $tiles {
        set box [$tile getBBox]
        put_box tile $box
        if {![regexp {(\d+)\D*$} [$tile getName] -> number]} {
            set number $position
        }
        puts $out "label tile [um {*}[middle $box]] T$number"
        incr position
    }
}
if {[llength $srams]} {
    puts $out "group sram macro #2a8c82 SRAMs"
    foreach sram $srams {
        put_box sram [$sram getBBox]
    }
}

# registers by name, flops only
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
if {[llength $tiles]} {
    set registers [list \
        accumulator #1f5fbf "tap accumulators" {*tap_acc* master_taps*} \
        port #c0392b "port registers" [concat $::env(WEST_REGISTERS) $::env(EAST_REGISTERS) $::env(NORTH_REGISTERS)]]
} else {
    set registers [list \
        farrow #c0392b "Farrow registers" [list *u_farrow.pipe_*] \
        product #1f5fbf "product registers" [list *u_product.pipe_*] \
        sum #e08a00 "sum registers" [list {g_sum*sum\[*}] \
        coefficient #7b3fa0 "coefficient registers" [list {*u_product.tap\[*} taps_q* delays_q*]]
}
foreach {kind colour legend patterns} $registers {
    puts $out "group $kind register $colour $legend"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach {kind colour legend patterns} $registers {
        if {[matches $name $patterns]} {
            put_box $kind [$inst getBBox]
            break
        }
    }
}

# clock
# The top's clock is followed from its pin through buffers and down to the
# tree builder's roots (clkbuf_0_*), once a tree is built. With the trunk
# that gives the root buffer, the chains, the pads and the taps. Without it,
# the roots' own nets are drawn as well. The tile shows its tree's buffers.
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [middle [[$iterm getInst] getBBox]]
    }
    list $x $y
}
proc draw_net {kind net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set segment [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $segment]} {
                set rect [$segment cget -shape]
                if {[$rect isVia]} continue
                set x0 [$rect xMin]
                set y0 [$rect yMin]
                set x1 [$rect xMax]
                set y1 [$rect yMax]
                if {$x1 - $x0 > $y1 - $y0} {
                    set y0 [set y1 [expr {($y0 + $y1) / 2}]]
                } else {
                    set x0 [set x1 [expr {($x0 + $x1) / 2}]]
                }
                puts $::out "line $kind [um $x0 $y0 $x1 $y1]"
            }
        }
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "NULL"} {
        set source [pin_location $driver]
    } elseif {[llength [$net getBTerms]]} {
        set source [middle [[lindex [$net getBTerms] 0] getBBox]]
    } else {
        return
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {$iterm eq $driver || ([$master isSequential] && ![$master isBlock])} continue
        puts $::out "line $kind [um {*}$source {*}[pin_location $iterm]]"
    }
}

set port_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set buffered 0
foreach iterm [$port_net getITerms] {
    if {![[[$iterm getInst] getMaster] isSequential]} {
        set buffered 1
    }
}
if {[llength $tiles] && $buffered} {
    set trunk [expr {[$block findInst clock_root] ne "NULL"}]
    set legend [expr {$trunk ? "clock trunk" : "clock root nets"}]
    puts $out "group clock wire #e0009c $legend"
    puts $out "group clock_driver driver #e0009c"
    set nets [list $port_net]
    set seen [dict create [$port_net getName] 1]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        draw_net clock $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]} continue
            put_box clock_driver [$inst getBBox]
            if {[string match clkbuf_0_* [$inst getName]]} {
                if {!$trunk} {
                    draw_net clock [[$inst getFirstOutput] getNet]
                }
                continue
            }
            set output [[$inst getFirstOutput] getNet]
            if {$output eq "NULL" || [dict exists $seen [$output getName]]} continue
            dict set seen [$output getName] 1
            lappend nets $output
        }
    }
} elseif {![llength $tiles]} {
    puts $out "group clock_buffer buffer #e0009c clock tree buffers"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        put_box clock_buffer [$inst getBBox]
    }
}

# worst paths, setup at SS and hold at FF
if {$timing} {
    set count [expr {[info exists ::env(PICTURE_PATH_COUNT)] ? $::env(PICTURE_PATH_COUNT) : 10}]
    puts $out "caption worst $count setup paths at SS and hold paths at FF, slack in ps, on $parasitics"
    puts $out "group setup setup #e02020 setup paths (SS)"
    puts $out "group hold hold #1060e0 hold paths (FF)"
    foreach {kind delay corner} {setup max ss hold min ff} {
        set ends [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
            -group_path_count $count -endpoint_path_count 1]
        foreach end [lrange $ends 0 [expr {$count - 1}]] {
            set points {}
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} {
                    set xy [middle [[$block findBTerm [get_full_name $pin]] getBBox]]
                } else {
                    set xy [pin_location [sta::sta_to_db_pin $pin]]
                }
                if {$xy ne [lrange $points end-1 end]} {
                    lappend points {*}$xy
                }
            }
            set slack [format %.1f [get_property $end slack]]
            puts "$kind $slack ps: [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
            puts $out "path $kind $slack [um {*}$points]"
        }
    }
}

close $out
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1920}]
exec klayout -b -r scripts/layout_picture.py -rd shapes=$shapes -rd png=$png \
    -rd width=$width -rd faded=$timing >@ stdout 2>@ stderr
file delete $shapes
puts "wrote $png"
