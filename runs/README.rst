====
Runs
====

Each run that decided something has a record of its own. Slack is at SS
(setup) and FF (hold) with placement parasitics and ideal clocks until the
tree is built.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `tile_gpl_1 <tile_gpl_1.rst>`_
     - iqc_tile
     - global placement
     - -143.6
     - -21,885
     - not repaired
     - not routed
     - not routed
     - 7,967
   * - `tile_place_1 <tile_place_1.rst>`_
     - iqc_tile
     - detailed placement
     - +125.6
     - 0
     - +10.0
     - not routed
     - not routed
     - 8,038
   * - `tile_place_2 <tile_place_2.rst>`_
     - iqc_tile
     - detailed placement
     - +113.3
     - 0
     - +10.0
     - not routed
     - not routed
     - 8,037
   * - `tile_route_1 <tile_route_1.rst>`_
     - iqc_tile
     - routed, filled, GDS, signed off in part
     - +77.7 (extracted)
     - 0
     - +3.5 (extracted)
     - 0
     - 0 router violations, 0 DRC markers beyond the stock classes
     - 8,251
   * - `tile_route_2 <tile_route_2.rst>`_
     - iqc_tile
     - routed, filled, GDS and views, full sign-off
     - +89.6 (extracted)
     - 0
     - +8.0 (extracted)
     - 0
     - 0 router violations, 0 DRC markers beyond the stock classes
     - 8,344
   * - `top_place_1 <top_place_1.rst>`_
     - jizera_iqc
     - detailed placement
     - -47.2
     - -93.4
     - +10.1
     - not routed
     - not routed
     - 12,073
   * - `top_place_2 <top_place_2.rst>`_
     - jizera_iqc
     - failed in global placement (fences) and legalization
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - not reached
   * - `top_place_3 <top_place_3.rst>`_
     - jizera_iqc
     - detailed placement
     - -195.8
     - -4,034.4
     - +10.0
     - not routed
     - not routed
     - 12,208
   * - `top_place_4 <top_place_4.rst>`_
     - jizera_iqc
     - failed in the placement check
     - -374.6
     - not reached
     - not reached
     - not routed
     - not routed
     - not reached
   * - `top_place_5 <top_place_5.rst>`_
     - jizera_iqc
     - detailed placement
     - -374.7
     - -1,457.1
     - +10.0
     - not routed
     - not routed
     - 12,047
   * - `top_place_6 <top_place_6.rst>`_
     - jizera_iqc
     - detailed placement
     - -195.8
     - -4,034.4
     - +10.0
     - not routed
     - not routed
     - 12,208
   * - `top_place_7 <top_place_7.rst>`_
     - jizera_iqc
     - detailed placement
     - -243.6
     - -2,160.1
     - +10.0
     - not routed
     - not routed
     - 12,214
   * - `top_cts_1 <top_cts_1.rst>`_
     - jizera_iqc
     - clock tree trials, pin access failed
     - not repaired
     - not repaired
     - not repaired
     - not reached
     - not routed
     - not reported
   * - `top_place_8 <top_place_8.rst>`_
     - jizera_iqc
     - detailed placement
     - -107.2
     - -211.2
     - +10.0
     - not routed
     - not routed
     - 12,368
   * - `tile_route_3 <tile_route_3.rst>`_
     - iqc_tile
     - detailed route stopped, not converging
     - not reached
     - not reached
     - not reached
     - not read
     - about 3,000 router violations
     - not reached
   * - `top_route_1 <top_route_1.rst>`_
     - jizera_iqc
     - global route; detailed route stopped (DRT-0255), no timing repair after placement
     - -461.3 (global route)
     - -187,639
     - -572.4
     - 0
     - not routed
     - not reported
   * - `top_cts_2 <top_cts_2.rst>`_
     - jizera_iqc
     - clock tree trials on top_route_1's placement
     - not repaired
     - not repaired
     - not repaired
     - not reached
     - not routed
     - not reported
   * - `top_route_2 <top_route_2.rst>`_
     - jizera_iqc
     - global route; detailed route stopped (DRT-0255 at every SRAM pin edge); hold not repaired after the tree's repair
     - -88.8 (global route)
     - -1,334.8
     - -125.3
     - 0
     - 11,793 router violations at 60% of the first pass, when it stopped
     - 12,299 (placed)
   * - `top_route_3 <top_route_3.rst>`_
     - jizera_iqc
     - routed (60 iterations, 1 violation), filled, GDS, two whole sign-off runs (SIGNOFF FAIL)
     - -104.5 (extracted)
     - -1,765.5
     - -26.6 (extracted)
     - 0
     - 1 router violation; 2 DRC markers beyond the stock classes (86,834 in the first pass, lost router patches); LVS 5 shorts from the tile abstract
     - 134,136 (cells and taps)
   * - `top_route_4 <top_route_4.rst>`_
     - jizera_iqc
     - global route; first pass of the detailed route (29,168 violations), then stopped
     - -125.2 (global route)
     - -2,465.8
     - -38.8 (global route)
     - 0
     - not routed
     - not read
   * - `tile_route_4 <tile_route_4.rst>`_
     - iqc_tile
     - rebuilt on the shared flow: routed, filled, GDS and views, full sign-off (SIGNOFF PASS)
     - +94.2 (extracted)
     - 0
     - +9.7 (extracted)
     - 0
     - 0 router violations, 0 DRC markers beyond the stock classes
     - 8,343
   * - `top_route_5 <top_route_5.rst>`_
     - jizera_iqc
     - the clock on a shared trunk, from top_route_4's placement: routed (5 violations), filled, GDS, whole sign-off run (no ECO repair)
     - -64.9 (extracted)
     - -1,103 (sign-off)
     - -3.8 (extracted, FF)
     - 0
     - 5 router violations at the tiles' south edge; DRC clean on the sampled windows; LVS 1 short from those violations
     - not read
   * - `top_route_6 <top_route_6.rst>`_
     - jizera_iqc
     - rebuilt from synthesis on tile_route_4, collectors and write registers placed, Vt-only ECO: routed (7 violations), filled, GDS, views, flat timing, partial sign-off run
     - -85.0 (flat, extracted); -59.9 (top's own timing)
     - -4,344.6 (flat)
     - -4.7 (flat, FF)
     - 0
     - 7 router violations at the tiles' south and north edges; whole sign-off run: DRC 1 marker, LVS 1 short, clocks fail on the port skew
     - not read
   * - `top_route_7 <top_route_7.rst>`_
     - jizera_iqc
     - tiles on the top's M5 tracks, no channel rows, output column clocked later, east collector moved: routed (0 violations), filled, GDS, views, flat timing, whole sign-off run started
     - -81.9 (flat, extracted); +5.2 (top's own timing)
     - -3,564.5 (flat)
     - -5.2 (flat, FF)
     - 0
     - 0 router violations; DRC and LVS clean, clocks pass in its sign-off run
     - not read
   * - `top_route_8 <top_route_8.rst>`_
     - jizera_iqc
     - tile inputs buffered over 120 ps, M2 to M4 closed to the global router over the tiles, 5 ps more hold margin: routed (0 violations), filled, GDS, views, own timing, flat timing (func at SS and FF); no sign-off run
     - -37.9 (flat, extracted); -20.2 (top's own timing)
     - -747.9 (flat)
     - -5.2 (flat, FF)
     - 0
     - 0 router violations; 22 slew pins at SS in the routed report
     - not read
   * - `top_route_9 <top_route_9.rst>`_
     - jizera_iqc
     - sample repeaters placed by script, M2 to M4 closed over the tiles to both routers, hold buffers on shift paths across branches of the tree: routed (0 violations), filled, GDS, views, own timing, whole sign-off run
     - -13.9 (top's own timing, extracted); -17.5 (flat)
     - -16.7 (top's own timing, 4 of 21,046 endpoints in its sign-off run); -255.2 (flat, failing endpoints not counted)
     - -1.0 (own, FF)
     - 0
     - 0 router violations; 42 slew pins at SS in the routed report; one clock net off the clock layers
     - not read
   * - `top_route_11 <top_route_11.rst>`_
     - jizera_iqc
     - long north-south crossings on M7 (M5 closed over the tiles, M2 to M5 in the channels), far clock leaves split, SRAM inputs' hold margin: global route (second start, from synthesis at b84ebe8; the first start's machine was lost in its detailed route, and the second's detailed route was stopped in its second iteration)
     - +0.2 (global route)
     - not read
     - +7.4 (global route)
     - 0
     - not routed (first pass 24,971 violations)
     - not read
   * - `top_route_12 <top_route_12.rst>`_
     - jizera_iqc
     - the register port and STATUS[2] mends in the RTL, on top_route_11's flow: routed (0 violations), ECO (16 Vt swaps for setup, then 40 RVT swaps for port skew at SS and hold at FF by flow/eco_vt.tcl), final, GDS, views, routed report, flat timing, whole sign-off run (commit c867fbd)
     - +5.7 (top's own timing, extracted); -13.8 (flat, 18 of 71,054 endpoints)
     - 0.0 (top's own timing); -85.7 (flat)
     - +3.1 (own, FF); +3.3 (flat, FF)
     - 0
     - 0 router violations; 3 slew pins at SS (on the pending list); routing, DRC and LVS pass in the whole sign-off run
     - not read
