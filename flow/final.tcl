source flow/common.tcl
read_db $::env(BUILD)/eco.odb

# The routing obstructions over hardened blocks (flow/block_layers.tcl)
# served the detailed router alone. Written into the DEF, the GDS writer has
# no layer for them and warns, which stops the GDS stage (top_route_9), so
# the final database drops them.
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getType] ne "ROUTING"} continue
    odb::dbObstruction_destroy $obstruction
    incr removed
}
if {$removed} {
    puts "$removed routing obstructions removed"
}

# filler in every gap of every row, beside the taps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(BUILD)/final.v
