source flow/common.tcl
read_db $::env(BUILD)/pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# slices
# Every pipeline register belongs to one datapath slice: a Farrow unit (rail
# j, lag t), a FIR product (output rail i, input rail j, lag t) or the adder
# tree of output rail i. A slice owns a box of the core, given in fractions
# of the core's width and height. Its registers stand in bit-ordered
# columns, bit 0 at the south end, in levels that follow the slice's stages.
#
# Quarter q of the width belongs to rail q, as on the pins. In the south
# band, the Farrow units of rail j sit under that rail's sample pins, lag 1
# (window samples 0 to 3) to the west of lag 0 (samples 1 to 4). The FIR
# products of output rail i fill the middle of quarter i, one row of slices
# for each input rail j, so the taps come down from the coefficient register
# along the north edge and each rail's u runs across the die once. The adder
# tree of output rail i sits at the foot of its products, from where the sum
# returns south to the output register at the pins.
set farrow_band {0.04 0.34}
set sum_band {0.35 0.39}
set product_band {0.40 0.92}

set levels(farrow) {
    {0.00 pipe_sample_b pipe_term_*}
    {0.40 pipe_product_?*}
    {0.72 pipe_product}
    {0.88 pipe_u}
}
set levels(product) {
    {0.00 pipe_fir_partial_*}
    {0.55 pipe_fir_product}
}
set levels(sum) {
    {0.00 pipe_sum}
}

proc slice_box {kind indices} {
    global farrow_band sum_band product_band
    switch $kind {
        farrow {
            lassign $indices rail lag
            set x0 [expr {($rail + ($lag == 0 ? 0.5 : 0.0)) / 4.0}]
            return [list $x0 [expr {$x0 + 0.125}] {*}$farrow_band]
        }
        product {
            lassign $indices out in lag
            set x0 [expr {($out + ($lag == 0 ? 0.5 : 0.0)) / 4.0}]
            lassign $product_band y0 y1
            set step [expr {($y1 - $y0) / 4.0}]
            return [list $x0 [expr {$x0 + 0.125}] [expr {$y0 + $in * $step}] [expr {$y0 + ($in + 1) * $step}]]
        }
        sum {
            set x0 [expr {[lindex $indices 0] / 4.0}]
            return [list $x0 [expr {$x0 + 0.25}] {*}$sum_band]
        }
    }
}

# pipeline registers by query
set patterns {
    farrow  {^g_rail\[(\d+)\]\.g_lag\[(\d+)\]\.u_farrow\.(pipe_\w+)\[(\d+)\]}
    product {^g_out\[(\d+)\]\.g_in\[(\d+)\]\.g_lag\[(\d+)\]\.u_product\.(pipe_\w+)\[(\d+)\]}
    sum     {^g_sum\[(\d+)\]\.u_sum\.(pipe_\w+)\[(\d+)\]}
}
set query *pipe_*
set unreported {}
proc register_name {name} {
    return $name
}

# A level with registers of its own replaces the bands, levels, slices,
# patterns and query above, and may map netlist names onto the patterns.
# Slices of the kinds it lists as unreported are placed but left out of the
# register-site report.
if {[info exists ::env(REGISTER_SETTINGS)]} {
    source $::env(REGISTER_SETTINGS)
}

set registers [get_cells -hierarchical $query]
set columns [dict create]
foreach cell $registers {
    set name [[sta::sta_to_db_inst $cell] getName]
    set found 0
    foreach {kind pattern} $patterns {
        set groups [lrange [regexp -inline $pattern [register_name [get_full_name $cell]]] 1 end]
        if {![llength $groups]} continue
        set bit [lindex $groups end]
        set register [lindex $groups end-1]
        set indices [lrange $groups 0 end-2]
        dict set columns [list $kind $indices $register] $bit $name
        set found 1
        break
    }
    if {!$found} {
        error "pipeline register $name belongs to no slice"
    }
}
puts "[llength $registers] pipeline registers in [dict size $columns] columns"
proc level_of {kind register} {
    global levels
    foreach level $levels($kind) {
        foreach pattern [lrange $level 1 end] {
            if {[string match $pattern $register]} {
                return [lindex $level 0]
            }
        }
    }
    error "register $register of a $kind slice has no level"
}

# legal sites
# Each row keeps the ranges already taken (taps, end caps and placed
# registers), in database units. Macros cut a row into segments at one
# height. A register goes to the free range nearest its column.
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows $y [list $x [$row getSiteCount] [[$row getSite] getWidth] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    foreach y $row_ys {
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

proc free_site {y from to} {
    global taken
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach range [dict get $taken $y] {
        lassign $range taken_from taken_to
        if {$from < $taken_to && $taken_from < $to} {
            return 0
        }
    }
    return 1
}

proc place_register {name x y} {
    global block rows row_ys taken dbu
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set row_y [lindex $row_ys 0]
    foreach candidate $row_ys {
        if {abs($candidate - $y) < abs($row_y - $y)} {
            set row_y $candidate
        }
    }
    set best {}
    foreach segment [dict get $rows $row_y] {
        lassign $segment x0 count width orient
        set sites [expr {([$master getWidth] + $width - 1) / $width}]
        set wanted [expr {int(round(($x - $x0) / double($width)))}]
        set found 0
        for {set step 0} {$step < $count && !$found} {incr step} {
            foreach first [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
                if {$first < 0 || $first + $sites > $count} continue
                set from [expr {$x0 + $first * $width}]
                if {[free_site $row_y $from [expr {$from + $sites * $width}]]} {
                    if {![llength $best] || abs($from - $x) < abs([lindex $best 0] - $x)} {
                        set best [list $from [expr {$from + $sites * $width}] $orient]
                    }
                    set found 1
                    break
                }
            }
        }
    }
    if {![llength $best]} {
        error "no free site for $name in the row at [expr {$row_y / double($dbu)}] um"
    }
    lassign $best from to orient
    dict lappend taken $row_y [list $from $to]
    $inst setOrient $orient
    $inst setLocation $from $row_y
    $inst setPlacementStatus FIRM
    return [list [expr {$from / double($dbu)}] [expr {$row_y / double($dbu)}]]
}

# columns, level by level, spread across each slice
set sites_file [open $::env(BUILD)/register_sites.tsv w]
set slices [lsort -unique [lmap key [dict keys $columns] {lrange $key 0 1}]]
foreach slice $slices {
    lassign $slice kind indices
    lassign [slice_box $kind $indices] fx0 fx1 fy0 fy1
    set x0 [expr {$core_x + $fx0 * $core_width}]
    set x1 [expr {$core_x + $fx1 * $core_width}]
    set y0 [expr {$core_y + $fy0 * $core_height}]
    set y1 [expr {$core_y + $fy1 * $core_height}]
    foreach level $levels($kind) {
        set height [lindex $level 0]
        set present [lsort [lmap key [dict keys $columns [list $kind $indices *]] {
            set register [lindex $key 2]
            if {[level_of $kind $register] != $height} continue
            set register
        }]]
        set step [expr {($x1 - $x0) / max(1, [llength $present])}]
        set index 0
        foreach register $present {
            set bits [dict get $columns [list $kind $indices $register]]
            set x [expr {$x0 + ($index + 0.5) * $step - 0.7}]
            foreach bit [lsort -integer [dict keys $bits]] {
                set y [expr {$y0 + $height * ($y1 - $y0) + $bit * $::env(ROW_HEIGHT)}]
                set name [dict get $bits $bit]
                lassign [place_register $name [expr {$x * $dbu}] [expr {$y * $dbu}]] site_x site_y
                if {$kind ni $unreported} {
                    puts $sites_file [format "%s\t%.3f\t%.3f" $name $site_x $site_y]
                }
            }
            incr index
        }
    }
}
close $sites_file

write_db $::env(BUILD)/registers.odb
