====================================================================
top_route_6: the top rebuilt from synthesis on tile_route_4
====================================================================

The top rebuilt by ``make LEVEL=jizera_iqc THREADS=8`` from synthesis to
the final stage in the main build folder, on tile_route_4's views. Every
stage of both levels hashes to the flow of commit 66690c7: synthesis to
detailed route ran at commit 6afb9a2, whose files for those stages are the
same, and the ECO and the stages after it at commit 09b3f54 (ECO and final,
below). Against top_route_5 it changes two things, each read from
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

A probe of the routed database's supply wires at the first short found the
VSS strap on M7 at x = 240.568 to 241.112 um, which the short's 32 nm lies
within, 0.1 to 0.25 um above the tile's edge. The net's own wire pieces there
were not read, so why the router leaves an M7 shape on the strap where it
reaches the pin below stays open.

ECO and final
=============

The ECO stage's stub repair left the seven violations, since each path it
would remove touches a tile pin (``u_tile_2/in_yi[11]``,
``u_tile_4/coef_taps[292]`` and the like). So the violations lie where the
router reaches the tiles' M5 pins, 0.18 um inside the tile's edge, and the
M7 piece that it leaves overlaps or crowds the top's supply strap. That is
read from the ECO's messages and the coordinates, not from the wires
themselves.

Routed and extracted, the ECO read setup -111.1 ps at SS (TNS -1,285.1 ps)
and hold -4.7 ps. The Vt repair then swapped 166 cells to SLVT on 148
failing endpoints, with no wire changed, and left setup at -59.9 ps (TNS
-104.9 ps) and hold at -4.7 ps. The hold repair found 8 paths under 2 ps
but no SLVT cell on them to slow down: their cells are LVT already.

The first try of this stage let the resizer's last pass size 9 cells up
(6 up, 3 up to a matching cell) besides 171 Vt swaps. It reached -29.9 ps,
but the grown cells overlapped their neighbours and the filler stage
stopped on DPL-0033. The stage now leaves that pass and pin swaps out and
takes back any change that is not a Vt twin (commit d23139f).

The swaps made in the resizer's session also cost every net of a swapped
cell its wires: the global router's callback on a changed cell drops them.
The first database written that way left 374 nets unrouted, which flat
timing's check of parasitics on every loaded net found (374 nets without)
before any other check read it. The stage now writes the swaps to a script
and makes them on the routed database in a session of its own, which counts
the routed nets before and after (106,309 kept, commit 09b3f54). The figures
below are of that database.

A check run in the meantime (``make -s top-routed-check``) left
``THREADS`` to its default, so the stage hashes differed from the build's
``THREADS=8`` and make began the top again from synthesis. It was stopped
in the grid stage, before it wrote ``pdn.odb``. The four stage hashes were
written again for ``THREADS=8``, and the grid stage run again in a scratch
folder on the rewritten scan database gave a ``pdn.odb`` identical to the
build's, so every later stage stands as built. The stage hash now takes the
thread count whether it is given or not (commit 66690c7).

Routed and extracted
====================

Flat timing over both netlists and SPEF files (``scripts/flat_timing.sh``)
on this run's final database, every mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - ``func`` SS
     - -85.0 ps, TNS -4,344.6 ps
     - -3.5 ps
   * - ``func`` TT
     - +66.5 ps
     - -0.5 ps
   * - ``func`` FF
     - +136.4 ps
     - -4.7 ps
   * - ``shift`` SS, TT, FF
     - +633.5, +687.9, +718.0 ps
     - -3.5, -0.5, -4.7 ps

The clock-pin slew at TT passes at every register, clock gate and SRAM pin
(top registers 50.6 ps, tile registers 42.5 ps, SRAM pins 45.5 ps). The top's
registers arrive at 510.8 to 614.4 ps at SS (mean 576.3 ps), the tiles' at
552.3 to 695.0 ps (mean 602.6 ps). Paths from the tiles into the top now have
+230.6 ps at SS (top_route_5: -52.8 ps into the collectors), so the
collectors' move did what it was for.

The top's own timing on the tile's views reads setup -59.9 ps at SS (TNS
-104.9 ps) and hold -3.5 ps at SS. Its worst setup and hold paths
(``make routed-paths``):

.. image:: top_route_6_paths.png

::

    setup -59.9 ps: output_reset_n -> out_yi[58]
    setup -29.9 ps: collected_yq[2] -> out_yq[2]
    setup  -9.0 ps: collected_yq[30] -> out_yq[30]
    setup  -6.1 ps: repeater_yi[107] -> u_tile_7/in_yi[19]
    hold   -6.7 ps: access_address[1] -> u_log.u_log_memory.u_macro/raddr_in[0]   (FF)
    hold   -4.3 ps: access_address[0] -> u_sync_cfg_reset_to_core.meta/SI        (FF)

What limits setup now, read from the paths:

- **Collector to output column.** The east half's collector stands under
  T4, and the words of rails ``yi`` and ``yq``, whose output registers are
  in the upper half of the east column, climb the channel beside T5 to the
  north band and run east along it (the picture). The output column's
  registers clock at 498 ps at SS against the collector's 618 ps, 120 ps
  earlier, since the port columns lead the tree. The output register's reset
  gate (a NOR of ``output_reset_n`` and the collector's word) was placed by
  the collector, so its 500 um wire to the column ends in a BUFx3 that takes
  242.8 ps.
- **Tap broadcast into the tiles (flat only).** ``coef_taps[216]`` to T1's
  tap register: a BUFx5 drives 87.9 fF over four tiles' pins, and the wire
  to T1 takes 636.2 ps in flat timing. The top's own timing, which ends the
  path at the tile's pin with the view's setup arc, reads it within its
  -59.9 ps.
- **Hold.** The misses are on the log SRAM's read address and on scan shift
  paths whose cells are all LVT, so the Vt-only ECO has nothing to slow
  down; they need added delay cells, which means routing again.

The next attempt would place the output register's reset gate with the
register (a column of the east edge), move the east half's collector east
by the output column's lead, and route the tap broadcast in the north band
with its repeaters placed, not legalized from over the tiles.

Sign-off, in part
=================

A whole ``signoff run`` was made later (Whole sign-off run, below). Before
it, a run with ``--only size,placement,grid,power,parasitics,electrical,slack,
corners,clocks,ir,lvs,macros,constrained,sdc,exceptions`` (its own
``--out``, so no sign-off verdict) gave:

- size, placement, grid, power, parasitics and corners pass. The power
  check counts each tile with the 32.59 mW of the tile's own run.
- electrical: slew over 0.32 ns at 25 pins at SS (24 at TT, 23 at FF),
  worst ``place19654/A`` at 0.547 ns (top_route_5: 79 pins).
- slack: setup -59.9 ps at SS on 4 endpoints (TNS -104.9 ps,
  ``output_reset_n`` to ``out_yi[58]``); hold -3.5 ps at SS on 3 endpoints,
  -0.5 ps at TT and -4.7 ps at FF on 2, in ``func`` and ``shift`` alike.
- constrained, exceptions and sdc pass.
- ir passes: static drop VDD 1.52% and VSS 1.47% (worst 10.6 mV and
  10.3 mV) at the modelled bumps, with each tile at the 32.59 mW of its
  own run, against the top's 2.4%. With the tile's 0.40% and 0.41%
  (tile_route_4) that is 1.92% and 1.88% against 3%, summed by hand:
  ``scripts/ir_sum.py`` needs the run's report, which was not yet written.
  The pending row for IR is removed, since nothing fails under it.
- macros passes.
- lvs: one short that joins VDD, VSS, ``net21219`` and ``net23441``, made of
  the router's M7 shorts at the tile pins (``net21219`` touches a VSS strap
  by T4 and a VDD strap by T7), so the supplies are shorted through a
  signal net until those violations are mended.
- clocks had not finished when this record was written.

The project's other checks on this run:

- ``scripts/check_top_views.py`` (the top's Liberty against flat timing,
  within 5 ps): at SS and TT every port group passes except ``scan_*``
  (setup up to -49.5 ps at ``scan_in[30]``, clock-to-output -10.8 ps at
  ``scan_out[1]``), and at FF likewise (-41.0 ps), as in top_route_3, where
  unbuffered scan wires reach the tiles at high slew: the check fails on 9
  of its 42 items.
- ``scripts/check_figures.py`` passes (10 items; SLVT share 18.2%,
  adaptation loop 10 cycles).
- ``scripts/check_top_floorplan.tcl`` on the final database fails: two
  sample repeater flops lie in channels (``repeater_xi[53]`` at 277.51 um
  and ``repeater_yq[86]`` at 367.79 um); top_route_5 passed.
- The top's scan shift (``scripts/scan_shift.sh jizera_iqc``) passes on
  this run's final database: 40 chains return their patterns.

Whole sign-off run
==================

A whole ``signoff run signoff/jizera_iqc.toml -j 6 --record`` was made on
this run's final database at commit c901a6a (the flow of 66690c7, with the
top's views committed from this run). It took 2 h 9 min and ended::

    SIGNOFF FAIL jizera_iqc (not signed off): 24 passed; failed: drc, clocks;
    open: routing, lvs, slack, electrical; not applicable: frozen, antenna,
    faults, record

Its figures are in ``runs/signoff.csv``. Against the partial run:

- drc fails on one marker that the stock blocks have none of,
  ``V5.S.1-2-3`` (V5 spacing under 33 nm) at (698.06, 202.32) um, at T5's
  north edge among its ``coef_*`` pins, where the router's jogs reach the
  tile's pins (see the routing check). The other 386,621 markers lie in 17
  rules that the stock blocks break too, and the deck ran on 414 of the
  2,070 windows.
- clocks fails on the port skew at SS: 65.5 ps against 50 ps at
  ``out_yq[26]``, whose clock arrives at 510.8 ps against the mean of
  576.3 ps, with 176 of 792 port registers over. The output column was
  balanced at global route to arrive 50 ps ahead of the tree and came out
  55.4 ps ahead of the mean once routed. The pending row for it was added
  after the run had read the list, so the check counts as failed.
- routing is open with the detailed route's own 7 violations (5 M7 shorts,
  2 M7 spacing) at the tile pins, and lvs with its one short.
- slack, electrical, ir, power, macros and the rest are as in the partial
  run. The levels and goals checks pass.

The cause of the routing, LVS and DRC items was read from the routed
database after this run. The tile's pins stand on whole M5 pitches from its
origin (``flow/floorplan.tcl`` rounds them with the layer's LEF offset of
0), while the M5 tracks begin 12 nm in. The top placed the tiles on whole
pitches too, so every tile pin lay a quarter pitch off the top's M5 tracks.
``net23441`` reaches T2's ``in_yi[11]`` on M5 at x = 240.732 um, the track
west of the pin at 240.960 um, jogs east on M6, climbs to M7 for 0.096 um,
and drops back to the pin's M6 shape. That M7 piece lies inside the VSS
strap at x = 240.568 to 241.112 um. The next run shifts the tiles by the
12 nm remainder (the floorplan document, Top outline).
