# Bad input for the ECO stage's routed-net check (flow/eco.tcl): the Vt swaps
# made in the resizer's own session, which drops the wires of every net of a
# swapped cell. The check counts the routed nets before and after the swaps
# and must fail here. Run on a routed tile:
#   make -s LEVEL=iqc_tile THREADS=4 shell SCRIPT=tests/eco_swaps/resizer_session.tcl
source flow/common.tcl
set ::clock_tree_built 1
load_design build/iqc_tile/eco.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
set block [ord::get_db_block]
proc routed_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { incr count }
    }
    return $count
}
set before [routed_nets]
read_spef -corner ss build/iqc_tile/views/iqc_tile.spef
read_spef -corner ff build/iqc_tile/views/iqc_tile.spef
repair_timing -setup -sequence vt_swap -setup_margin 150 -skip_last_gasp -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_size_down -max_iterations 20
set after [routed_nets]
if {$after != $before} { error "ECO swaps: $before routed nets before, $after after" }
puts "ECO swaps: $before routed nets kept"
