====================================================================
top_route_6: the top rebuilt from synthesis on tile_route_4
====================================================================

The top rebuilt by ``make LEVEL=jizera_iqc THREADS=8`` from synthesis to
the final stage in the main build folder, on tile_route_4's views (the
tile's stages all hash-consistent with the commit below), at commit
6afb9a2. Against top_route_5 it changes two things, each read from
top_route_5's worst paths:

- The output collectors and the delay lines' write registers are placed by
  the register script before global placement (the floorplan document,
  Collectors and write registers). top_route_5's placer had put the west
  half's collector beside the output column, about 800 um from T0 (setup
  -61.9 ps from T0's outputs, -53.5 ps into the collector's clock gate),
  and delay line 3's write register at the spine's south end, so that the
  capture words and the position select crossed the die in one cycle
  through the north band (-64.9 and -59.7 ps).
- The ECO stage repairs by swapping cells between the Vt flavors only
  (``flow/eco.tcl``). A swap leaves every pin where it was, so no wire
  changes and the routed database needs no routing again. A repair that
  adds cells needs the router again, and on the top that had taken the
  router over the whole top and stopped on DRT-1231 (a trial on
  top_route_3's routed database); top_route_5 left the repair out.

The trunk, the tree and every other setting are top_route_5's, now all
from the committed flow with no override (top_route_5 ran its tree on
top_route_4's placement with make overrides, renamed its trunk nets by
hand and kept tile_route_2's layout).

Placement
=========

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_6
   * - registers placed by script
     - 1,862 in 58 columns (1,410 before: 256 collector and 196 write
       register flops added)
   * - port buffers, repair buffers
     - 508 input and 398 output buffers, 263 repair buffers
   * - setup at SS, ideal clocks
     - +0.2 ps, TNS 0
   * - hold
     - +10.1 ps after 473 hold buffers

Clock tree
==========

The register tree before padding spreads over 214.6 to 713.5 ps (group
means), 622 pads bring the groups to 607.6 to 682.8 ps (mean 622.8 ps at
8,098 register pins), and the tiles' pins are set to 338.0 ps for their
internal 284.8 ps. top_route_5's tree came to 623.7 to 653.4 ps. The group
that stays latest at 682.8 ps is the north band's corner beside the west
column, where delay lines 2 and 3's write registers now stand farthest from
any tap of the trunk, which runs in the south band. The tree step's repair
took setup from -90.7 to +0.1 ps and hold from -63.6 to +10.0 ps with 5,864
hold buffers (placement parasitics).

Global route
============

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_5
     - top_route_6
   * - overflow
     - 0
     - 0 (14.98% of the resources)
   * - setup at SS after the global route, before repair
     - -300.5 ps
     - -295.7 ps
   * - setup after repair, before legalization
     -
     - -25.9 ps, at ``u_tile_7/in_yq[9]``, 632 endpoints repaired (889
       cells resized, 548 of them to SLVT, 33 buffers)
   * - at the end: setup, TNS, hold
     - -101.1 ps, -1,687.4 ps, +9.4 ps
     - -73.8 ps, -162.4 ps, +9.9 ps
   * - hold buffers at global route
     - 232
     - 570

TNS fell tenfold. Legalization took setup from -25.9 to -73.8 ps: the
repair's buffers over the tiles are carried into the bands, as in
top_route_5.

Detailed route
==============

The detailed route ran alone on the machine (14 threads, 2 h 1 min, 41.8 GB
peak). Its first pass left 23,833 violations (top_route_5: 24,679), again
mostly on M2 and M3: end-of-line keep-outs 6,096 and shorts 2,068 on M2,
metal spacing 1,615 on M3, and 2,635 and 2,195 rechecks on M2 and M3. Where
they lie was not mapped before the run, and the global route's adjustment
was the same 0.25 on every layer. M2 carries the most wire (473,668 um of
1,523,678 um after the first pass) and M7 the least (5,428 um). The passes
took the count to 3,187, 2,246, 88 and 53, then 43 to 45 for 25 passes,
and the stubborn-tile passes to 7, where the router stopped.

All seven lie on M7 where nets land on the tiles' pins, four at the tiles'
south edge (y = 30.2 to 30.5 um) and, new in this run, three at their north
edge (y = 202.2 to 202.4 um), where the ``coef_*`` pins stand. Five are
shorts and two are spacing violations, each against a VSS or VDD shape::

    Short          (575.872, 202.261) - (575.904, 202.411) on M7   VSS and net21219
    Short          (846.720, 202.261) - (846.752, 202.411) on M7   VDD and net21219
    Short          (240.960, 30.325) - (240.992, 30.475) on M7     net23441 and VSS
    Short          (834.880, 30.325) - (834.912, 30.475) on M7     VSS and net23944
    Short          (607.808, 202.165) - (607.840, 202.315) on M7   VSS and net35293
    Metal Spacing  (662.312, 30.197) - (662.336, 30.475) on M7     tile_xq[47] and VSS
    Metal Spacing  (845.912, 30.325) - (845.952, 30.475) on M7     net7132 and VSS

The supply shape that the router names lies within 0.1 to 0.4 um of a tile
edge, between the edge and the tile's first M6 supply pin (0.909 um inside
it), and at x = 240.96 um it falls inside the footprint of a VDD strap
(240.568 to 241.112 um) while the router names VSS. The shape has not been
found in the grid's own wires: it was not read from the routed database in
this run, and the cause is open.
