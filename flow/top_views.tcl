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

# functional mode on the built trees, without a driver on the clock ports
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(IDEAL_CLOCK_PORT) 1
read_sdc $::env(SDC_FILE)

# write_timing_model adds the SDC's output load to the load of every output
# table, so the outputs carry none here. A load set after the parasitics is
# timed wrongly until they are read again, so they are read after it. The
# SDC's port delays do not enter the model.
set_load 0 [all_outputs]
read_spef $views/$::env(DESIGN).spef

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
if {$corner eq "ss"} {
    # scripts/top_abstract.py takes both
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN)_cover.lef
    write_abstract_lef -bloat_factor 0 $views/$::env(DESIGN)_exact.lef
    write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $views/$::env(DESIGN).v
}
