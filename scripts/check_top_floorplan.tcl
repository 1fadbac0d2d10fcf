read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set legal [expr {$::env(CHECK_STAGE) ne "gpl"}]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the cell's own box once legal, its centre before
proc cell_box {inst} {
    global legal
    lassign [box_of $inst] x0 y0 x1 y1
    if {$legal} {
        return [list $x0 $y0 $x1 $y1]
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    return [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
}

# outline
set width [um [$die dx]]
set height [um [$die dy]]
puts [format "outline %.3f x %.3f um, width %.4f times the height" $width $height [expr {$width / $height}]]
if {abs($height / $width - $::env(OUTLINE_ASPECT)) > 0.0005} {
    fail "outline is not [expr {1.0 / $::env(OUTLINE_ASPECT)}]:1"
}

# macros
set tiles {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::env(TILE_CELL)} {
        lappend tiles $inst
    } elseif {[$master isBlock]} {
        lappend srams $inst
    } elseif {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        lappend cells $inst
    }
}
set macros [concat $tiles $srams]
set grid [$tech getManufacturingGrid]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach macro $macros {
    set name [$macro getName]
    set box [box_of $macro]
    lassign $box x0 y0 x1 y1
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $macro && [overlaps $box [box_of $other]]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    if {[lsearch -exact $tiles $macro] >= 0} {
        set wanted R0
    } elseif {($x0 + $x1) / 2 < $middle} {
        set wanted MY
    } else {
        set wanted R0
    }
    if {[$macro getOrient] ne $wanted} {
        fail "macro $name is [$macro getOrient], not $wanted"
    }
}
puts "[llength $tiles] tiles and [llength $srams] SRAMs placed"

# tile row, spine and channels
set tiles [lsort -integer -index 0 [lmap tile $tiles {box_of $tile}]]
set half [expr {[llength $tiles] / 2}]
set row_y0 [lindex $tiles 0 1]
set row_y1 [lindex $tiles 0 3]
set spine_x0 [expr {[lindex $tiles [expr {$half - 1}] 2] + round($::env(CHANNEL_WIDTH) * $dbu)}]
set spine_x1 [expr {[lindex $tiles $half 0] - round($::env(CHANNEL_WIDTH) * $dbu)}]
set spans [concat [lrange $tiles 0 [expr {$half - 1}]] [list [list $spine_x0 $row_y0 $spine_x1 $row_y1]] \
    [lrange $tiles $half end]]
set widths {}
foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
    set channel [list [lindex $west 2] $row_y0 [lindex $east 0] $row_y1]
    set channel_width [um [expr {[lindex $east 0] - [lindex $west 2]}]]
    lappend widths [format %.2f $channel_width]
    if {$channel_width > 12.0 || $channel_width < 0} {
        fail [format "channel at %.2f um is %.2f um wide" [um [lindex $west 2]] $channel_width]
    }
    set misplaced 0
    foreach cell $cells {
        set name [[$cell getMaster] getName]
        if {[regexp {^(BUF|INV|HB|TAPCELL)} $name]} continue
        # filler cells, which the final stage puts in every gap of every
        # row, are no logic
        if {$name in $::env(FILL_CELLS)} continue
        if {[overlaps [cell_box $cell] $channel]} {
            incr misplaced
            if {$misplaced <= 5} {
                puts "  [$cell getName] ($name) lies in the channel at [format %.2f [um [lindex $west 2]]] um"
            }
        }
    }
    if {$misplaced} {
        fail [format "%d cells other than buffers in the channel at %.2f um" $misplaced [um [lindex $west 2]]]
    }
}
puts "channels [join $widths {, }] um"
puts [format "spine %.2f to %.2f um, %.2f um wide" [um $spine_x0] [um $spine_x1] [um [expr {$spine_x1 - $spine_x0}]]]

# spine utilization: standard cells over the spine's free rows
set spine [list $spine_x0 $row_y0 $spine_x1 $row_y1]
set cell_area 0.0
foreach cell $cells {
    if {[[$cell getMaster] getName] in $::env(FILL_CELLS)} continue
    if {[overlaps [cell_box $cell] $spine]} {
        set master [$cell getMaster]
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {max([$box xMin], $spine_x0)}]
    set x1 [expr {min([$box xMax], $spine_x1)}]
    if {$x1 <= $x0 || [$box yMin] < $row_y0 || [$box yMax] > $row_y1} continue
    set row_area [expr {$row_area + [um [expr {$x1 - $x0}]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "spine utilization %.1f%% of %.0f um2 of rows (routed target %s%%)" $utilization $row_area $::env(SPINE_UTILIZATION)]
if {$utilization > $::env(SPINE_UTILIZATION)} {
    fail [format "spine utilization %.1f%% leaves no room for the tree and repair" $utilization]
}

# SRAM halos, once legal
if {$legal} {
    set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
    foreach sram $srams {
        lassign [box_of $sram] x0 y0 x1 y1
        set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
        foreach cell $cells {
            if {[overlaps [box_of $cell] $keepout]} {
                fail "[$cell getName] lies in the halo of [$sram getName]"
            }
        }
    }
}
# edge registers in their columns and the link registers above the spine
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set column [expr {round($::env(EDGE_COLUMN_WIDTH) * $dbu)}]
set areas [list \
    west_column $::env(WEST_REGISTERS) [lreplace $core_box 2 2 [expr {[$core xMin] + $column}]] \
    east_column $::env(EAST_REGISTERS) [lreplace $core_box 0 0 [expr {[$core xMax] - $column}]] \
    north_band $::env(NORTH_REGISTERS) [list $spine_x0 $row_y1 $spine_x1 [$core yMax]]]
foreach {area patterns box} $areas {
    set count 0
    set outside 0
    foreach cell $cells {
        if {![string match SDF* [[$cell getMaster] getName]]} continue
        set name [$cell getName]
        if {![llength [lsearch -all -inline [lmap pattern $patterns {string match $pattern $name}] 1]]} continue
        incr count
        lassign [cell_box $cell] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx0 || $x > $bx1 || $y < $by0 || $y > $by1} {
            incr outside
        }
    }
    puts "$area: $count registers, $outside outside"
    if {$outside} {
        fail "$outside registers outside the $area"
    }
}

# supplies of the macros: vias from the grid onto each supply pin
foreach macro $macros {
    set box [box_of $macro]
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
            fail "[$macro getName]/$pin is not connected"
            continue
        }
        set layers [lsort -unique [lmap mpin [[$iterm getMTerm] getMPins] {
            lmap geometry [$mpin getGeometry] {[$geometry getTechLayer] getName}
        }]]
        set vias 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ni [concat {*}$layers]} continue
                if {[overlaps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $box]} {
                    incr vias
                }
            }
        }
        if {!$vias} {
            fail "no via of the grid reaches [$macro getName]/$pin"
        }
    }
}
puts "supply pins of all macros reached by the grid"

# pins: sides and layers, link pins above and the south pins below the spine
proc edge_of {box} {
    global die
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set sides {}
foreach edge {south north west east} {
    foreach pattern $::env([string toupper $edge]_PINS) {
        lappend sides $pattern $edge
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set edge [edge_of $box]
            if {$edge ne $wanted} {
                fail "port $name is on the $edge edge, not the $wanted edge"
            }
            if {[[$box getTechLayer] getName] ni $::env(PIN_LAYERS)} {
                fail "port $name is on [[$box getTechLayer] getName]"
            }
            if {$edge in {north south} && ([$box xMin] < $spine_x0 || [$box xMax] > $spine_x1)} {
                fail "port $name is not above or below the spine"
            }
        }
    }
}
set clock [$block findBTerm $::env(CLOCK_PORT)]
set clock_box [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
set offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - $middle}]]
puts [format "%s pin %.2f um from the middle of its edge" $::env(CLOCK_PORT) $offset]
if {abs($offset) > 1.0} {
    fail "$::env(CLOCK_PORT) is not in the middle of its edge"
}

# routing layers: settings, supply pins and any wire already drawn
set top_level [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]
set supply_level [[$tech findLayer $::env(SUPPLY_PIN_LAYER)] getRoutingLevel]
foreach range [list $::env(SIGNAL_LAYERS) $::env(CLOCK_LAYERS)] {
    if {[[$tech findLayer [lindex [split $range -] 1]] getRoutingLevel] > $top_level} {
        fail "routing layers $range reach above $::env(TOP_LAYER)"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # every wire op's layer: a path's, a point's or a via's top layer
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        set layer [$decoder getLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        if {[$layer getRoutingLevel] > $top_level} {
            fail "net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no $name pin"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $::env(SUPPLY_PIN_LAYER)} {
                fail "$name pin on [[$box getTechLayer] getName]"
            }
        }
    }
}

# scan: every flop a scan flop with SE on scan_en, the top's chains whole
# and each in one clock domain. Nets are traced back through buffers.
proc source_net {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc next_in_chain {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            return $inst
        }
        if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
            set next [next_in_chain [[$inst findITerm Y] getNet]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}

proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        fail "[$inst getName] is a $master without scan"
    }
    if {[string match SDF* $master]} {
        lappend flops $inst
    }
}
set scan_en [$block findNet scan_en]
set stitched 0
foreach flop $flops {
    if {[source_net [[$flop findITerm SE] getNet]] ne $scan_en} {
        fail "[$flop getName] has SE off scan_en"
    }
    if {[source_net [[$flop findITerm SI] getNet]] ne [[$flop findITerm QN] getNet]} {
        incr stitched
    }
}
puts "[llength $flops] scan flops, $stitched stitched"
if {$stitched} {
    set seen 0
    foreach domain $::env(SCAN_DOMAINS) {
        lassign [split $domain :] clock count first
        for {set chain $first} {$chain < $first + $count} {incr chain} {
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set length 0
            set last ""
            set foreign 0
            while {1} {
                set next [next_in_chain $net]
                if {$next eq ""} break
                incr length
                set last $next
                if {[clock_port $next] ne $clock} {
                    incr foreign
                }
                set net [[$next findITerm QN] getNet]
                if {$length > [llength $flops]} {
                    fail "chain $chain loops"
                    break
                }
            }
            if {[source_net [[$block findBTerm "scan_out\[$chain\]"] getNet]] ne $net} {
                fail "chain $chain does not end on scan_out\[$chain\]"
            }
            if {$foreign} {
                fail "chain $chain holds $foreign flops off $clock"
            }
            foreach pattern $::env(SCAN_NOT_LAST) {
                if {$last ne "" && [string match $pattern [$last getName]]} {
                    fail "chain $chain ends on [$last getName], a synchronizer's first stage"
                }
            }
            puts "chain $chain: $length flops on $clock"
            incr seen $length
        }
    }
    if {$seen != [llength $flops]} {
        fail "chains hold $seen of [llength $flops] scan flops"
    }
}

if {[llength $failures]} {
    puts "check_top_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_top_floorplan: pass"
