read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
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

# outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$height / $width}]
puts [format "outline %.2f x %.2f um, height %.3f times the width" $width $height $aspect]
if {abs($aspect - $::env(OUTLINE_ASPECT)) > 0.001} {
    fail "outline is not 1:$::env(OUTLINE_ASPECT)"
}

# utilization
# Cells and taps over the core, as sign-off counts it, fill left out. Before
# the clock tree and routing it must leave the growth that the floorplan
# allowed for, so it lies below the routed target.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set target $::env(TARGET_UTILIZATION)
puts [format "utilization %.1f%% of %.0f um2 (routed target %s%%)" $utilization $core_area $target]
set routed [expr {[llength [lsearch -all -inline -not [lmap net [$block getNets] {
    expr {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}}
}] 1]] > 0}]
if {$routed} {
    if {abs($utilization - $target) > 2.0} {
        fail [format "routed utilization %.1f%% is off the %s%% target" $utilization $target]
    }
} elseif {$utilization > $target || $utilization < $target - 15} {
    fail [format "placed utilization %.1f%% leaves no room for the tree and repair, or too much" $utilization]
}

# keep-outs: every cell inside the core, none in the margins or on a macro
# Global placement is not legal yet, so there only cell centres are held.
set legal [expr {$::env(CHECK_STAGE) ne "gpl"}]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {$legal} {
        set outside [expr {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]}]
    } else {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set outside [expr {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]}]
    }
    if {$outside} {
        fail "[$inst getName] lies outside the core"
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set ibox [$inst getBBox]
        if {[$ibox xMin] < [$box xMax] && [$box xMin] < [$ibox xMax] &&
            [$ibox yMin] < [$box yMax] && [$box yMin] < [$ibox yMax] && ![$blockage isSoft]} {
            fail "[$inst getName] lies in a placement blockage"
        }
    }
}

# macro orientation
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] ne $::env(MACRO_ORIENTATION)} {
        fail "macro [$inst getName] is [$inst getOrient], not $::env(MACRO_ORIENTATION)"
    }
}

# pin sides and layers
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
    set variable [string toupper $edge]_PINS
    if {[info exists ::env($variable)]} {
        foreach pattern $::env($variable) {
            lappend sides $pattern $edge
        }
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
                fail "port $name is on the $edge edge, not the ${wanted} edge"
            }
            if {[[$box getTechLayer] getName] ni $::env(PIN_LAYERS)} {
                fail "port $name is on [[$box getTechLayer] getName]"
            }
        }
    }
}
set clock [$block findBTerm $::env(CLOCK_PORT)]
set clock_box [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
set offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
puts [format "%s pin %.2f um from the middle of its edge" $::env(CLOCK_PORT) $offset]
if {abs($offset) > 1.0} {
    fail "$::env(CLOCK_PORT) is not in the middle of its edge"
}

# routing layers: settings, supply pins and any wire already drawn
set top_layer [$tech findLayer $::env(TOP_LAYER)]
set top_level [$top_layer getRoutingLevel]
foreach range [list $::env(SIGNAL_LAYERS) $::env(CLOCK_LAYERS)] {
    set highest [$tech findLayer [lindex [split $range -] 1]]
    if {[$highest getRoutingLevel] > $top_level} {
        fail "routing layers $range reach above $::env(TOP_LAYER)"
    }
}
# Each path, junction and via of a wire gives the layer that the wire goes on
# with, so these steps name every layer that it uses.
set decoder [odb::new_dbWireDecoder]
set layer_steps [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
    $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                    fail "supply net [$net getName] has a wire on [$layer getName]"
                    break
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set layers {}
    $decoder begin $wire
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$step in $layer_steps} {
            dict set layers [[$decoder getLayer] getName] 1
        }
    }
    foreach layer [dict keys $layers] {
        if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
            fail "net [$net getName] is routed on $layer"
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

# scan: every flop a scan flop with SE on scan_en, chains whole if stitched
# Repair may have buffered any of these nets, so each is traced back through
# buffers to the net that feeds them.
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

# the next flop of a chain: the one whose SI is fed, through buffers, by net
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
set loose 0
set stitched 0
foreach flop $flops {
    set se [source_net [[$flop findITerm SE] getNet]]
    if {$se ne $scan_en} {
        fail "[$flop getName] has SE on [expr {$se eq "NULL" ? "nothing" : [$se getName]}]"
    }
    set si [source_net [[$flop findITerm SI] getNet]]
    set qn [[$flop findITerm QN] getNet]
    if {$si ne "NULL" && $si eq $qn} {
        incr loose
    } else {
        incr stitched
    }
}
puts "[llength $flops] scan flops, $stitched stitched, $loose not yet in a chain"
if {$stitched} {
    set seen 0
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while {1} {
            set next [next_in_chain $net]
            if {$next eq ""} break
            incr length
            set last $next
            set net [[$next findITerm QN] getNet]
            if {$length > [llength $flops]} {
                fail "chain $chain loops"
                break
            }
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        if {[source_net [$out getNet]] ne $net} {
            fail "chain $chain does not end on scan_out\[$chain\]"
        }
        foreach pattern $::env(SCAN_NOT_LAST) {
            if {$last ne "" && [string match $pattern [$last getName]]} {
                fail "chain $chain ends on [$last getName], a synchronizer's first stage"
            }
        }
        puts "chain $chain: $length flops"
        incr seen $length
    }
    if {$seen != [llength $flops]} {
        fail "chains hold $seen of [llength $flops] scan flops"
    }
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: pass"
