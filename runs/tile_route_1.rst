==============================================
tile_route_1: first routed tile, trial settings
==============================================

``iqc_tile`` from the placed database of tile_place_2 through the new stages
(clock tree, global route, detailed route, fill, extraction, GDS and views),
each script run by hand in a scratch folder while its settings were chosen.
Sign-off ran on the result with a scratch configuration that differed from
the tile's only in the database and GDS paths.

Clock tree
==========

The tree is built from ``core_clk`` at the middle of the south edge with
BUFx4, BUFx8 and BUFx12 (LVT), clusters of at most 30 sinks within 40 um,
and clock wires estimated on M5 instead of the platform's average of all
layers. It has 103 clock gates, and each gated net gets a tree of its own.
The tree builder stopped at first on its dummy loads::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_SL.

It looks the inverter up in the first cell library only, so the flow leaves
dummy loads out (``-dont_use_dummy_load``).

The 164 ungated registers (the enables of the clock gates, the valids, the
reset and load registers) are spread over the whole tile. The tree gave them
leaf nets of 7 to 12 sinks across tens of microns, and with placement
parasitics at TT::

    SLEW tt worst 82.9 ps at g_out[0].g_in[0].g_lag[0].u_product.product_enable$_SDFF_PN0_/CLK, 4 of 3304 over 60

Smaller clusters (12 sinks within 20 um), ``-balance_levels`` and a buffer
distance of 30 um left those nets as they were. ``repair_clock_nets`` with a
limit of 40 um fixed the slew but buffered part of the trunk as well, which
moved the mean arrival 17 ps later and left the coefficient registers 48 ps
early at SS (the port limit is 50 ps). A limit of 60 um buffered 7 nets with
12 buffers and gave 43.9 ps at TT, with the port registers within -45 and
+15 ps of the mean.

Fill
====

The first fill stopped because the platform's list has LVT filler only::

    [ERROR DPL-0050] No fillers found for SLVTN.

The tile's settings now list the filler of both flavours.

Hold margin
===========

Hold was repaired with a 10 ps margin after the tree and again after global
route, which left 8.7 ps on global-route parasitics. Extracted, FF hold came
to 3.5 ps, on a scan path into ``weight_load_q``. Flat timing of a block at
the top reads 4 to 6 ps worse, so the margin after the tree was raised to
16 ps (``TREE_HOLD_MARGIN``) for the next run.

Sign-off
========

The run took 13 min 39 s on 8 cores and ended::

    FAIL  sdc          16 of 20 items passed, 370 s
        fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.6] ns against the mean clock arrival at SS)
    FAIL  coverage     1 of 3 items passed, 436 s
    FAIL  mutants      1 of 2 items passed, 726 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL iqc_tile (not signed off): 23 passed; failed: coverage, mutants, sdc, record; ...

Every layout and timing check passed: placement, grid, routing (0 router
violations), drc (0 markers beyond the 9,960 of the stock classes), lvs,
parasitics, slack, clocks, electrical, power and ir. The sdc items fail
because the configuration has no port entry for the scan ports, which exist
only after layout. The other failures are the bench's (coverage and mutants)
and the missing record row. They are taken up in tile_route_2.

.. list-table::
   :header-rows: 1

   * - figure
     - tile_place_2 (placed)
     - tile_route_1 (routed, extracted)
   * - worst setup slack, SS
     - +113.3 ps
     - +77.7 ps
   * - worst hold slack, FF
     - +10.0 ps (ideal clocks)
     - +3.5 ps
   * - utilization (cells and taps)
     - 55.2%
     - 57.1%
   * - clock latency, SS (mean, range)
     - ideal
     - 287.6 ps, 248.1 to 351.4 ps
   * - clock slew at register pins, TT
     - ideal
     - 43.4 ps
   * - port registers from the mean, SS
     - ideal
     - 39.5 ps at most
   * - router violations
     - not routed
     - 0
   * - registers on their sites
     - 100%
     - 100%

Run times on 8 threads: clock tree and repair 2 min 17 s, global route and
repair 6 min 14 s, detailed route 25 min 42 s (pin access 3 min, five
iterations from 7,482 violations to 0), fill 1 min 8 s, extraction 21 s,
views 68 s, GDS 9 s.
