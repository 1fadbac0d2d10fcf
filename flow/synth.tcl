yosys -import

set build $::env(BUILD)
set top $::env(DESIGN)
file mkdir $build/reports

# cell libraries
foreach lib $::env(SS_LIB_FILES) {
    read_liberty -lib $lib
}
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}
set abc_libs {}
foreach lib $::env(SYNTH_ABC_LIB_FILES) {
    lappend abc_libs -liberty $lib
}

# elaboration
# without the tile's Liberty view, which exists only once the tile is routed,
# the tile's RTL is read and kept as an empty cell (CI synthesizes the top so)
set slang_options {}
if {[info exists ::env(SYNTH_BLACKBOX_RTL)]} {
    lappend slang_options --blackboxed-module $::env(SYNTH_BLACKBOX_TOP) {*}$::env(SYNTH_BLACKBOX_RTL)
}
read_slang --top $top {*}$slang_options {*}$::env(RTL_FILES)
hierarchy -check -top $top
if {[info exists ::env(SYNTH_BLACKBOX_RTL)]} {
    # the empty cell inherits the tile's genvars as parameters, which a
    # netlist reader takes as an error: drop them
    tee -q -o $build/blackbox_cells.il dump t:$::env(SYNTH_BLACKBOX_TOP)
    set dump [open $build/blackbox_cells.il]
    foreach name [lsort -unique [regexp -all -inline {parameter \\(\S+)} [read $dump]]] {
        if {![string match parameter* $name]} {
            setparam -unset $name t:$::env(SYNTH_BLACKBOX_TOP)
        }
    }
    close $dump
}

# the clock gate wrapper's cell must stay as written
setattr -set keep 1 t:ICG*

# generic synthesis
synth -flatten -top $top -noabc {*}$::env(SYNTH_OPTIONS)
opt -purge

# flops keep the names of their registers, so that the placement script and
# the equivalence check find them
splitnets
yosys rename -wire t:*DFF*

# flops to DFFHQN, to be swapped for SDFH after the floorplan
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt

# logic, mapped for delay at the clock period
setundef -zero
abc -D $::env(CLOCK_PERIOD) -script $::env(SYNTH_ABC_SCRIPT) {*}$abc_libs {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI_CELL) -locell {*}$::env(TIE_LO_CELL)
opt_clean -purge

# reports and netlist
tee -o $build/reports/synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib $::env(SS_LIB_FILES) {
    lappend stat_libs -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# cell count with the flops apart
set report [read [open $build/reports/synth_stat.txt]]
regexp -line {^\s*(\d+)\s+\S+\s+cells$} $report -> cells
regexp {Chip area for module [^:]*: ([0-9.]+)} $report -> area
set flops 0
foreach {line count} [regexp -all -inline -line {^\s*(\d+)\s+\S+\s+DFFHQN\S*$} $report] {
    incr flops $count
}
set summary [open $build/reports/synth_cells.txt w]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "area_um2 $area"
close $summary
