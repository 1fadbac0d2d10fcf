=====================================================
top_route_2: the top with an 8 um SRAM halo, to GDS
=====================================================

The top rebuilt from synthesis on the frozen RTL with the SRAM halo at
8 um (``top_route_1``'s fix), the padded clock tree (``top_cts_2``), timing
repair after the tree and at global route, and the clock tree padded again
on the global route's parasitics. ``make LEVEL=jizera_iqc THREADS=8``.

Placement
=========

::

    top cells 94541 (8176 scan flops, 8572 buffers), cell area 12299 um2
    slvt share 13.3% of cells (12557)
    outline 898.560 x 224.640 um, aspect 4.0000:1
    gaps between tiles 4.16, 4.16, 4.16, 163.13, 4.16, 4.16, 4.16 um; spine 155.13 um wide between channels of 4 um
    setup at ss: wns -200.9 ps, tns -406.0 ps
    hold: worst slack 8.3 ps at ff, 24.0 ps at ss
    register sites: 640 of 640 pipeline registers (100.0%) within 1.0 um of their scripted sites in placed.odb

The worst endpoint is now a delay-line write register (delay line 2, east
of the spine), reached from the delay-line position register through a
select tree whose wires alone take about 450 ps at SS; five more endpoints
of the same bus miss by 29 to 55 ps.

Clock tree
==========

::

    clock core_clk before padding: group means 487.1 to 754.1 ps; registers 487.1 to 754.2 ps, mean 665.2 ps, 8098 pins
    target group mean 741.9 ps (259 groups)
    one pad adds 34.9 ps at SS
    clock core_clk after padding: 247 pads; group means 707.0 to 741.7 ps; registers 695.3 to 782.4 ps, mean 721.5 ps, 8098 pins
    register tree at SS: mean latency 725.9 ps at 8098 pins; tile internal latency 284.4 ps; tile pin target 441.6 ps
    u_tile_0: clock pin at 437.7 ps at SS, target 441.6 ps, 4 pad buffers
    u_tile_7: clock pin at 435.4 ps at SS, target 441.6 ps, 4 pad buffers

After the tree, setup was -257.5 ps and hold -157.0 ps; repair left setup
at -242.9 ps (two endpoints, the same write register) and hold at -57.3 ps
(514 hold buffers), placement parasitics.

Global route
============

No overflow (14.0% of the resources). On the global route's parasitics
the registers' clock arrivals spread again, from 686 to 825 ps at SS with
the placement estimate to 729 to 998 ps, since the tree was sized and
padded with M6's wire RC and the router takes M4 to M7. Setup read
-373.1 ps and hold -172.1 ps; hold repair on these parasitics had 1,849
endpoints and had not finished its first iteration after 30 minutes, so
the run was stopped. The tree is now padded again on the global route's
parasitics before any repair, with each tile's clock pin counted at its
internal latency (``flow/global_route.tcl``). A first attempt stopped in
``insert_buffer`` (signal 8 in the detailed placer's ``pointOffMacro``),
since the placer had not run in that session; the stage now runs it once
first.
