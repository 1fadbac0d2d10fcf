====================================================================
top_place_5: all delay lines west, soft channels, reset fanout fails
====================================================================

``top_place_4`` with soft channel blockages again: all four delay lines in
the west SRAM column, the log in the east column, edge registers in their
columns, legalizer reach 200 um across and 100 um up.

What the tools said
===================

::

    worst slack max -1246.7                       (after global placement)
    tns max -150105.6
    [INFO RSZ-0094] Found 845 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 483 hold buffers.
    worst slack max -374.7
    tns max -1457.1
    worst slack min 10.0
    top cells 93694 (7226 scan flops, 9004 buffers), cell area 12047 um2
    slvt share 16.8% of cells (15782)
    west_column: 386 registers, 0 outside
    FAIL 25 cells other than buffers in the channel at 503.17 um

Global placement gave exactly the slack of ``top_place_4``, so the blockage
type does not reach the global placer. The loss of 680 ps against
``top_place_3`` comes from moving the delay lines.

Worst paths at SS:

.. list-table::
   :header-rows: 1

   * - endpoint
     - start
     - slack (ps)
     - where the time goes
   * - ``out_yi[38]``, east column
     - ``core_reset_n`` (reset synchronizer output)
     - -374.7
     - 10 buffers (420 ps) take the synchronous reset across the die to the
       reset gate of the output register, which was placed 543 um from it,
       and the last wire takes 614 ps and a setup of 222 ps at its slew
   * - ``out_xq[35]``, east column
     - ``core_reset_n``
     - -229.9
     - the same reset tree, then 4 buffers over 373 um
   * - regressor ``g_rail[0].g_lag[0]`` Farrow sum
     - its weight register
     - -106.2
     - 26 stages, 6 of them buffers. The 134 registers of this Farrow unit
       are spread over 80 x 70 um in the north of the spine, beside delay
       line 0

Diagnosis
=========

With every delay line in the west column the regressor, which reads all
four, is stretched along the column, and the spine's logic crowds its west
half. The synchronous core reset reaches every register of the top and all
eight tiles from one flip-flop in one cycle. It was not critical in earlier
runs, so its slack depends on where the reset gates of the edge registers
land.

Fix
===

The SRAMs go back to the arrangement of the floorplan document (delay lines
0 and 1 and the log west, 2 and 3 east), which gave the better slack, with
soft channels (``top_place_6``). The reset fanout and the delay-line write
are single-cycle paths across the die in the RTL and are reported for an
RTL change: a registered copy of the reset for each edge column and for the
tiles, and a register on the delay lines' multiplexed write word.
