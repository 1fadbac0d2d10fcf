# Routing ECO: removal of a signal net's wire pieces that a router violation
# names, where they lead nowhere.
#
# Sourced by flow/eco.tcl. The detailed route stage writes the router's last
# violations to reports/route_drc.rpt. For each violation that names a
# signal net, the net's wire is read path by path (a path runs from its
# start, or a junction, to the next path); every path with a segment or a
# via on the violation's layer that touches the violation's box is dropped,
# and the wire is written again from the paths that are left. The repair is
# not made, and the violation is left and listed, when a path to remove
# carries a pin, touches the box of any pin of the net (a router does not
# always name the pin that a path lands on: in top_route_3 the first version
# of this ECO, without that test, cut repeater_yq[30] from a tile pin, which
# the sign-off LVS found as an open), or has a kept path branching from it.
# A violation that names no signal net is left and listed.

# the router's violations: a list of {type layer box nets}
proc read_route_violations {file} {
    set fh [open $file]
    set text [read $fh]
    close $fh
    set violations {}
    set current {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set current [list $type]
        } elseif {[regexp {^\s+srcs:(.*)$} $line -> srcs]} {
            set nets {}
            foreach src [regexp -all -inline {\S+} $srcs] {
                if {[regexp {^net:(.+)$} $src -> name]} {
                    lappend nets $name
                }
            }
            lappend current $nets
        } elseif {[regexp {^\s+bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)\s+on Layer\s+(\S+)$} \
                       $line -> x1 y1 x2 y2 layer]} {
            if {[llength $current] != 2} {
                error "route report: a box without its violation and sources: $line"
            }
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                         [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
            lappend violations [list [lindex $current 0] $layer $box [lindex $current 1]]
            set current {}
        } else {
            error "unparsed line in the router's report: $line"
        }
    }
    if {$current ne {}} {
        error "route report ends inside a violation"
    }
    return $violations
}

# the wire of a net as a list of paths; each path is a list of ops
# {kind layer args id}, where id is the decoder's junction id of a point or
# via (or -1)
proc decode_paths {wire} {
    # The decoder gives no rectangle's offsets in Tcl, so they are read from
    # the wire's raw data: each RECT opcode (14 in the low five bits) holds
    # the first offset and three OPERAND opcodes (11) the others.
    set rects {}
    set n [$wire length]
    for {set i 0} {$i < $n} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) == 14} {
            set rect {}
            for {set k 0} {$k < 4} {incr k} {
                if {$k > 0 && ([$wire getOpcode [expr {$i + $k}]] & 0x1f) != 11} {
                    error "a wire rectangle without its operands"
                }
                lappend rect [$wire getData [expr {$i + $k}]]
            }
            lappend rects $rect
        }
    }
    set dec [odb::dbWireDecoder]
    $dec begin $wire
    set paths {}
    set path {}
    set rect_index 0
    while {1} {
        set op [$dec next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        set layer [$dec getLayer]
        set lname [expr {$layer eq "NULL" ? "" : [$layer getName]}]
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                if {$path ne {}} { lappend paths $path }
                set path [list [list PATH $lname [list [$dec getWireType]] -1]]
            } \
            $odb::dbWireDecoder_JUNCTION {
                if {$path ne {}} { lappend paths $path }
                set path [list [list JUNCTION $lname [list [$dec getJunctionValue] [$dec getWireType] {*}[$dec getPoint]] -1]]
            } \
            $odb::dbWireDecoder_SHORT {
                if {$path ne {}} { lappend paths $path }
                set path [list [list SHORT $lname [list [$dec getJunctionValue] [$dec getWireType] {*}[$dec getPoint]] -1]]
            } \
            $odb::dbWireDecoder_POINT {
                lappend path [list POINT $lname [$dec getPoint] [$dec getJunctionId]]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lappend path [list POINT_EXT $lname [$dec getPoint_ext] [$dec getJunctionId]]
            } \
            $odb::dbWireDecoder_RECT {
                if {$rect_index >= [llength $rects]} { error "more wire rectangles than RECT opcodes" }
                lappend path [list RECT $lname [lindex $rects $rect_index] -1]
                incr rect_index
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend path [list TECH_VIA $lname [list [$dec getTechVia]] [$dec getJunctionId]]
            } \
            $odb::dbWireDecoder_VIA {
                lappend path [list VIA $lname [list [$dec getVia]] [$dec getJunctionId]]
            } \
            $odb::dbWireDecoder_ITERM {
                lappend path [list ITERM $lname [list [$dec getITerm]] -1]
            } \
            $odb::dbWireDecoder_BTERM {
                lappend path [list BTERM $lname [list [$dec getBTerm]] -1]
            } \
            $odb::dbWireDecoder_RULE {
                lappend path [list RULE $lname [list [$dec getRule]] -1]
            } \
            default {
                error "wire op $op is not handled by the routing ECO"
            }
    }
    if {$path ne {}} { lappend paths $path }
    if {$rect_index != [llength $rects]} { error "fewer wire rectangles than RECT opcodes" }
    return $paths
}

# does a path put metal of the layer (any layer if the layer is "") into the
# box? A segment is taken at its layer's width, a via at its own boxes.
proc path_touches {path layer box} {
    lassign $box bx1 by1 bx2 by2
    set tech [ord::get_db_tech]
    set last {}
    set cur ""
    foreach op $path {
        lassign $op kind lname args id
        switch -- $kind {
            PATH { set cur $lname; set last {} }
            JUNCTION - SHORT { set cur $lname; set last [lrange $args 2 3] }
            POINT - POINT_EXT {
                set pt [lrange $args 0 1]
                if {$last ne {} && ($layer eq "" || $cur eq $layer)} {
                    set half [expr {[[$tech findLayer $cur] getWidth] / 2}]
                    lassign $last x1 y1
                    lassign $pt x2 y2
                    set sx1 [expr {min($x1, $x2) - $half}]
                    set sx2 [expr {max($x1, $x2) + $half}]
                    set sy1 [expr {min($y1, $y2) - $half}]
                    set sy2 [expr {max($y1, $y2) + $half}]
                    if {$sx1 <= $bx2 && $sx2 >= $bx1 && $sy1 <= $by2 && $sy2 >= $by1} { return 1 }
                }
                set last $pt
            }
            RECT {
                if {$layer eq "" || $cur eq $layer} {
                    lassign $last x y
                    lassign $args dx1 dy1 dx2 dy2
                    set sx1 [expr {$x + min($dx1, $dx2)}]
                    set sx2 [expr {$x + max($dx1, $dx2)}]
                    set sy1 [expr {$y + min($dy1, $dy2)}]
                    set sy2 [expr {$y + max($dy1, $dy2)}]
                    if {$sx1 <= $bx2 && $sx2 >= $bx1 && $sy1 <= $by2 && $sy2 >= $by1} { return 1 }
                }
            }
            TECH_VIA - VIA {
                set via [lindex $args 0]
                lassign $last x y
                foreach vbox [$via getBoxes] {
                    set vl [$vbox getTechLayer]
                    if {$vl eq "NULL" || ($layer ne "" && [$vl getName] ne $layer)} continue
                    set sx1 [expr {$x + [$vbox xMin]}]
                    set sx2 [expr {$x + [$vbox xMax]}]
                    set sy1 [expr {$y + [$vbox yMin]}]
                    set sy2 [expr {$y + [$vbox yMax]}]
                    if {$sx1 <= $bx2 && $sx2 >= $bx1 && $sy1 <= $by2 && $sy2 >= $by1} { return 1 }
                }
                # the path goes on on the via's other layer
                foreach vbox [$via getBoxes] {
                    set vl [$vbox getTechLayer]
                    if {$vl ne "NULL" && [$vl getType] eq "ROUTING" && [$vl getName] ne $cur} {
                        set next [$vl getName]
                    }
                }
                set cur $next
            }
        }
    }
    return 0
}

# writes the wire again from the kept paths
proc encode_paths {net paths} {
    set enc [odb::dbWireEncoder]
    $enc begin [$net getWire]
    set tech [ord::get_db_tech]
    set ids {}
    foreach path $paths {
        # a non-default rule comes as the op after the path's start
        set rule {}
        foreach op $path {
            if {[lindex $op 0] eq "RULE"} {
                if {$op ne [lindex $path 1]} { error "a wire rule of [$net getName] inside a path" }
                set rule [lindex $op 2 0]
            }
        }
        foreach op $path {
            lassign $op kind lname args id
            switch -- $kind {
                PATH { $enc newPath [$tech findLayer $lname] [lindex $args 0] {*}$rule }
                JUNCTION {
                    lassign $args jct type
                    if {![dict exists $ids $jct]} { error "junction $jct of [$net getName] lost" }
                    $enc newPath [dict get $ids $jct] $type {*}$rule
                }
                SHORT {
                    lassign $args jct type
                    if {![dict exists $ids $jct]} { error "junction $jct of [$net getName] lost" }
                    $enc newPathShort [dict get $ids $jct] [$tech findLayer $lname] $type {*}$rule
                }
                POINT { dict set ids $id [$enc addPoint {*}[lrange $args 0 1]] }
                POINT_EXT { dict set ids $id [$enc addPoint {*}[lrange $args 0 2]] }
                RECT { $enc addRect {*}$args }
                TECH_VIA { dict set ids $id [$enc addTechVia [lindex $args 0]] }
                VIA { dict set ids $id [$enc addVia [lindex $args 0]] }
                ITERM { $enc addITerm [lindex $args 0] }
                BTERM { $enc addBTerm [lindex $args 0] }
                RULE {}
            }
        }
    }
    $enc end
}

# removes the paths that the violations name; returns the number of
# violations repaired
proc remove_violating_stubs {violations} {
    set block [ord::get_db_block]
    set repaired 0
    foreach violation $violations {
        lassign $violation type layer box names
        set signal {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "the router's report names net $name, which is not in the database" }
            if {[$net getSigType] ni {POWER GROUND}} { lappend signal $net }
        }
        if {$signal eq {}} {
            puts "routing ECO: $type on $layer at $box names no signal net; left"
            continue
        }
        foreach net $signal {
            set wire [$net getWire]
            if {$wire eq "NULL"} { error "[$net getName] has no wire" }
            set paths [decode_paths $wire]
            set kept {}
            set dropped {}
            foreach path $paths {
                if {[path_touches $path $layer $box]} {
                    lappend dropped $path
                } else {
                    lappend kept $path
                }
            }
            if {$dropped eq {}} {
                error "routing ECO: no path of [$net getName] touches the $type on $layer at $box"
            }
            # A router does not always name the pin that a path lands on, so
            # a dropped path must not touch the box of any pin of the net.
            set pins {}
            foreach iterm [$net getITerms] {
                set r [$iterm getBBox]
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                    [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
            }
            foreach bterm [$net getBTerms] {
                set r [$bterm getBBox]
                lappend pins [$bterm getName] [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
            }
            set reason ""
            set lost {}
            foreach path $dropped {
                foreach op $path {
                    lassign $op kind lname args id
                    if {$kind in {ITERM BTERM}} { set reason "a path to remove carries a pin" }
                    if {$id >= 0} { lappend lost $id }
                }
                foreach {pin pin_box} $pins {
                    if {[path_touches $path "" $pin_box]} { set reason "a path to remove touches pin $pin" }
                }
            }
            foreach path $kept {
                set op [lindex $path 0]
                if {[lindex $op 0] in {JUNCTION SHORT} && [lindex $op 2 0] in $lost} {
                    set reason "a path to keep branches from one to remove"
                }
            }
            if {$reason ne ""} {
                puts "routing ECO: $type on $layer at $box, [$net getName]: $reason; left"
                continue
            }
            encode_paths $net $kept
            puts "routing ECO: $type on $layer at $box: [llength $dropped] of [llength $paths] paths of [$net getName] removed"
            incr repaired
        }
    }
    return $repaired
}
