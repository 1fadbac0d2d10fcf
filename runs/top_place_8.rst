=============================================
top_place_8: the pipelined RTL, placed at SS
=============================================

The top after the four RTL register stages that ``top_place_3`` to
``top_place_7`` called for (the registered delay-line write, the core reset
copies, the sample repeaters and the output collectors), with the floorplan
of ``top_place_7``. Synthesis gave 87,612 cells and 8,176 flip-flops, and the
outline grew to 879.12 x 219.78 um with the spine.

What the tools said
===================

::

    worst slack max -1122.6                       (after global placement)
    [INFO RSZ-0038] Inserted 748 buffers in 477 nets.
    [INFO RSZ-0032] Inserted 581 hold buffers.
    worst slack max -107.2
    tns max -211.2
    worst slack min 10.0
    top cells 95084 (8176 scan flops, 9115 buffers), cell area 12368 um2
    slvt share 13.6% of cells (12917)
    register sites: 640 of 640 pipeline registers (100.0%) within 1.0 um of their scripted sites in placed.odb

.. list-table::
   :header-rows: 1

   * - figure at SS, placed
     - ``top_place_7``
     - ``top_place_8``
   * - WNS (ps)
     - -243.6
     - -107.2
   * - TNS (ps)
     - -2,160.1
     - -211.2
   * - endpoints failing after repair
     - 1,334 at the tree (``top_cts_1``)
     - 12
   * - SLVT share
     - 17.5%
     - 13.6%

The delay-line write, the sample bus and the tile outputs no longer fail.
The worst path left ends at delay line 2's new write register
(``write_data[9]``, -107.2 ps), whose start was not read from the report,
and the error unit's power products follow at -32 ps.

Not checked
===========

This database was made with the tile's first abstract, on which the top's
pin access fails (``top_cts_1``), so it was not routed. The floorplan check
was not run on it. Its figures are placement estimates with ideal clocks.
