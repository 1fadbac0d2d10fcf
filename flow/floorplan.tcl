source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF_FILES) {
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

# cell area of the scan netlist
# Every DFFHQN is counted as the SDFH that replaces it after the floorplan.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_(.*)$} $name -> drive flavor]} {
        set master [$db findMaster SDFHx${drive}_$flavor]
        incr flops
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# outline
# Margins of 0.54 um keep the rows on the M1 to M3 track pattern (0.108 um
# across, 0.27 um up) and keep the pins clear of the straps. The core takes
# whole sites across and whole rows up, and the die keeps its aspect exactly.
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(CORE_MARGIN)
set core_target [expr {$cell_area * $::env(AREA_GROWTH) / ($::env(TARGET_UTILIZATION) / 100.0)}]
set sites [expr {int(sqrt($core_target / $aspect) / $::env(SITE_WIDTH))}]
while {1} {
    set die_width [expr {2 * $margin + $sites * $::env(SITE_WIDTH)}]
    set rows [expr {($aspect * $die_width - 2 * $margin) / $::env(ROW_HEIGHT)}]
    if {abs($rows - round($rows)) < 1e-6 && $sites * $::env(SITE_WIDTH) * round($rows) * $::env(ROW_HEIGHT) >= $core_target} {
        break
    }
    incr sites
}
set core_width [expr {$sites * $::env(SITE_WIDTH)}]
set core_height [expr {round($rows) * $::env(ROW_HEIGHT)}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "scan netlist: %d flops, %.1f um2 of cells; core %.3f x %.3f um, die %.3f x %.3f um" \
    $flops $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS_TCL)

# pins
# South edge, west to east: one quarter for each rail (XI, XQ, YI, YQ) with
# its window samples and its output, and the clock, reset, valids and scan
# in the middle. North edge: the taps of output rail i and the delay of rail
# i over quarter i, coef_load in the middle. The Farrow and FIR columns
# below follow the same quarters.
set layer [[$db getTech] findLayer $::env(PIN_LAYER)]
set pitch [expr {[$layer getPitchX] / double($dbu)}]
set offset [expr {[$layer getOffsetX] / double($dbu)}]
set pin_width [expr {[$layer getWidth] / double($dbu)}]

proc place_pin_row {names edge x_from x_to} {
    global pitch offset pin_width die_height layer
    set count [llength $names]
    set step [expr {($x_to - $x_from) / $count}]
    set depth $::env(PIN_DEPTH)
    set y [expr {$edge eq "south" ? $depth / 2 : $die_height - $depth / 2}]
    set index 0
    foreach name $names {
        set x [expr {$x_from + ($index + 0.5) * $step}]
        set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] \
            -pin_size [list $pin_width $depth] -placed_status
        incr index
    }
}

proc bus_bits {port {from 0} {count 0}} {
    set bits [lsort -dictionary [lmap term [get_ports ${port}*] {get_full_name $term}]]
    if {$count} {
        set bits [lrange $bits $from [expr {$from + $count - 1}]]
    }
    return $bits
}

set quarter [expr {$die_width / 4}]
set middle [expr {$die_width / 2}]
set control_gap 1.8

set rails {xi xq yi yq}
set taps_per_rail [expr {[llength [bus_bits coef_taps]] / 4}]
for {set rail 0} {$rail < 4} {incr rail} {
    set x_from [expr {$rail * $quarter + ($rail == 0 ? 1.0 : 0.0)}]
    set x_to [expr {($rail + 1) * $quarter - ($rail == 3 ? 1.0 : 0.0)}]
    if {$rail == 1} {
        set x_to [expr {$x_to - $control_gap}]
    }
    if {$rail == 2} {
        set x_from [expr {$x_from + $control_gap}]
    }
    set name [lindex $rails $rail]
    place_pin_row [concat [bus_bits in_$name] [bus_bits out_$name]] south $x_from $x_to
    place_pin_row [concat [bus_bits coef_taps [expr {$rail * $taps_per_rail}] $taps_per_rail] \
        [bus_bits coef_delay [expr {$rail * 8}] 8]] north $x_from $x_to
}

set controls_west [concat [bus_bits scan_in] scan_en rst_n in_valid]
set controls_east [concat out_valid [bus_bits scan_out]]
place_pin_row $controls_west south [expr {$middle - $control_gap}] [expr {$middle - 0.1}]
place_pin_row [list $::env(CLOCK_PORT)] south [expr {$middle - 0.1}] [expr {$middle + 0.1}]
place_pin_row $controls_east south [expr {$middle + 0.1}] [expr {$middle + $control_gap}]
place_pin_row coef_load north [expr {$middle - 0.1}] [expr {$middle + 0.1}]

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
    -endcap_master $::env(TAP_CELL)

write_db $::env(BUILD)/floorplan.odb
