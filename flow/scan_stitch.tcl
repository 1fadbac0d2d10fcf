source flow/common.tcl
read_db $::env(BUILD)/gpl.odb

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through bands of rows, alternating the direction in x
proc serpentine {flops band upward} {
    set banded [lmap flop $flops {
        lassign [centre $flop] x y
        list [expr {$y / $band}] $x $flop
    }]
    set order {}
    set bands [lsort -integer -unique [lmap item $banded {lindex $item 0}]]
    if {!$upward} {
        set bands [lreverse $bands]
    }
    set east 1
    foreach index $bands {
        set members [lsearch -all -inline -index 0 $banded $index]
        set members [lsort -real -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $members]
        lappend order {*}[lmap item $members {lindex $item 2}]
        set east [expr {!$east}]
    }
    return $order
}

# the clock port that a flop's clock comes from, through gates and buffers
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

# chains by location
# The scan flops are split into equal chains from west to east. Each chain
# climbs through the western half of its share and comes back down through
# the eastern half, so it starts and ends near its pins on the south edge.
# Chains never mix clock domains: a level with several names each domain's
# clock, chain count and first scan port (clock:chains:port).
if {[info exists ::env(SCAN_DOMAINS)]} {
    set domains $::env(SCAN_DOMAINS)
} else {
    set domains [list "*:$chains:0"]
}
set all_flops [lmap inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set inst
}]
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set listing [open $::env(BUILD)/scan_chains.tsv w]
foreach domain $domains {
    lassign [split $domain :] clock domain_chains first_port
    set flops [lmap inst $all_flops {
        if {$clock ne "*" && [clock_port $inst] ne $clock} continue
        list [lindex [centre $inst] 0] $inst
    }]
    set flops [lmap item [lsort -real -index 0 $flops] {lindex $item 1}]
    set per_chain [expr {([llength $flops] + $domain_chains - 1) / $domain_chains}]
    for {set index 0} {$index < $domain_chains} {incr index} {
        set chain [expr {$first_port + $index}]
        set share [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
        set half [expr {[llength $share] / 2}]
        set order [concat \
            [serpentine [lrange $share 0 [expr {$half - 1}]] $band 1] \
            [serpentine [lrange $share $half end] $band 0]]

        # a chain must not end on the first stage of a synchronizer
        set last [lindex $order end]
        foreach pattern $::env(SCAN_NOT_LAST) {
            if {[string match $pattern [$last getName]]} {
                set order [lreplace $order end-1 end $last [lindex $order end-1]]
                break
            }
        }

        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set position 0
        foreach flop $order {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$flop findITerm QN] getNet]
            puts $listing "$chain\t$position\t[$flop getName]"
            incr position
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        set tie [$out getNet]
        $out disconnect
        $out connect $net
        puts "chain $chain: [llength $order] flops"
    }
}
close $listing

# the tie cells that held the scan outputs low, once nothing else uses them
set ties [lmap inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set inst
}]
foreach tie $ties {
    set output [lindex [lmap iterm [$tie getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set iterm
    }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        puts "removing [$tie getName], which drives nothing now"
        odb::dbInst_destroy $tie
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

write_db $::env(BUILD)/chains.odb
