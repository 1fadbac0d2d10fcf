source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_libraries
read_verilog $::env(BUILD)/synth.v
link_design $::env(DESIGN)
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
source $::env(SET_RC_TCL)
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height $::env(ROW_HEIGHT)
set site_width $::env(SITE_WIDTH)

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# hardened tiles, west to east, and SRAMs by master
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_CELL)} continue
    $inst getName
}]]
set srams [lmap inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
    set inst
}]
set tile_master [$db findMaster $::env(TILE_CELL)]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
puts [format "%d tiles of %.3f x %.3f um, %d SRAMs" [llength $tiles] $tile_width $tile_height [llength $srams]]

# own cells of the scan netlist
# Every DFFHQN is counted as the SDFH that replaces it after the floorplan.
set cell_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive flavor]} {
        set master [$db findMaster SDFHx${drive}_$flavor]
        incr flops
    }
    incr cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
file mkdir $::env(BUILD)/reports
set report [open $::env(BUILD)/reports/top_cells.txt w]
puts $report "cells $cells"
puts $report "flops $flops"
puts $report [format "scan_area_um2 %.1f" $cell_area]
puts $report "macros [expr {[llength $tiles] + [llength $srams]}]"
close $report

# spine
# The spine holds the top's own logic at the target utilization beside the
# SRAMs and their halos, over the height of the tile row.
set halo $::env(SRAM_HALO)
set sram_area 0.0
foreach sram $srams {
    set master [$sram getMaster]
    set sram_area [expr {$sram_area + ([um [$master getWidth]] + 2 * $halo) * ([um [$master getHeight]] + 2 * $halo)}]
}
set logic_area [expr {$cell_area * $::env(AREA_GROWTH) / ($::env(SPINE_UTILIZATION) / 100.0)}]
set spine_width [expr {($logic_area + $sram_area) / $tile_height}]
puts [format "spine: %.0f um2 of logic at %s%%, %.0f um2 of SRAMs with halos, %.2f um wide" \
    $logic_area $::env(SPINE_UTILIZATION) $sram_area $spine_width]

# outline
# The die is 4:1 and takes whole rows. With 0.54 um margins every whole row
# count gives a whole site count at exactly 4:1. Height beyond the tiles and
# the two bands goes to the bands, width beyond the tiles, channels and edge
# columns to the spine.
set margin $::env(CORE_MARGIN)
set aspect $::env(OUTLINE_ASPECT)
set channel $::env(CHANNEL_WIDTH)
set column $::env(EDGE_COLUMN_WIDTH)
set positions [llength $tiles]
set width_needed [expr {2 * $margin + 2 * $column + $positions * ($tile_width + $channel) + $spine_width}]
set height_needed [expr {2 * $margin + $::env(NORTH_BAND) + $tile_height + $::env(SOUTH_BAND)}]
set rows [expr {int(ceil(($height_needed - 2 * $margin) / $row_height))}]
while {1} {
    set die_height [expr {2 * $margin + $rows * $row_height}]
    set die_width [expr {$die_height / $aspect}]
    set sites [expr {($die_width - 2 * $margin) / $site_width}]
    if {abs($sites - round($sites)) < 1e-6 && $die_width >= $width_needed - 1e-6} {
        break
    }
    incr rows
}
set sites [expr {round($sites)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS_TCL)
set core_x0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y0 $margin
set core_y1 [expr {$margin + $core_height}]

# tile row
# Tiles start on a 0.432 um grid, which is whole M5 tracks and whole sites,
# so their pins land on the top's tracks. They are laid out from both edge
# columns inward and the spine takes what is left between T3 and T4.
set tile_grid 0.432
proc snap {value grid direction} {
    set steps [expr {$value / $grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {$steps * $grid}]
}
set extra [expr {$core_height - $::env(NORTH_BAND) - $tile_height - $::env(SOUTH_BAND)}]
set south_band [expr {round(($::env(SOUTH_BAND) + $extra / 2) / $row_height) * $row_height}]
set tile_y [expr {$core_y0 + $south_band}]
set tile_top [expr {$tile_y + $tile_height}]
set half [expr {$positions / 2}]
set tile_x [dict create]
set x [snap [expr {$core_x0 + $column}] $tile_grid up]
for {set index 0} {$index < $half} {incr index} {
    dict set tile_x $index $x
    set x [snap [expr {$x + $tile_width + $channel}] $tile_grid up]
}
set x [snap [expr {$core_x1 - $column - $tile_width}] $tile_grid down]
for {set index [expr {$positions - 1}]} {$index >= $half} {incr index -1} {
    dict set tile_x $index $x
    set x [snap [expr {$x - $channel - $tile_width}] $tile_grid down]
}

# The tile's pins stand on whole M5 pitches from its origin, but the M5
# tracks begin at their offset, a quarter pitch in. On the 0.432 um grid
# alone the pins fell that far off the top's tracks, so the router reached
# each one through an M6 and M7 jog, and at the tiles whose pins lie under
# an M7 supply strap those jogs shorted against it (top_route_6: all 7 of
# its routing violations and its one LVS short). Every tile is shifted east
# by the remainder, read from the tile's first M5 pin and the top's tracks.
set pin_layer [[$db getTech] findLayer $::env(NORTH_SOUTH_PIN_LAYER)]
set track_grid [$block findTrackGrid $pin_layer]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set pin_x {}
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne [$pin_layer getName] || [llength $pin_x]} continue
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
if {![llength $pin_x]} {
    error "the tile has no signal pin on [$pin_layer getName]"
}
set tile_dbu [expr {round([dict get $tile_x 0] * $dbu)}]
set pin_shift [expr {(($track_origin - $tile_dbu - $pin_x) % $track_step + $track_step) % $track_step}]
foreach index [dict keys $tile_x] {
    dict set tile_x $index [expr {[dict get $tile_x $index] + [um $pin_shift]}]
}
puts [format "tiles shifted by %.3f um onto the %s tracks" [um $pin_shift] [$pin_layer getName]]
set spine_x0 [expr {[dict get $tile_x [expr {$half - 1}]] + $tile_width + $channel}]
set spine_x1 [expr {[dict get $tile_x $half] - $channel}]

# channels between neighbours, T0 to T3, the spine, T4 to T7
set spans {}
for {set index 0} {$index < $positions} {incr index} {
    if {$index == $half} {
        lappend spans [list $spine_x0 $spine_x1]
    }
    set x [dict get $tile_x $index]
    lappend spans [list $x [expr {$x + $tile_width}]]
}
set channels {}
foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
    lappend channels [list [lindex $west 1] [lindex $east 0]]
}
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, south band %.2f um, north band %.2f um" \
    $die_width $die_height $core_width $core_height $south_band [expr {$core_y1 - $tile_top}]]
puts [format "spine %.3f to %.3f um, %.2f um wide; channels %s um" $spine_x0 $spine_x1 \
    [expr {$spine_x1 - $spine_x0}] [join [lmap item $channels {format %.2f [expr {[lindex $item 1] - [lindex $item 0]}]}] ", "]]

# SRAMs
# Two columns at the sides of the spine with their pin edges facing the logic
# between them. The pins are on the west edge in R0, so the west column is
# mirrored. Delay lines 0 and 1 and the log stand in the west column, the log
# at the south end nearer the register port, and delay lines 2 and 3 in the
# east column beside 0 and 1. Origins on a 2.16 um grid from the die's
# origin are whole rows and whole M4 tracks, so the pins meet the tracks and
# the macros sit on rows. (Counted from the core's corner, 0.54 um up, the
# pins stood 12 nm off the M4 tracks, pin access found planar access at 16
# of the SRAMs' pins, and detailed routing stopped at every SRAM's pin edge
# with DRT-0255; top_route_2.)
set sram_grid 2.16
set delay_lines [lsort -dictionary [lmap sram $srams {
    if {[[$sram getMaster] getName] ne "fakeregfile_64x64"} continue
    $sram getName
}]]
set log [lindex [lmap sram $srams {
    if {[[$sram getMaster] getName] ne "fakeregfile_128x64"} continue
    $sram getName
}] 0]
proc sram_size {name} {
    global block
    set master [[$block findInst $name] getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [sram_size $log] log_width log_height
lassign [sram_size [lindex $delay_lines 0]] line_width line_height
set west_x [expr {[snap [expr {$spine_x0 + $halo - $core_x0}] $site_width up] + $core_x0}]
set east_x [expr {[snap [expr {$spine_x1 - $halo - $line_width - $core_x0}] $site_width down] + $core_x0}]
set log_y [snap [expr {$tile_y + $halo}] $sram_grid up]
set first_y [snap [expr {$tile_top - $halo - $line_height}] $sram_grid down]
set gap_middle [expr {($log_y + $log_height + $first_y) / 2}]
set second_y [snap [expr {$gap_middle - $line_height / 2}] $sram_grid down]
set sram_places [list \
    [lindex $delay_lines 0] $west_x $first_y MY \
    [lindex $delay_lines 1] $west_x $second_y MY \
    $log $west_x $log_y MY \
    [lindex $delay_lines 2] $east_x $first_y R0 \
    [lindex $delay_lines 3] $east_x $second_y R0]
foreach {name x y orient} $sram_places {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%s %s at %.3f %.3f" $name $orient [um [$box xMin]] [um [$box yMin]]]
}

# rows
# Rows are cut around the SRAMs with their halos, which keep cells clear of
# the M4 pins, before the tiles are placed. The tiles then cut rows with a
# row of halo above and below. The tile blocks M5, so the M5 straps stop at
# its edge, and a rail lying on that edge got M2 to M5 vias only in the
# channels and the spine (VSS drop 15.1% along it in top_route_3).
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach name $tiles {
    regexp {(\d+)$} $name -> index
    place_macro -macro_name $name -location [list [dict get $tile_x $index] $tile_y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x 0 -halo_width_y $row_height

# channels
# Channels carry only wires and supply straps, so their rows are removed.
# Blockages over them did not hold: beside the spine the rows run on into the
# channel, and the legalizer spilled the spine's logic into it. Repair
# buffers that land over a tile are carried to the bands instead.
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [um [$box xMin]]
    set row_x1 [um [$box xMax]]
    set row_y [um [$box yMin]]
    # the row at the tile's own foot compares within a rounding error, and a
    # strict test left it in every channel (top_route_6 placed two sample
    # repeater flops there)
    if {$row_y < $tile_y - 1e-6 || $row_y >= $tile_top - 1e-6} continue
    set pieces [list [list $row_x0 $row_x1]]
    foreach item $channels {
        lassign $item from to
        set pieces [concat {*}[lmap piece $pieces {
            lassign $piece x0 x1
            if {$x1 <= $from + 1e-6 || $x0 >= $to - 1e-6} {
                list $piece
            } else {
                lmap part [list [list $x0 $from] [list $to $x1]] {
                    if {[lindex $part 1] - [lindex $part 0] < $site_width - 1e-6} continue
                    set part
                }
            }
        }]]
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list $row_x0 $row_x1]} continue
    set site [$row getSite]
    set orient [$row getOrient]
    set name [$row getName]
    set origin_y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece x0 x1
        set first [expr {int(ceil(($x0 - $core_x0) / $site_width - 1e-6))}]
        set last [expr {int(floor(($x1 - $core_x0) / $site_width + 1e-6))}]
        odb::dbRow_create $block ${name}_$index $site [expr {round(($core_x0 + $first * $site_width) * $dbu)}] \
            $origin_y $orient HORIZONTAL [expr {$last - $first}] [$site getWidth]
        incr index
    }
}

# pins
# West and east pins are on M4, north and south pins on M5, each on its
# layer's tracks. Samples run south to north by rail, outputs likewise. The
# link pins stand above the spine, and the clocks, resets, register port and
# scan below it with core_clk in the middle of the south edge.
proc bus_bits {pattern} {
    return [lsort -dictionary [lmap term [get_ports $pattern] {get_full_name $term}]]
}

proc place_pin_line {names edge from to} {
    global db dbu die_width die_height
    set horizontal [expr {$edge in {north south}}]
    set layer [[$db getTech] findLayer [expr {$horizontal ? $::env(NORTH_SOUTH_PIN_LAYER) : $::env(WEST_EAST_PIN_LAYER)}]]
    if {$horizontal} {
        set pitch [expr {[$layer getPitchX] / double($dbu)}]
        set offset [expr {[$layer getOffsetX] / double($dbu)}]
    } else {
        set pitch [expr {[$layer getPitchY] / double($dbu)}]
        set offset [expr {[$layer getOffsetY] / double($dbu)}]
    }
    set width [expr {[$layer getWidth] / double($dbu)}]
    set depth $::env(PIN_DEPTH)
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            south { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
            north { set location [list $along [expr {$die_height - $depth / 2}]]; set size [list $width $depth] }
            west { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
            east { set location [list [expr {$die_width - $depth / 2}] $along]; set size [list $depth $width] }
        }
        place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -placed_status
        incr index
    }
}

set inputs [concat in_valid [bus_bits in_xi*] [bus_bits in_xq*] [bus_bits in_yi*] [bus_bits in_yq*]]
place_pin_line $inputs west [expr {$core_y0 + 1}] [expr {$core_y1 - 1}]
set outputs [concat out_valid [bus_bits out_xi*] [bus_bits out_xq*] [bus_bits out_yi*] [bus_bits out_yq*]]
place_pin_line $outputs east [expr {$core_y0 + 1}] [expr {$core_y1 - 1}]

set spine_middle [expr {$die_width / 2}]
set link_in [concat link_in_valid [bus_bits link_in_index*] [bus_bits link_in_data*]]
set link_out [concat link_out_valid [bus_bits link_out_index*] [bus_bits link_out_data*]]
place_pin_line $link_out north [expr {$spine_x0 + 1}] [expr {$spine_middle - 0.5}]
place_pin_line $link_in north [expr {$spine_middle + 0.5}] [expr {$spine_x1 - 1}]

# tile chains 0 to 3 west of the clock and 4 to 7 east, the top's core
# chains west and its cfg chain beside the register port
proc scan_pins {first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}
set south_west [concat [scan_pins 0 15] [scan_pins 32 38] scan_en core_rst_n]
set south_east [concat cfg_clk cfg_rst_n reg_req reg_write [bus_bits reg_addr*] [bus_bits reg_wdata*] \
    reg_ack [bus_bits reg_rdata*] [scan_pins 39 39] [scan_pins 16 31]]
place_pin_line $south_west south [expr {$spine_x0 + 1}] [expr {$spine_middle - 0.5}]
place_pin_line [list $::env(CLOCK_PORT)] south [expr {$spine_middle - 0.1}] [expr {$spine_middle + 0.1}]
place_pin_line $south_east south [expr {$spine_middle + 0.5}] [expr {$spine_x1 - 1}]

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

# well taps and end caps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x 0 -halo_width_y 0

check_macros
write_db $::env(BUILD)/floorplan.odb
