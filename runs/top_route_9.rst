=======================================================================
top_route_9: sample repeaters placed, tiles closed to M2-M4, shift hold
=======================================================================

The top rebuilt from its register placement by ``make LEVEL=jizera_iqc
THREADS=8 cts`` and then ``final``, in the main build folder, on
tile_route_4's views, with the flow of commit cacc79b (every stage's inputs
as at that commit) up to the ECO, and the final stage of 9272b53, which
drops the routing obstructions before the DEF (the first final stage
stopped the GDS stage: no layer for M2 to M4 blockages). Synthesis, floorplan, scan insertion and the grid hash
as in top_route_8 and were not run again. The global route scripts are shared with the tile; the tile's
global route stage was run again in a clone of the build folder after each
change to them and gave a database identical to tile_route_4's, so no later
stage of the tile ran again.

Causes read from top_route_8
============================

- **Setup on the sample inputs of T6 and T7** (-20.2 ps in the top's own
  timing, -37.9 ps flat). The placer put both halves' sample repeater
  registers beside the input column at the west edge, and the east half's
  words crossed the whole row, about 880 um, to T7 in one cycle, with the
  tile's input budget behind the pin (top_route_8's paths picture).
- **Slew at the ends of M3 wires through a tile** (22 pins at SS in the
  routed report). ``net38330`` ran on M3 from y = 28.7 to 202.5 um at
  x = 276.96 um, 0.56 um inside T2's east edge: in the 1 um margin that the
  global router's closure of M2 to M4 left open at each tile's edge, where
  the detailed router also threads the gaps between the tile's shapes.
- **Hold on a scan shift path** (-5.2 ps at FF). ``quadrature[7]`` in the
  error unit to ``tile_reset_n[4]/SI`` had +15.5 ps at global route, the
  launch's clock at 357.0 ps (early) and the capture's at 397.4 ps (late),
  and -5.2 ps routed, at 319.6 and 378.5 ps: the launch hangs on the
  spine's gated branch and the capture at the end of the east trunk, with
  only the clock root in common (3.0 ps of pessimism credit), so the
  estimate's error on either branch reaches the path whole. Read from
  top_route_8's global route database: the session's hold repair leaves
  about 7,700 scan inputs under 35 ps, nearly all between flops that share
  most of their clock.

Changes
=======

- ``flow/top_registers.tcl``: the sample repeater of each half stands in
  the south band under the middle of its half, nine columns over 40 um
  (each rail's 64 bits in two columns of 32, and the valid flop), ending
  3 um below the tiles; the east half's just west of the east collector.
- ``flow/block_layers.tcl``, ``flow/global_route.tcl``: M2 to M4 are closed
  to the global router over each tile's whole outline (the tile's pins are
  all on M5 and M6 at its north and south edges), and an obstruction on M2
  to M4 over each tile is written into the database before the pin access
  of the global route stage and kept to the detailed route (24
  obstructions).
- ``flow/global_route_hold.tcl``: after the hold repair, a scan input whose
  capture clock (late, less the pessimism credit) is more than 30 ps after
  its launch clock (early) and whose hold slack at FF is under 35 ps gets
  one ``BUFx2`` hold buffer in front of it for each 10 ps that it lacks.
  Tried first on top_route_8's global route database: 654 inputs, 1,260
  buffers in 24 s, ``tile_reset_n[4]/SI`` from +15.5 to +35.1 ps, setup
  unchanged.

Placement and clock tree
========================

The register script placed 2,376 registers in 76 columns (top_route_8:
1,862 in 58). Setup after global placement, on ideal clocks and placement
parasitics, was -40.1 ps (top_route_8: -14.2 ps), on the register file's
read path ``access_address[3]`` to ``core_read_data[10]``, inside the
spine; the capture word to the east repeater (``capture_yq[83]`` to
``repeater_yq[107]``) had +8.5 ps there, with one wire of 851 ps slew that
the later repairs cut.

After the tree, setup went from -70.1 to +0.7 ps. The hold repair stopped
with RSZ-0064 ("unable to repair all hold checks within margin") after 950
buffers, at -20.3 ps on ``u_sync_cfg_reset_to_core.meta/SI`` (top_route_8:
6,071 buffers, +9.8 ps).

Global route
============

0 overflow after 12 extra iterations (M2 38.8%, M3 23.1%, M4 31.2%, M5
5.4%, M6 10.7%, M7 0.1% of their resources).

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold
   * - first global route
     - -336.9 ps
     - -33.6 ps
   * - tree padded again on the route
     - -304.1 ps
     - -33.5 ps
   * - after the electrical repair and 3,974 tile-input buffers
     - -142.4 ps
     - -45.5 ps
   * - after the setup repair (top_route_8: -54.0 ps)
     - +0.1 ps
     - -45.5 ps
   * - after the hold session (top_route_8: +13.4 ps)
     - +0.2 ps
     - +7.7 ps

The hold session's repair stopped again with RSZ-0064 after 56 buffers, at
-7.2 ps on ``u_sync_cfg_reset_to_core.meta/SI``, whose launch
(``access_address[3]``) and capture share little of the tree; the
shift-path step then took 653 scan inputs with 1,292 buffers, that input
among them (+41.3 ps after). On the database that the stage wrote, at FF, 1
endpoint has under 10 ps of hold and 13 under the 15 ps margin; none at SS.
The top had 1,348 hold buffers from the global route stage against
top_route_8's 3,260.

Detailed route
==============

0 violations after the first pass's 25,336 (top_route_8: 23,117), in
1 h 46 min at 42.0 GB peak (top_route_8: 1 h 33 min, 40.9 GB).

ECO
===

Routed and extracted, the top's own timing on the tile's views read setup
-98.2 ps at SS (TNS -1,009.8 ps; top_route_8: -85.0 ps) and hold -1.0 ps.
The Vt-only ECO swapped 97 cells. Its own reading, taken before the swaps
were written, gave -13.9 ps with TNS -13.9 ps at ``repeater_yq[91]/D``. It
found 2 hold paths under 2 ps and no cell on them to slow down. On the
final database the routed report gives -13.9 ps with TNS -16.7 ps in the
top's own timing, the whole sign-off run's slack item finds 4 of 21,046
endpoints failing, and flat timing gives -17.5 ps with TNS -255.2 ps
(failing endpoints in flat timing not counted by this run). The global
route's +0.2 ps became -98.2 ps once routed.

The worst path in the top's own timing runs from ``capture_yq[67]`` in the
north quarter of the input column to the east half's repeater in the south
band: about 175 um down and 600 um east in one cycle. Its worst stage is
``net42147``, which the router took down the 4 um channel between T0 and T1
as 176.5 um of M3 at x = 97.03 um (0.09 um east of T0's edge, so outside the obstruction),
from y = 203.0 to 28.3 um: 257.2 ps for one buffer and its wire at SS.
Launch and capture share only the clock root (5.3 ps of pessimism credit),
the launch on the west trunk's end (615.7 ps, late) and the capture on the
east trunk's tap 4 (568.3 ps, early).

Timing, routed and extracted
============================

The top's own timing on the tile's views (``make routed-report``, run by
``make final``):

::

    ss: setup worst slack -13.9 ps, tns -16.7 ps; hold worst slack 12.4 ps
    tt: setup worst slack 97.4 ps, tns 0.0 ps; hold worst slack 6.4 ps
    ff: setup worst slack 151.2 ps, tns 0.0 ps; hold worst slack -1.0 ps
    ss: 42 pins over their slew or capacitance limit
    tt: 35 pins over their slew or capacitance limit
    ff: 34 pins over their slew or capacitance limit
    ss: clock latency at 8111 register pins 312.1 to 621.0 ps, mean 592.4 ps
    tt: clock slew at register pins at most 147.0 ps (u_sync_core_rst_n.meta/CLK)

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_8
     - top_route_9
   * - setup at SS at global route
     - -54.0 ps
     - +0.2 ps
   * - hold at global route, hold buffers
     - +13.4 ps, 3,260
     - +7.7 ps, 1,348
   * - setup at SS, routed, before and after the Vt ECO
     - -85.0 ps, -20.2 ps
     - -98.2 ps, -13.9 ps (TNS -16.7 ps)
   * - hold at FF and TT, routed
     - -5.2 ps, -4.5 ps
     - -1.0 ps, +6.4 ps
   * - pins over the slew limit at SS
     - 22
     - 42
   * - clock slew at register pins at TT
     - 48.4 ps
     - 147.0 ps (one net)

Flat timing over both netlists and SPEF files (``scripts/flat_timing.sh``,
``func``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - other items
   * - SS
     - -17.5 ps, TNS -255.2 ps, failing endpoints not counted (top_route_8:
       -37.9 ps, TNS -747.9 ps)
     - +12.4 ps
     - pass
   * - FF
     - +139.8 ps
     - -1.0 ps, one endpoint (top_route_8: -5.2 ps)
     - pass
   * - TT
     - +84.8 ps
     - +6.4 ps (top_route_8: -4.5 ps)
     - clock slew at the top's registers 147.0 ps at
       ``u_sync_core_rst_n.meta/CLK`` fails its 60 ps; the tiles' registers
       42.5 ps, the top's gates 23.9 ps and SRAMs 45.4 ps pass (a clock
       buffer's input, ``clock_pad_route_11634587/A``, has 171.6 ps)

The worst setup from the top into a tile is +16.9 ps (``u_tile_7``), from
a tile to the top +308.7 ps; hold from the top into a tile +116.4 ps.

What is left
============

- **Setup at SS**, -13.9 ps in the top's own timing, worst at
  ``repeater_yq[91]/D`` (4 of 21,046 endpoints fail in the sign-off run),
  and -17.5 ps in flat timing (the ECO section above). In the top's own
  timing the sample word from the north quarter of the input column to the
  east repeater crosses to the south band down the channel between T0 and
  T1, where the router laid 176.5 um of M3 with no buffer on it.
- **Slew**, 42 pins at SS. Every one of the worst 15 is the end of an
  unbuffered wire of about 175 um that runs north to south down a 4 um
  channel, between T0 and T1 (x = 97 to 101 um) or between T6 and T7
  (x = 800 um), on M3 (up to 185 um of it) or on M5 (up to 187 um):
  ``place23123/A`` at 605.0 ps (``net41187``, 177 um of M3 at
  x = 100.85 um), ``place23305/A`` at 499.3 ps on the worst setup path.
  With M2 to M4 obstructed over the tiles, the north-south traffic that
  crossed the tiles through their gaps now takes the channels, where the
  global route's repair did not buffer it. What the global route's
  parasitics gave for these nets was not read. Placing the repeaters in
  the south band added the north quarters' sample words to that traffic
  (top_route_8's repeaters stood beside the input column, where the words
  crossed in the column itself).
- **Clock slew**, 147.0 ps at TT at the core reset synchroniser
  (``u_sync_core_rst_n.meta/CLK``, limit 60 ps): its clock net
  ``net27444`` (7 sinks at the south edge under the spine) is driven by
  ``max_length27452``, a ``BUFx16f`` that the tree stage's
  ``repair_clock_nets`` put in the spine at y = 121.8 um, and runs 118 um
  down on M3, though the clock layers are M5 to M7. Why this net left the
  clock layers was not traced; top_route_8 had 48.4 ps at most.
- **Hold at FF**, -1.0 ps at the log SRAM's ``ren_in`` (its 50 ps hold
  requirement). The scan shift path of top_route_8 is mended: no scan input
  is among the worst hold paths.

The next run needs the sample words from the north quarters brought down
in the input column (or buffered in the channels), the channels' long
vertical wires kept on M5 to M7 with buffers, and the synchroniser's clock
net on the clock layers; each needs the top again from its global route or
register placement, about 3.5 hours to GDS.

Sign-off
========

A whole ``signoff run signoff/jizera_iqc.toml -j 12 --record`` was made on
this run's final database at commit 7f3d60f (2 h 21 min), with the top's views copied
from this run and the pending rows for slack and electrical set from the
routed report before it started. Its items:

- lock, rebuilt, size, design, equiv, structure, bench, coverage, gatesim,
  rtl, mutants, crossings, placement, grid, power, parasitics, corners,
  lvs, constrained, exceptions, sdc and macros pass.
- slack is open: setup -13.9 ps at SS in ``func`` (4 of 21,046 endpoints,
  ``capture_yq[67]`` to ``repeater_yq[91]``), hold -1.0 ps at FF in both
  modes (``log_slot[0]`` to the log SRAM's ``ren_in``).
- electrical is open: 42 pins over the 0.32 ns slew limit at SS, 35 at TT
  and 34 at FF, worst ``place23123/A`` at 0.605 ns, as in the routed
  report.
- ir, drc (no marker in a judged rule on the 414 of 2,070 windows that the
  deck ran on), routing, levels and goals pass as well.
- clocks fails: 17 of 8,176 clock pins over 60 ps at TT, worst
  ``u_sync_core_rst_n.meta/CLK`` at 146.96 ps. No pending row covered it,
  since the routed report's figure was read only after the run had
  started.

The project's other checks on this run:

- ``scripts/check_top_floorplan.tcl`` on the final database passes, with
  40 scan chains.
- ``scripts/check_figures.py`` passes (10 items; the top's register sites
  639 of 640 within 1 um, SLVT share 11.1%).
- The top's scan shift (``scripts/scan_shift.sh jizera_iqc``) passes: 40
  chains return their patterns.
- Flat timing in ``shift``: SS passes, FF misses hold by 1.0 ps, and TT
  fails only on the synchroniser's clock slew.
- ``scripts/check_top_views.py`` fails on 8 of its 42 items, all at the
  scan ports, within 5.4 to 7.2 ps against its 5 ps tolerance (top_route_7:
  9 items, up to 51.4 ps). Every other port group agrees.
- ``scripts/ir_sum.py`` on the run's report passes (9 items): the top's
  drop at the tiles is 1.108% on VDD (``u_tile_6``) and 1.056% on VSS
  (``u_tile_2``), 1.508% and 1.469% with the tile's, against 3%.

The run ended::

    SIGNOFF FAIL jizera_iqc (not signed off): 27 passed; failed: clocks;
    open: slack, electrical; not applicable: frozen, antenna, faults, record

Its figures are in ``runs/signoff.csv`` (setup -13.9 ps, 379.19 mW). A
pending row for the clocks check, with its figure and cause, was added
after the run.
