==================================================
top_place_1: first placed top, fences not honoured
==================================================

``jizera_iqc`` from synthesis through detailed placement and timing repair at
1.0 GHz, with the eight tiles as hardened macros (abstract LEF and SS/FF
Liberty of ``tile_place_2``) and the five SRAMs on their typical view with a
10% derate. Setup is at SS and hold at FF and SS, with placement parasitics
and ideal clocks.

Sizing
======

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - synthesized cells of the top (LVT and SLVT, SS), tiles and SRAMs apart
     - 86,211, of which 7,226 flip-flops and 204 clock gates
   * - scan netlist area (LEF, DFFHQNx1 counted as SDFHx1)
     - 11,091 um2
   * - spine logic at 60% with 12% growth
     - 20,703 um2
   * - SRAMs with 2 um halos
     - 2,047 um2
   * - spine width over the 172.26 um tile row
     - 132.07 um wanted, 131.37 um after the tiles took their 0.432 um grid
   * - die (0.54 um margins, exactly 4:1)
     - 874.80 x 218.70 um
   * - bands
     - south 26.73 um, north 18.63 um (planned 21 and 13, the rest of the
       4:1 height)
   * - channels
     - 4.16 um between tiles, 4.00 um beside the spine

The synthesized count is 2.4 times the 36,000 cells of the limits, above the
1.5 times that the size check allows. The count is reported, not cut: the
top holds the regressor's four Farrow units, 32 gradient multipliers, the
accumulators and three 320-bit tap registers.

What the tools said
===================

::

    [INFO GPL-1014] Final placement area: 13117.64 (+11.80%)
    worst slack max -519.5                        (after global placement)
    [INFO RSZ-0038] Inserted 387 buffers in 240 nets.
    [INFO RSZ-0094] Found 113 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 431 hold buffers.
    worst slack max -47.2
    tns max -93.4
    worst slack min 10.1
    register sites: 640 of 640 pipeline registers (100.0%) within 1.0 um of their scripted sites in placed.odb
    top cells 93625 (7226 scan flops, 8935 buffers), cell area 12073 um2
    slvt share 16.4% of cells (15398)
    FAIL 36 cells other than buffers in the channel at 96.93 um
    FAIL 101 registers outside the fence west_column

Three endpoints fail setup at SS:

.. list-table::
   :header-rows: 1

   * - endpoint
     - start
     - slack (ps)
     - where the time goes
   * - ``g_line[3]`` SRAM ``wdata_in[34]``
     - ``g_line[0].u_delay_line.write_data[49]``
     - -47.2
     - 9 buffers (384 ps) carry a write-data bit shared by all four delay
       lines from the west SRAM column to the east one, then a 5-gate window
       select (142 ps) and a final wire into the SRAM pin of 343 ps behind a
       BUFx24
   * - ``u_error_unit.g_power[0].quadrature[1]``
     - ``u_adaptation.read_position[0]``
     - -29.2
     - 6 buffers (398 ps) on the position select, 4 gates of the output
       select (72 ps), then 290 ps of wire into the register
   * - ``g_line[3]`` SRAM ``wdata_in[38]``
     - as the first
     - -17.0
     - as the first

Diagnosis
=========

Timing lies within the 50 ps target, but the floorplan did not hold. The
fences were regions with their registers added directly to the region, and
neither the global placer nor the legalizer read them: 101 of the 387 input
registers sat 80 um and more east of the west column, close to T0. The soft
channel blockages kept the global placer's logic out, but legalization after
repair pushed 36 gates into the channel between T0 and T1.

Both failing paths end in one long wire behind a single large buffer. The
write data of the delay lines is formed once in the west SRAM column and
crosses the spine to the east column in the same cycle as the window select.

Fix
===

Fences became groups of their regions, which the legalizer treats as fences
that no other cell may enter, so each now leaves a 4 um strip along its edge
of the die for the port buffers. The channel blockages became hard. Both
changes are in ``top_place_2``.

Not checked
===========

No clock tree and no routing. Slack rests on placement parasitics, ideal
clocks, the tiles' abstract views and the typical SRAM view, so every figure
here is an estimate. The early sign-off check of the SDC is in
``top_place_2``.
