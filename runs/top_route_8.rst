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
