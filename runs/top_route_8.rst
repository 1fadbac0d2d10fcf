====================================================================
top_route_8: tile inputs buffered, thin layers closed over the tiles
====================================================================

The top rebuilt from its global route stage by ``make LEVEL=jizera_iqc
THREADS=8 final`` in the main build folder, on tile_route_4's views. The
stages up to the clock tree hash as in top_route_7 and were not run again.
The global route scripts changed only in parts that the top runs; the
tile's global route stage was run again in a clone of the build folder and
gave a database identical to tile_route_4's, so no later stage of the tile
ran again.

Causes read from top_route_7
============================

- **Tile inputs without a slew bound.** The tile's Liberty view gives each
  input one setup and one hold value (``write_timing_model`` writes
  scalars), measured with a ``BUFx4`` at the pin, and sets no slew limit on
  its inputs. The top's electrical repair therefore left every net whose
  loads are all tile inputs as it was: on top_route_7's routed database,
  3,656 tile inputs had more than 150 ps of slew at SS, up to 1,451.7 ps at
  ``u_tile_0/coef_taps[271]``, after 485.1 ps of wire from a ``BUFx5`` that
  drives four tiles' pins (85.2 fF). The top's own timing ends such a path
  at the pin with the view's scalar; flat timing times the tile's first
  cells with the real slew, and read the tap broadcast 87 ps worse (-81.9
  ps against +5.2 ps).
- **Top wires through the tiles.** The tile's abstract obstructs only its
  own shapes. All 17 slew misses of top_route_7's sign-off run were at the
  ends of wires that the router threaded through the gaps between them, up
  the tile's right margin: ``net34446`` is M3 alone from y = 27.9 to
  202.4 um across T6 (5.6 kOhm from the extracted parasitics), with 472 ps
  of slew at its end against the 221 ps that the global route's parasitics
  gave.
- **Hold after routing.** Scan shift paths lost about 15 ps of hold between
  the global route (+9.6 ps at a margin of 10 ps) and the routed database
  (-5.2 ps at FF), where the Vt-only ECO had no SLVT cell to swap.

Over all top pins the global route's slews and the routed ones agree well
(median ratio 0.98 to 1.00 between 60 and 250 ps, 1.09 from 250 to 400 ps,
on 72,869 pins), so the estimate itself was not changed.

Changes
=======

- ``flow/block_layers.tcl``: M2 to M4 are closed to the global router over
  each tile, 1 um inside its edge, in the global route and hold sessions.
- ``flow/global_route.tcl``: after the electrical repair, a ``BUFx4`` just
  outside each tile input whose slew is still over 120 ps, then a repair of
  the wires up to them, on placement parasitics, with one incremental
  global route.
- ``flow/global_route_hold.tcl``: the hold margin at the top is 5 ps wider
  (15 ps).

Trials stopped before the run
=============================

Two trials of the global route stage were stopped and their causes fixed
before this run:

- Buffers inserted one by one on the global route's parasitics routed their
  nets again at each insertion and took the router's whole overflow count:
  the step had not ended after ten minutes. Inserted on placement
  parasitics, 4,064 buffers took 21 s.
- Buffering every tile input over 40 ps ahead of the electrical repair put
  4,120 buffers in, the sample inputs of T6 and T7 among them at the ends of
  their repeater chains, and setup at global route came out at -61.6 ps
  (``u_tile_7/in_yq[34]``, 136.3 ps through its buffer and the wire to it)
  against top_route_7's -42.5 ps. With 15 ps more hold margin, the hold
  repair found 7,870 endpoints (672 at top_route_7's margin) and had not
  ended its first iteration after 20 minutes. Ahead of the repair, 3,980
  tile inputs were still over 120 ps, so the buffers now come after it.
- With M2 to M4 closed over the tiles, the global route needed 12 extra
  iterations and ended with no overflow; the router's M4 resources fell
  from 73% to 62% of its tracks, M3's by 0.6% and M2's not at all.

Global route
============

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_7
     - top_route_8
   * - overflow
     - 0
     - 0, after 12 extra iterations of the first route
   * - clock group means before padding
     - 622.1 to 697.8 ps
     - 622.1 to 738.7 ps; the latest group, 48 write registers of delay
       line 3, sits behind ``clock_pad_41426865``, whose input wire
       (47.4 fF) took 217.7 ps with the pad on a falling edge at SS (read on
       the first trial's database after its setup repair)
   * - tile inputs buffered
     - none
     - 3,855 still over 120 ps after the electrical repair
   * - setup at SS after repair
     - -42.5 ps, TNS -115.7 ps
     - -54.3 ps, TNS -475.8 ps: the sample inputs of T6 and T7 from the
       east half's sample repeaters, ten buffers and about 700 ps of
       path each (``repeater_yq[110]`` to ``u_tile_6/in_yq[30]``)
   * - hold buffers, margin
     - 772 at 10 ps
     - 3,260 at 15 ps (2,666 endpoints under the margin)
   * - at the end: setup, TNS, hold
     - -42.5 ps, -115.7 ps, +9.6 ps
     - -54.0 ps, -530.6 ps, +13.4 ps

Detailed route
==============

The router took 1 h 33 min at a 40.9 GB peak and left no violation.

::

    iteration       top_route_7   top_route_8
    0                    24,545        23,117
    1                     3,302         3,541
    2                     2,194         2,393
    3                       110           128
    4                         3            10
    last                      0             0

ECO
===

Routed and extracted, the top's own timing on the tile's views read setup
-85.0 ps at SS (TNS -1,993.9 ps) and hold -5.2 ps. The Vt-only ECO swapped
177 cells and took setup to -20.2 ps (TNS -82.7 ps); it found 9 hold paths
under 2 ps and no cell on them to slow down. The global route's -54.0 ps
became -85.0 ps once routed, where top_route_7 kept its -42.5 ps.

Timing, routed and extracted
============================

The top's own timing on the tile's views (``make routed-report``):

::

    ss: setup worst slack -20.2 ps, tns -82.7 ps; hold worst slack 3.5 ps
    tt: setup worst slack 101.2 ps, tns 0.0 ps; hold worst slack -4.5 ps
    ff: setup worst slack 150.8 ps, tns 0.0 ps; hold worst slack -5.2 ps
    ss: 22 pins over their slew or capacitance limit
    tt: 19 pins over their slew or capacitance limit
    ff: 19 pins over their slew or capacitance limit

Flat timing over both netlists and SPEF files (``scripts/flat_timing.sh``,
``func``; ``shift`` was not run on this database). At TT it passes setup
(+85.5 ps), pulse width and every clock slew item (48.4 ps at the top's
registers, 42.5 ps at the tiles', 42.6 ps at the SRAMs), and misses hold by
4.5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_7
     - top_route_8
   * - setup at SS
     - -81.9 ps, TNS -3,564.5 ps, on the tap broadcast into T0
     - -37.9 ps, TNS -747.9 ps, on a sample input of T7
       (``u_tile_7/g_rail[2].g_lag[0].u_farrow.sample_b[4]``)
   * - setup, tile to top, at SS
     - +313.8 ps
     - +297.8 ps
   * - hold at SS, FF
     - +2.2 ps, -5.2 ps
     - +3.5 ps, -5.2 ps (TNS -9.1 ps)
   * - the top's registers' clock at SS
     - 544.2 to 607.7 ps, mean 579.3 ps
     - 530.6 to 616.6 ps, mean 571.9 ps

The tap broadcast no longer limits setup: ``u_tile_0/coef_taps[271]`` now
has a buffer at its pin, 20.1 ps of slew there on the global route, and
+246.4 ps in the top's own timing at global route. The worst setup in flat
timing is now 17.7 ps below the top's own (-37.9 ps against -20.2 ps),
where top_route_7's was 87 ps below.

``scripts/check_top_floorplan.tcl`` passes on the final database
(``make routed-check``): channels 4.00 to 4.16 um with no logic in them, the
spine at 49.0% of its rows, 40 scan chains.

What is left
============

- **Setup at SS**, -20.2 ps in the top's own timing and -37.9 ps flat, on
  the sample inputs of T6 and T7. They come from the east half's sample
  repeater registers, which the placer put beside the input column at the
  west edge (see the picture below), about ten buffers and 700 ps of path
  away from those tiles (``repeater_yq[110]`` to ``u_tile_6/in_yq[30]`` at
  global route). The repeaters are not placed by
  script, as the collectors are; placing them under the middle of their
  half is the next change, and it needs the top again from its register
  placement.
- **Hold at FF and TT**, -5.2 and -4.5 ps, as in top_route_7, on scan shift
  paths into ``tile_reset_n[4]`` and the like. The worst launches at
  319.6 ps of clock and captures at 378.5 ps at FF: the capture register's
  clock is 58.9 ps later than the launch's. The path has three hold
  buffers from the global route's repair at a 15 ps margin; how much of
  that skew the global route's parasitics showed was not read. The wider
  margin did not reach it and cost 3,260 hold buffers against 772.
- **Slew**, 22 pins at SS (top_route_7: 17), again at the ends of M3 wires
  through a tile: ``net38330`` into ``wire25775`` runs on M3 from y = 28.7 to
  202.5 um at x = 276.96 um, 0.56 um inside T2's east edge: in the 1 um
  margin that the global router's closure left open at each tile's edge,
  where the detailed router also takes the gaps between the tile's shapes.
  The next change is to close the whole outline (the tile's pins are all
  on M5 and M6), and an obstruction on M2 to M4 over each tile in the
  database itself, ahead of the detailed route. (An earlier version of
  this record put that wire 4 um inside T3; T3 begins at x = 281.68 um.)

Sign-off
========

No ``signoff run`` was made on this database: a whole run takes about two
hours, more than was left of the working session once the final database
was written. The committed views under ``views/jizera_iqc/``
stay those of top_route_7, whose whole sign-off run is recorded, so that a
sign-off run of a top built by the flow at this commit fails its rebuilt
check until the views are copied from the next whole run.

The ``delay line 0`` SRAM's tied pins (``wmask_in``, ``wen_in`` and
``ren_in``, constant in the RTL) carried 5.3 ns of slew at SS from one tie
cell over a long wire in top_route_7 (not read on this run). The fakeram's Liberty sets no
limit on them, so no check counts them, and being constant they time no
path; they are listed here as a weakness found by reading the slews.

Picture
=======

.. image:: top_route_8_paths.png

The worst 10 setup paths at SS and hold paths at FF over the routed top
(``make routed-paths``). Seven of the ten setup paths run from the east
half's sample repeater registers to T7's sample inputs (-20.2 to +5.1 ps);
one runs from ``master_active`` to a write register of delay line 0
(-4.3 ps). The picture shows where the sample paths start: the east
half's repeater registers stand beside the input column at the west edge,
so their words cross the whole row, about 880 um, to T7 in one cycle. The
hold paths are scan shift paths, the worst into
``tile_reset_n[4]``; the picture's own timing session reads it at -8.0 ps,
2.8 ps worse than the routed report, as in top_route_7 (not traced).
