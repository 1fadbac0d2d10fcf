# tap accumulators of the top
# Accumulator (i, j, t) is one bit-ordered column of 20 flops, bit 0 at the
# south end. The 16 accumulators of lag t stand side by side in a tier
# across the logic between the SRAM columns, ordered by output rail i and
# then input rail j, and the tiers of the lags stack upward in the northern
# half of the spine, towards the broadcast register and the north band.
set query [concat {*tap_acc* master_taps*} $::env(WEST_REGISTERS) $::env(EAST_REGISTERS) $::env(NORTH_REGISTERS) \
    {collected_x* collected_y* *u_delay_line.write_data* repeater_x* repeater_y* repeater_valid*}]
set patterns {
    accumulator {^u_adaptation\.u_tap_unit\.g_out\[(\d+)\]\.g_in\[(\d+)\]\.g_lag\[(\d+)\]\.(tap_acc)\[(\d+)\]}
    input       {^capture_(xi|xq|yi|yq)\[(\d+)\]}
    output      {^out_(xi|xq|yi|yq)\[(\d+)\]}
    link        {^(?:u_coefficient_link\.)?(link_out_data|received_data)\[(\d+)\]}
    collector   {^collector\[(\d+)\]\.(xi|xq|yi|yq)\[(\d+)\]}
    write       {^write_line\[(\d+)\]\.(lo|hi)\[(\d+)\]}
    repeater    {^repeater\[(\d+)\]\.(\w+)\[(\d+)\]}
}
set levels(accumulator) {
    {0.00 tap_acc}
}

# edge registers
# The input and output registers of each rail stand in one column beside
# that rail's pins, a quarter of the edge column each, and the link data
# registers in two columns in the north band, each below its own pins. They
# hold the floorplan's columns, so they are placed like the accumulators but
# are not part of the register-site figure.
set levels(input) {
    {0.00 xi} {0.25 xq} {0.50 yi} {0.75 yq}
}
set levels(output) $levels(input)
set levels(link) {
    {0.00 link_out_data received_data}
}
set unreported {input output link collector write repeater}

# output collectors and delay-line write registers
# The collector of each half of the row stands in the south band beside the
# spine, under the tile next to it, so that a tile's output crosses at most
# its own half to it and the collector's word crosses the other half to the
# output column in the next cycle. top_route_5's placer put the west half's
# collector in the east band, about 800 um from tile 0, and the path from
# tile 0 missed setup by 61.9 ps. Each of its rails is one column of the 32
# bits of its half, bit 0 at the south end.
#
# The east half's collector stands under the middle of its half, below the
# channel between T5 and T6, since its word goes on east to the output
# column, not across the other half. Beside the spine (top_route_6), its
# words to the output column, about 500 um, missed setup by 29.9 ps and,
# through the output registers' reset gate that the placer left by the
# collector, by 59.9 ps, while the paths from its four tiles into it had
# +230.6 ps. In the middle, no tile of the half is more than about 180 um
# from it, and its words are about 180 um shorter.
#
# A delay line's write register takes the word that the window multiplexer
# forms beside the capture register, and the SRAM in the spine reads it one
# edge later. It stands in the band nearest to its rail's capture column
# (rails xi and xq in the south band, yi and yq in the north band), beside
# the west column, in two columns of 26 bits. top_route_5's placer put it
# at the spine's south end, and the capture words and the position select
# crossed the die to it in one cycle, through the north band (setup -64.9
# and -59.7 ps).
set levels(collector) {
    {0.00 xi xq yi yq}
}
set levels(write) {
    {0.00 lo hi}
}
set collector_bits 32
set write_column_bits 26

# sample repeaters
# The repeater of each half of the row takes the capture words at the west
# column and holds the samples that its four tiles read. It stands in the
# south band under the middle of its half, beside the collectors' rows,
# so that a tile's sample input is at most two tiles from it: each rail is
# two columns of 32 bits (lo and hi), and the valid flop stands beside
# them. The placer had put both halves' repeaters beside the input column
# in top_route_8, and the east half's words crossed the whole row, about
# 880 um, to T7 in one cycle and missed setup by 20.2 ps (37.9 ps in flat
# timing), where the capture word's own path to the repeater ends at a
# register with no tile input budget behind it. The east half's repeater
# stands just west of that half's collector, which holds the middle.
set levels(repeater) {
    {0.00 xi_* xq_* yi_* yq_* valid}
}
set repeater_column_bits 32
set repeater_bits [expr {[llength [get_cells repeater_xi*]] / 2}]

# Synthesis names the upper ten bits of each accumulator after the taps
# that they drive (master_taps, tap n in bits 10n to 10n+9), so those are
# mapped back onto their accumulator before matching.
set tap_count [expr {[llength [get_cells master_taps*]] / 10}]
set lag_count [expr {$tap_count / 16}]
proc register_name {name} {
    global lag_count collector_bits write_column_bits repeater_bits repeater_column_bits
    if {[regexp {^repeater_(xi|xq|yi|yq)\[(\d+)\]} $name -> rail bit]} {
        set h [expr {$bit / $repeater_bits}]
        set within [expr {$bit % $repeater_bits}]
        set column [expr {$within < $repeater_column_bits ? "lo" : "hi"}]
        return "repeater\[$h\].${rail}_$column\[[expr {$within % $repeater_column_bits}]\]"
    }
    if {[regexp {^repeater_valid\[(\d+)\]} $name -> h]} {
        return "repeater\[$h\].valid\[0\]"
    }
    if {[regexp {^collected_(xi|xq|yi|yq)\[(\d+)\]} $name -> rail bit]} {
        return "collector\[[expr {$bit / $collector_bits}]\].$rail\[[expr {$bit % $collector_bits}]\]"
    }
    if {[regexp {^u_adaptation\.u_delay_lines\.g_line\[(\d+)\]\.u_delay_line\.write_data\[(\d+)\]} $name -> line bit]} {
        set column [expr {$bit < $write_column_bits ? "lo" : "hi"}]
        return "write_line\[$line\].$column\[[expr {$bit % $write_column_bits}]\]"
    }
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

set tile_boxes [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_CELL)} continue
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}]]
set half [expr {[llength $tile_boxes] / 2}]
set spine_x0 [expr {[lindex $tile_boxes [expr {$half - 1}] 2] + $::env(CHANNEL_WIDTH)}]
set spine_x1 [expr {[lindex $tile_boxes $half 0] - $::env(CHANNEL_WIDTH)}]
set tile_top [lindex $tile_boxes 0 3]
set tile_bottom [lindex $tile_boxes 0 1]
set tile_east_of_west_half [lindex $tile_boxes [expr {$half - 1}] 2]
set tile_west_of_east_half [lindex $tile_boxes $half 0]
set east_half_middle [expr {([lindex $tile_boxes $half 0] + [lindex $tile_boxes end 2]) / 2}]
set west_half_middle [expr {([lindex $tile_boxes 0 0] + [lindex $tile_boxes [expr {$half - 1}] 2]) / 2}]
set core_x1 [expr {$core_x + $core_width}]
set core_y1 [expr {$core_y + $core_height}]
set column $::env(EDGE_COLUMN_WIDTH)
set strip $::env(PORT_BUFFER_STRIP)

proc slice_box {kind indices} {
    global accumulator_x0 accumulator_x1 accumulator_y0 tier_height core_x core_y core_width core_height
    global core_x1 core_y1 column strip spine_x0 spine_x1 tile_top tile_bottom
    global tile_east_of_west_half tile_west_of_east_half collector_bits write_column_bits east_half_middle
    global west_half_middle repeater_column_bits
    switch $kind {
        accumulator {
            lassign $indices out in lag
            set step [expr {($accumulator_x1 - $accumulator_x0) / 16.0}]
            set box [list [expr {$accumulator_x0 + (4 * $out + $in) * $step}] \
                [expr {$accumulator_y0 + $lag * $tier_height}]]
            lappend box [expr {[lindex $box 0] + $step}] [expr {[lindex $box 1] + $tier_height}]
        }
        input {
            set box [list [expr {$core_x + $strip}] $core_y [expr {$core_x + $column}] $core_y1]
        }
        output {
            set box [list [expr {$core_x1 - $column}] $core_y [expr {$core_x1 - $strip}] $core_y1]
        }
        link {
            set box [list $spine_x0 $tile_top $spine_x1 $core_y1]
        }
        collector {
            set width 32.0
            set y0 [expr {$tile_bottom - 2.0 - $collector_bits * $::env(ROW_HEIGHT)}]
            if {[lindex $indices 0] == 0} {
                set box [list [expr {$tile_east_of_west_half - $width}] $y0 $tile_east_of_west_half $tile_bottom]
            } else {
                set box [list [expr {$east_half_middle - $width / 2}] $y0 \
                    [expr {$east_half_middle + $width / 2}] $tile_bottom]
            }
        }
        repeater {
            # nine columns (four rails of two, and valid), ending 1 um lower
            # than the collectors' columns, clear of the tile-input buffers
            # that the global route stage puts 1 um below each tile
            set width 40.0
            set y1 [expr {$tile_bottom - 3.0}]
            set y0 [expr {$y1 - $repeater_column_bits * $::env(ROW_HEIGHT)}]
            if {[lindex $indices 0] == 0} {
                set x0 [expr {$west_half_middle - $width / 2}]
            } else {
                set x0 [expr {$east_half_middle - 16.0 - 2.0 - $width}]
            }
            set box [list $x0 $y0 [expr {$x0 + $width}] $y1]
        }
        write {
            set line [lindex $indices 0]
            set x0 [expr {$core_x + $column + 6.0 + ($line % 2) * 24.0}]
            set y0 [expr {$line < 2 ? $core_y + 1.0 : $tile_top + 1.0}]
            set box [list $x0 $y0 [expr {$x0 + 24.0}] [expr {$y0 + $write_column_bits * $::env(ROW_HEIGHT)}]]
        }
    }
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 - $core_x) / $core_width}] [expr {($x1 - $core_x) / $core_width}] \
        [expr {($y0 - $core_y) / $core_height}] [expr {($y1 - $core_y) / $core_height}]]
}
