=============================================================
top_place_6: SRAMs as in the floorplan document, channel leak
=============================================================

``top_place_5`` with the SRAMs back in the arrangement of the floorplan
document: delay lines 0 and 1 and the log in the west column, delay lines 2
and 3 in the east column. Everything else is as in ``top_place_3``, apart
from the legalizer reach of 200 um across and 100 um up.

What the tools said
===================

::

    worst slack max -567.4                        (after global placement)
    worst slack max -195.8
    tns max -4034.4
    worst slack min 10.0
    register sites: 640 of 640 pipeline registers (100.0%) within 1.0 um of their scripted sites in placed.odb
    top cells 94201 (7226 scan flops, 9511 buffers), cell area 12208 um2
    slvt share 17.4% of cells (16436)
    FAIL 9 cells other than buffers in the channel at 503.17 um     (global placement)
    FAIL 39 cells other than buffers in the channel at 503.17 um    (placed)

Every figure equals ``top_place_3`` to the tenth of a picosecond, so the
flow is repeatable and the wider legalizer reach changed nothing here. The
worst paths are those of ``top_place_3``.

Diagnosis
=========

The floorplan check fails already on the global placement, which CI runs:
the soft blockage between the spine and T4 keeps most, but not all, of the
spine's logic out, and the legalizer adds more.

Fix
===

The floorplan removes the rows inside every channel, over the height of the
tile row, so that nothing can be legalized there (``top_place_7``). Repair
buffers that land over a tile are carried to the bands by the wider reach.
