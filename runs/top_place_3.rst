====================================================================
top_place_3: edge registers in their columns, delay-line writes fail
====================================================================

``jizera_iqc`` through detailed placement and timing repair with the input
and output registers in bit-ordered columns at the west and east edges and
the link data registers in the north band above the spine, all placed by
the register script. The channels had soft blockages. Outline, spine, SRAM
columns and tile row are those of ``top_place_1``.

What the tools said
===================

::

    worst slack max -567.4                        (after global placement)
    [INFO RSZ-0038] Inserted 606 buffers in 402 nets.
    [INFO RSZ-0094] Found 513 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1512 instances: 224 up, 3 up match, 0 down, 1285 VT
    [INFO RSZ-0032] Inserted 537 hold buffers.
    worst slack max -195.8
    tns max -4034.4
    worst slack min 10.0
    register sites: 640 of 640 pipeline registers (100.0%) within 1.0 um of their scripted sites in placed.odb
    top cells 94201 (7226 scan flops, 9511 buffers), cell area 12208 um2
    slvt share 17.4% of cells (16436)
    west_column: 386 registers, 0 outside
    east_column: 256 registers, 0 outside
    north_band: 128 registers, 0 outside
    FAIL 2 cells other than buffers in the channel at 96.93 um
    FAIL 39 cells other than buffers in the channel at 503.17 um

Worst paths at SS:

.. list-table::
   :header-rows: 1

   * - endpoint
     - start
     - slack (ps)
     - where the time goes
   * - ``g_line[3]`` SRAM ``wdata_in[30]``, east SRAM column
     - ``position`` register of the delay lines (named
       ``g_line[0].u_delay_line.write_data[49]`` after the net it drives)
     - -195.8
     - 5 buffers take the position select 310 ps west to the window
       multiplexers beside the input registers (x = 60 to 100 um), 4 gates
       of the select (250 ps), then one BUFx24 drives 76 fF, about 400 um of
       wire back east to the SRAM pin at x = 493 um, which takes 400 ps
   * - ``master_taps[284]`` (tap accumulator, upper bits)
     - ``step_shift[0]`` of the register file
     - -77.5
     - three buffer levels of 94, 48 and 47 loads (290 ps) spread the step
       shift to the 32 accumulators' shifters, then 20 gates of shift,
       add and saturation
   * - ``u_tile_7/in_yi[13]``
     - ``capture_yi`` in the west column
     - -37.6
     - about 780 um of sample bus to T7 against 838 ps at the tile pin
   * - ``g_rail[2].g_lag[1]`` regressor Farrow sum
     - its term register
     - -34.0
     - logic depth of the carry-save product, as in the tile

Diagnosis
=========

Putting the input registers in the west column, as the floorplan asks,
costs about 150 ps against ``top_place_1``, where the placer had left them
80 um further east. The delay lines write the window of the adapted position
at the edge after the input register, and the window multiplexers are pulled
west to the 384 input register bits, so the path goes west with the position
select and back east with the data within one cycle. Delay line 3, in the
east SRAM column, is farthest.

The soft blockage between the spine and T4 does not stop the legalizer,
because the spine's rows run on into the channel without a gap, and 39 gates
of the spine spilled into it.

Fix
===

All four delay lines move to the west SRAM column, nearer the input
registers, and the log to the east column, nearer the register port pins,
which are east of the clock pin. The channels become hard blockages again,
and the legalizer's reach is widened to 200 um across and 100 um up so that
repair buffers left over a tile reach a band (``top_place_4``).

The delay-line write remains a single cycle from the input register to the
SRAM. A register on the multiplexed window in the spine would cut it. That is an
RTL change: the write one edge later and a read lag of 7.

Not checked
===========

No clock tree and no routing. Slack rests on placement parasitics, ideal
clocks, the tiles' abstract views and the typical SRAM view, so every figure
is an estimate.
