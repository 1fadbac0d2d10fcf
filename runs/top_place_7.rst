=====================================================
top_place_7: no rows in the channels, placement check
=====================================================

``top_place_6`` with the rows inside every channel removed over the height of
the tile row, so that the legalizer has no site there. Soft blockages are
gone, and the legalizer's reach stays at 200 um across and 100 um up.

What the tools said
===================

::

    worst slack max -649.1                        (after global placement)
    [INFO RSZ-0032] Inserted 543 hold buffers.
    max displacement            84.4 u
    worst slack max -243.6
    tns max -2160.1
    worst slack min 10.0
    top cells 94164 (7226 scan flops, 9474 buffers), cell area 12214 um2
    slvt share 17.5% of cells (16456)
    register sites: 640 of 640 pipeline registers (100.0%) within 1.0 um of their scripted sites in placed.odb
    channels 4.16, 4.16, 4.16, 4.00, 4.00, 4.16, 4.16, 4.16 um
    7226 scan flops, 7226 stitched
    check_top_floorplan: pass

The floorplan check passes on the placed database for the first time: no
cell stands in a channel, every edge register is in its column, and the
eight chains hold 7,226 flops (seven of 1,016 to 1,022 on ``core_clk``, one
of 78 on ``cfg_clk``).

Worst paths at SS:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
     - cause
   * - delay line 3 SRAM ``wdata_in[26]``
     - -243.6
     - the multiplexed write word, as in ``top_place_3``
   * - ``out_yi[33]``, east column
     - -123.3
     - tile output bus across the die to the east column
   * - ``u_tile_7/in_yq[22]``
     - -113.0
     - sample bus from the west column to the far tile

Diagnosis
=========

Without rows in the channels, the spine's logic is packed a little tighter
and the paths that cross the die lost about 50 ps against ``top_place_6``.
Three single-cycle paths cross the die in the RTL: the delay lines' write
word, the sample bus from the west column to the eastern tiles, and the
tile outputs to the east column. The synchronous core reset is a fourth
(``top_place_5``).

Next
====

This database goes on through the clock tree and routing, so that the first
full pass shows the real violations. The RTL pipeline stages that the four
paths call for are made in parallel and come in with the next top run.
