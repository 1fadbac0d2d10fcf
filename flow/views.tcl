# one corner a session, so that no view takes another corner's delays
set corner $::env(VIEW_CORNER)
set views $::env(BUILD)/views
file mkdir $views

read_db $::env(BUILD)/final.odb
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}

# functional mode on the built tree, without a driver on the clock port
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(IDEAL_CLOCK_PORT) 1
read_sdc $::env(SDC_FILE)

# write_timing_model adds the SDC's output load to the load of every output
# table (11.5 ps too much on a top output at SS), so the outputs carry none
# here, and the parasitics are read after the load is set.
set_load 0 [all_outputs]
read_spef $views/$::env(DESIGN).spef

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
if {$corner eq "ss"} {
    # the pin-access rewrite of the Makefile takes both
    write_abstract_lef $views/$::env(DESIGN)_bloated.lef
    write_abstract_lef -bloat_factor 0 $views/$::env(DESIGN)_exact.lef
    write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $views/$::env(DESIGN).v
}
