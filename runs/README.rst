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
