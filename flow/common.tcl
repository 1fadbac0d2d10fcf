# liberty views: setup at SS, hold at FF and SS
proc read_libraries {} {
    set_thread_count $::env(THREADS)
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    define_corners ss ff
    foreach lib $::env(SS_LIB_FILES) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(FF_LIB_FILES) {
        read_liberty -corner ff $lib
    }
}

# the database of the previous stage, with its views and constraints
proc load_design {odb} {
    read_db $odb
    read_libraries
    set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
    source $::env(SET_RC_TCL)
    read_constraints
}

# read the SDC and stop on any name that matches nothing
proc read_constraints {} {
    tee -variable messages [list read_sdc $::env(SDC_FILE)]
    set missing [regexp -all -inline -line {^.*STA-\d+\].* not found\.$} $messages]
    if {[llength $missing]} {
        error "constraints name objects that do not exist:\n[join $missing \n]"
    }
}

# every endpoint and port constrained, one clock a register, no loop
proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "check_setup found unconstrained or ambiguous timing"
    }
}

# every supply pin of every instance on its net, and both grids whole
# Until the cells are legal on their rows only the grid itself is checked.
proc check_supplies {{legal 1}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
    foreach net {VDD VSS} {
        if {$legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}

# hard macros inside the core, on the grid, fixed and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]
    set bad 0
    foreach macro $macros {
        set box [$macro getBBox]
        set name [$macro getName]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed"
            incr bad
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name leaves the core"
            incr bad
        }
        lassign [$macro getOrigin] x y
        if {$x % $grid || $y % $grid} {
            puts "macro $name is off the manufacturing grid"
            incr bad
        }
        foreach other $macros {
            if {$other eq $macro} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                puts "macro $name overlaps [$other getName]"
                incr bad
            }
        }
    }
    if {$bad} {
        error "$bad macro placement faults"
    }
}
