source flow/common.tcl
read_db $::env(BUILD)/eco.odb

# filler in every gap of every row, beside the taps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(BUILD)/final.v
