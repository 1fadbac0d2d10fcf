# tap accumulators of the top
# Accumulator (i, j, t) is one bit-ordered column of 20 flops, bit 0 at the
# south end. The 16 accumulators of lag t stand side by side in a tier
# across the logic between the SRAM columns, ordered by output rail i and
# then input rail j, and the tiers of the lags stack upward in the northern
# half of the spine, towards the broadcast register and the north band.
set query {*tap_acc* master_taps*}
set patterns {
    accumulator {^u_adaptation\.u_tap_unit\.g_out\[(\d+)\]\.g_in\[(\d+)\]\.g_lag\[(\d+)\]\.(tap_acc)\[(\d+)\]}
}
set levels(accumulator) {
    {0.00 tap_acc}
}

# Synthesis names the upper ten bits of each accumulator after the taps
# that they drive (master_taps, tap n in bits 10n to 10n+9), so those are
# mapped back onto their accumulator before matching.
set tap_count [expr {[llength [get_cells master_taps*]] / 10}]
set lag_count [expr {$tap_count / 16}]
proc register_name {name} {
    global lag_count
    if {![regexp {^master_taps\[(\d+)\]} $name -> index]} {
        return $name
    }
    set tap [expr {$index / 10}]
    set lag [expr {$tap % $lag_count}]
    set pair [expr {$tap / $lag_count}]
    set bit [expr {10 + $index % 10}]
    return "u_adaptation.u_tap_unit.g_out\[[expr {$pair / 4}]\].g_in\[[expr {$pair % 4}]\].g_lag\[$lag\].tap_acc\[$bit\]"
}

# logic between the SRAM columns
set sram_east {}
set sram_west {}
foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend sram_east [expr {[$box xMax] / double($dbu)}]
    lappend sram_west [expr {[$box xMin] / double($dbu)}]
}
set accumulator_x0 [expr {[tcl::mathfunc::min {*}$sram_east] + $::env(SRAM_HALO) + 3.0}]
set accumulator_x1 [expr {[tcl::mathfunc::max {*}$sram_west] - $::env(SRAM_HALO) - 3.0}]
set tier_height [expr {28 * $::env(ROW_HEIGHT)}]
set accumulator_y0 [expr {$core_y + 0.60 * $core_height}]

proc slice_box {kind indices} {
    global accumulator_x0 accumulator_x1 accumulator_y0 tier_height core_x core_y core_width core_height
    lassign $indices out in lag
    set step [expr {($accumulator_x1 - $accumulator_x0) / 16.0}]
    set x0 [expr {$accumulator_x0 + (4 * $out + $in) * $step}]
    set y0 [expr {$accumulator_y0 + $lag * $tier_height}]
    return [list [expr {($x0 - $core_x) / $core_width}] [expr {($x0 + $step - $core_x) / $core_width}] \
        [expr {($y0 - $core_y) / $core_height}] [expr {($y0 + $tier_height - $core_y) / $core_height}]]
}

# fences
# Input and output registers stand in the edge columns beside their pins,
# and the link registers in the north band above the spine, so the port
# paths stay short. The legalizer keeps every other cell out of a fence, so
# each leaves a strip along its edge of the die for the port buffers.
proc fence {name box patterns} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "fence $name: $count registers"
}

set tile_boxes [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_CELL)} continue
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}]]
set half [expr {[llength $tile_boxes] / 2}]
set spine_x0 [expr {[lindex $tile_boxes [expr {$half - 1}] 2] + $::env(CHANNEL_WIDTH)}]
set spine_x1 [expr {[lindex $tile_boxes $half 0] - $::env(CHANNEL_WIDTH)}]
set tile_top [lindex $tile_boxes 0 3]
set core_x1 [expr {$core_x + $core_width}]
set core_y1 [expr {$core_y + $core_height}]
set column $::env(EDGE_COLUMN_WIDTH)
set strip $::env(PORT_BUFFER_STRIP)
fence west_column [list [expr {$core_x + $strip}] $core_y [expr {$core_x + $column}] $core_y1] $::env(WEST_REGISTERS)
fence east_column [list [expr {$core_x1 - $column}] $core_y [expr {$core_x1 - $strip}] $core_y1] $::env(EAST_REGISTERS)
fence north_link [list $spine_x0 $tile_top $spine_x1 [expr {$core_y1 - $strip}]] $::env(NORTH_REGISTERS)
