===============================================
tile_place_1: first placed tile, 12% growth
===============================================

``iqc_tile`` through detailed placement and timing repair at 1.0 GHz, with
``scan_en`` timed over the shift cycle in the flow mode (see tile_gpl_1).
The core was sized with 12% growth over the scan netlist: 86.67 x 174.42 um,
die 87.75 x 175.50 um.

What the tools said
===================

After global placement, SS, placement parasitics, ideal clock::

    worst slack max 149.6
    tns max 0.0

Repair and the placed database::

    [INFO RSZ-0027] Inserted 520 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 37 BUFx2_ASAP7_75t_L output buffers.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 252 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 414 hold buffers.
    worst slack max 125.6
    worst slack min 10.0
    register sites: 2408 of 2408 pipeline registers (100.0%) within 1.0 um of their scripted sites in placed.odb
    cells 65392 (3304 scan flops, 2279 buffers), cell and tap area 8038 um2
    utilization 53.2% of a 15117 um2 core
    slvt share 20.5% of cells (13382)

The chains were stitched by location into four chains of 826 flip-flops,
and the floorplan check passed on the placed database.

Diagnosis
=========

Timing and the register sites hold. The area, though, grew only 3.6% from
the scan netlist (7,762 um2, LEF areas) to the placed tile (8,038 um2 with
taps, port buffers and hold buffers), against the 12% that sized the core.
The clock tree is expected to add about 1.5% (some 200 buffers for 3,304
flip-flops and 103 clock gates), hold repair against the real tree about 2%
and repair after routing about 1%, so this core would end near 56% routed,
below the 58% target. The layout picture also shows an empty band above the
last row of FIR products.

Fix
===

Growth set to 8% (1.036 measured, times about 1.045 expected from the tree,
hold and routing), and the FIR product band widened from 0.385 to 0.85 of
the core height to 0.40 to 0.92. See tile_place_2.

Not checked
===========

No clock tree and no routing. Hold repair ran on ideal clocks.

.. image:: tile_place_1.png
