==============================================================
top_route_1: first full pass of the top, without timing repair
==============================================================

The top from the frozen RTL with the tile's rewritten abstract
(``tile_route_3``), rebuilt from synthesis, through the clock tree, global
and detailed routing, fill and GDS. Timing repair after the tree and at
global route was skipped (``SKIP_TIMING_REPAIR=1``), because a repair of
the tree's skew would not have ended in the session, and this pass is meant
to show the real violations. Placement repaired timing as usual.

.. image:: top_route_1.png

The globally routed top (``grt.odb``): eight tiles in the row, the spine
between them with its SRAM columns, the tap accumulators in red.

Placement
=========

::

    worst slack max -230.1
    tns max -455.3
    worst slack min 10.0
    register sites: 638 of 640 pipeline registers (99.7%) within 1.0 um of their scripted sites in placed.odb
    FAIL 1 cells other than buffers in the channel at 367.79 um
    FAIL 7 cells other than buffers in the channel at 507.49 um
    8176 scan flops, 8176 stitched

The placement differs from ``top_place_8``, made with the first abstract,
because routability-driven global placement reads the tile's obstructions.
The two worst endpoints (-230 and -225 ps) are eastern sample repeaters,
reached from the capture register in the west column over about 640 um: the
placer put the eastern repeater copy next to its tiles, not near the middle
of the die. Every other endpoint is within 0.5 ps of meeting. Eight cells
stand in the two channels beside the spine.

Clock tree
==========

::

    register tree at SS: mean latency 736.9 ps at 8098 pins; tile internal latency 284.4 ps; tile pin target 452.6 ps
    u_tile_0: clock pin at 458.1 ps at SS, target 452.6 ps, 5 pad buffers
    u_tile_3: clock pin at 465.3 ps at SS, target 452.6 ps, 8 pad buffers
    Clock core_clk
      852.5 source latency ...u_product.pipe_gradient_high[8]$_DFF_P_/CLK ^
     -431.6 target latency repeater_yq[51]$_DFF_P_/CLK ^
      442.6 setup skew
    worst slack max -400.8
    tns max -51684.3
    worst slack min -340.2

By region at SS (placement parasitics, before the trunk was padded):

.. list-table::
   :header-rows: 1

   * - registers
     - pins
     - min (ps)
     - mean (ps)
     - max (ps)
   * - spine
     - 5,671
     - 589
     - 1,020
     - 1,184
   * - south band
     - 852
     - 597
     - 777
     - 905
   * - west column
     - 386
     - 820
     - 884
     - 945
   * - north band
     - 892
     - 728
     - 923
     - 1,195
   * - east column
     - 297
     - 895
     - 940
     - 985

The latest registers are all behind clock gates (the delay lines' read
gate, the tap unit's product gates, the skew unit's sum gate). The tree
builder treats the 204 clock gates as macro sinks with the latency of their
gated trees and balances them against the ungated registers, and here it
left the gated registers up to 600 ps after the ungated ones. The trial in
``top_cts_1`` with the same settings on ``top_place_8`` spread 489 to 737 ps,
so the balance depends on the placement. This skew, not the logic, sets the
setup and hold misses: the worst hold paths are scan shifts between
registers of different gated trees (-529 ps at ``SI`` pins).

Global route
============

::

    [INFO GRT-0096] Final congestion report:
    M2             2062547        879550           42.64%             0 /  0 /  0
    M4             2334240        707687           30.32%             0 /  0 /  0
    M6             2673454        328844           12.30%             0 /  0 /  0
    Total         16352906       2886485           17.65%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1853042 um
    worst slack max -488.4
    worst slack min -453.6

No overflow. Pin access found via access points at all 8,185 macro pins
(``#macroNoAp = 0``) with the rewritten tile abstract.

Detailed route, first attempt
=============================

Detailed routing stopped early in its first pass::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 559 violations.
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_22_core_clk_regs in worker of routeBox ( 494760 191520 ) ( 498750 195510 ).

That leaf net carries the clock pins of delay line 2's SRAM, whose pins
stand close together on M4 along the SRAM's west edge. With clock nets held
to M4 to M7, the clock pin had no way out between its neighbours' wires,
which escape on M2 and M3. The global and detailed route stages were run
again with the clock on M2 to M7 (``ROUTE_CLOCK_LAYERS=M2-M7``); the clock
tree itself was not rebuilt.

Detailed route, second attempt
==============================

With the clock on M2 to M7, global routing gave the same usage and no
overflow (``worst slack max -461.3``, ``tns max -187639.1``, ``worst slack
min -572.4`` after repair of slew and capacitance), and detailed routing
stopped at the same place, now on signal nets too::

    [ERROR DRT-0255] Maze Route cannot find path of net u_adaptation.u_delay_lines.g_line\[2\].u_delay_line.read_data\[13\] in worker of routeBox ( 494760 167580 ) ( 498750 171570 ).
    [ERROR DRT-0255] Maze Route cannot find path of net net20610 in worker of routeBox ( 494760 183540 ) ( 498750 187530 ).
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_22_core_clk_regs in worker of routeBox ( 494760 191520 ) ( 498750 195510 ).

Diagnosis
=========

Delay line 2's SRAM (8.36 by 28.0 um, at x = 497.124 um) has about 150
signal pins on M4 along its 28 um west edge, facing the spine. Rows reach to
2.05 um from that edge (the SRAM halo of 2 um), and 1,140 cells stand within
7 um of it, most of them repair buffers (``place*``) that timing repair put
next to the SRAM's pins. The global router's cells are too coarse to see
that every track out of the pin edge is taken, so it reported no overflow.

Fix, for the next run
=====================

The SRAM halo goes from 2 to 8 um, so that no cell or repair buffer stands
within 8 um of an SRAM and its pins can escape on M2 to M5. The halo also
sets the spine's width: a trial of the floorplan, grid and register stages
gave a spine of 155.13 um (from 131.37) and a die of 898.56 x 224.64 um, with
all 1,410 scripted registers placed. The top is rebuilt from its floorplan
in the next run. The tree's skew from the gated trees (above) is the other
item for that run, with timing repair after the tree.

Not checked
===========

No routed database, GDS or whole sign-off run of the top exists. The
sign-off command's early check ran on the globally routed database.

Early sign-off
==============

``signoff run signoff/jizera_iqc.toml --early build/jizera_iqc/grt.odb``,
with ideal clocks and no parasitics::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 14 s
    PASS  constrained  19 of 19 items passed, 83 s
    PASS  exceptions   3 of 3 items passed, 83 s
    PASS  sdc          21 of 21 items passed, 84 s
    figures: timed_endpoints=42888 exceptions=14 excepted_endpoints=284 max_delays_ns=8.8

Later finding
=============

The diagnosis above was incomplete. With the 8 um halo, detailed routing in
``top_route_2`` stopped at the pin edge of every SRAM, with no cell near
them: the SRAMs' M4 pins stood 12 nm off the M4 tracks, because the SRAM
origins were put on their grid counted from the core's corner instead of
the die's origin. ``top_route_2`` records the finding and the fix.
