===============================================
tile_place_2: core sized with 8% growth
===============================================

``iqc_tile`` from a clean build through detailed placement and timing
repair at 1.0 GHz, SS setup and FF and SS hold, on the scan netlist with
stitched chains.

Sizing
======

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - synthesized cells (LVT and SLVT, SS)
     - 63,309, of which 3,304 flip-flops and 103 clock gates
   * - synthesized cell area (Liberty)
     - 7,521 um2
   * - scan netlist area (LEF, DFFHQNx1 counted as SDFHx1)
     - 7,762 um2
   * - growth for tree, hold and repair
     - 8%, so 8,383 um2 routed
   * - core at 58%
     - 14,453 um2, rounded up to whole sites and rows
   * - core
     - 85.05 x 171.18 um (1,575 sites, 634 rows), 14,559 um2
   * - die (0.54 um margins, 1:2)
     - 86.13 x 172.26 um

What the tools said
===================

::

    scan netlist: 3304 flops, 7762.0 um2 of cells; core 85.050 x 171.180 um, die 86.130 x 172.260 um
    [INFO GPL-0041] Total routing overflow: 0.0000
    worst slack max 140.2                         (after global placement)
    [INFO RSZ-0046] Found 270 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 432 hold buffers.
    worst slack max 113.3                         (placed)
    worst slack min 10.0
    register sites: 2408 of 2408 pipeline registers (100.0%) within 1.0 um of their scripted sites in placed.odb
    cells 65406 (3304 scan flops, 2293 buffers), cell and tap area 8037 um2
    utilization 55.2% of a 14559 um2 core
    slvt share 20.5% of cells (13382)
    setup at ss: worst slack 113.3 ps, tns 0.0 ps
    hold: worst slack 10.0 ps at ff, 29.0 ps at ss

The worst paths at SS are the output ports (``out_valid`` at +113 ps, its
600 ps budget through the port buffer). The worst path between registers is
+132 ps: the weight register of rail 3 into the carry-save sum of the Farrow
products (``g_rail[3].g_lag[0].u_farrow.pipe_product_sum[9]``), 25 gates
deep behind two repair buffers on the weight bits' fanout of 11.

The first early sign-off run on this database passed lock, placement
(taps), exceptions and constrained. Its sdc check failed only because the
tile's sign-off configuration then gave no ``[[timing.port]]`` entries, so
no port budget, driver or load had a limit to be held to. With entries for
``coef_*`` (input [0, 0.5] ns), ``scan_*`` in shift ([0, 4.0] ns) and all
other ports ([0, 0.6] ns), driver ``BUFx4_ASAP7_75t_L`` and 4 fF, the run
passed all 20 sdc items. The configuration now carries such entries, and
the early run on the global placement, as CI makes it, ends::

    PASS  exceptions   3 of 3 items passed, 48 s
    PASS  constrained  19 of 19 items passed, 48 s
    PASS  sdc          20 of 20 items passed, 49 s
    SIGNOFF PARTIAL iqc_tile (not signed off): 5 passed; ...

The floorplan check passed on the global placement and on the placed
database (four chains of 826 flip-flops). To see it fail, ``coef_load`` was
moved to the south edge in a scratch copy of the global placement, and the
check stopped with::

    FAIL port coef_load is on the south edge, not the north edge
    check_floorplan: 1 failures

The abstract (``iqc_tile.lef``) and the Liberty models ``iqc_tile_ss.lib``
and ``iqc_tile_ff.lib`` were written from this database into
``build/iqc_tile/views``, one corner a session, from the functional mode
without a driver on ``core_clk``. The clock to ``out_valid`` reads 246 ps at
SS and 126 ps at FF (1.44 fF). They rest on ideal clocks and placement
parasitics, so they are estimates until the routed tile replaces them.

Run times on 8 threads: ``make tile-gpl`` from a clean build 7 min 29 s
(synthesis about 1 min, global placement about 5 min), then chains,
detailed placement and repair 1 min 47 s. The views (abstract LEF,
Liberty at SS and FF, one session each) took 32 s.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - tile_place_1
     - tile_place_2
   * - core
     - 86.67 x 174.42 um
     - 85.05 x 171.18 um
   * - utilization, placed
     - 53.2%
     - 55.2%
   * - worst setup slack, SS
     - +125.6 ps
     - +113.3 ps
   * - worst hold slack, FF
     - +10.0 ps
     - +10.0 ps
   * - SLVT share
     - 20.5%
     - 20.5%
   * - registers on their sites
     - 100%
     - 100%

Not checked
===========

No clock tree and no routing, so the 58% routed target and the register
share after routing are still open. Hold was repaired on ideal clocks and
must be repaired again after the tree. The sign-off timing, electrical and
layout checks were not run.

.. image:: tile_place_2.png
