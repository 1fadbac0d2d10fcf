====================================================================
top_route_7: tiles on the top's tracks, east collector moved
====================================================================

The top rebuilt by ``make LEVEL=jizera_iqc THREADS=8 final`` in the main
build folder, on tile_route_4's views, at commit 21f48fd. Synthesis ran
again, since the settings file changed, and gave a netlist identical to
top_route_6's. The shared global route script changed too, in a part that
only the top runs, so the tile's global route stage was run again in a
clone of the build folder: its database is identical to tile_route_4's,
so every later stage of the tile hashes the same and was not run again.

Against top_route_6 it changes four things, each read from top_route_6's
routed database and sign-off run:

- **Tiles on the top's M5 tracks.** The tile's pins stand on whole M5
  pitches (48 nm) from its origin, while the M5 tracks begin 12 nm in. The
  top placed the tiles on whole pitches too, so every tile pin lay a
  quarter pitch off the top's tracks, and the router reached each through
  M6 and M7 jogs. Where an M7 supply strap runs over the pin, the jogs
  shorted against it: top_route_6's seven routing violations, its LVS
  short and its one judged DRC marker (V5 spacing at T5's north edge).
  The floorplan script now shifts every tile by the remainder, read from
  the tile's first M5 pin and the top's tracks (``tiles shifted by 0.012 um
  onto the M5 tracks``).
- **No rows in the channels.** The floorplan script compared the height of
  each row with the tiles' without a tolerance, so the row at the tiles'
  foot stayed in every channel, and top_route_6 placed two sample repeater
  flops on it (the floorplan check failed on its final database).
- **Output column clocked later.** The output column was balanced at
  global route to arrive 50 ps ahead of the tree, and routed it came out
  55.4 ps ahead of the mean. The clocks check failed on the port skew
  (65.5 ps against 50 ps at ``out_yq[26]``, 176 of 792 port registers
  over), and the collector's words to the column lost that time. The
  output column's lead is now 10 ps, and the input column keeps 50 ps,
  which holds its ports' hold at FF (+13.4 ps in top_route_6).
- **East collector in the middle of its half.** Beside the spine, its
  words ran about 500 um to the output column and missed setup by 29.9 ps,
  and by 59.9 ps through the output registers' reset gate, while the paths
  from its tiles into it had +230.6 ps. It now stands under the channel
  between T5 and T6.

Placement and clock tree
========================

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_6
     - top_route_7
   * - registers placed by script
     - 1,862 in 58 columns
     - 1,862 in 58 columns
   * - setup at SS, placed, ideal clocks
     - +0.2 ps
     - +11.7 ps
   * - hold, placed
     - +10.1 ps after 473 hold buffers
     - +10.1 ps after 482 hold buffers
   * - floorplan check, placed
     - fails (logic in the channels at 367.79 and 507.49 um)
     - passes
   * - tree, group means before and after padding
     - 214.6 to 713.5, then 607.6 to 682.8 ps (622 pads)
     - 178.7 to 716.3, then 618.2 to 684.5 ps (605 pads)
   * - tree step's repair, setup and hold
     - -90.7 to +0.1 ps, -63.6 to +10.0 ps, 5,864 hold buffers
     - -94.9 to +0.2 ps, -63.1 to +9.8 ps, 6,071 hold buffers

Global route
============

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_6
     - top_route_7
   * - overflow
     - 0
     - 0 (14.55% of the resources)
   * - setup at SS after balancing the tree on its parasitics
     - -334.4 ps
     - -164.8 ps
   * - setup after repair, before legalization
     - -25.9 ps (889 cells resized, 33 buffers)
     - -24.3 ps (606 cells resized, 318 of them to another Vt, 41 buffers)
   * - at the end: setup, TNS, hold
     - -73.8 ps, -162.4 ps, +9.9 ps
     - -42.5 ps, -115.7 ps, +9.6 ps
   * - hold buffers at global route
     - 570
     - 772

Detailed route
==============

The router took 1 h 19 min at a 41.1 GB peak and left no violation, against
2 h 1 min and 7 violations in top_route_6. The first pass is much as
before, but the tail is gone: top_route_6 needed some 60 iterations to take
its last 50 violations, mostly M6 jogs and M7 pieces at the tile pins, down
to 7, and top_route_7 ended after the fourth.

::

    iteration       top_route_6   top_route_7
    0                    23,833        24,545
    1                     3,187         3,302
    2                     2,246         2,194
    3                        88           110
    4                        53             3, then 0
    last (about 60th)         7             -

ECO
===

Routed and extracted, the top's own timing on the tile's views read setup
-42.6 ps at SS (35 endpoints, TNS -304.1 ps) and hold -5.2 ps (top_route_6:
-111.1 ps and -4.7 ps). The Vt-only ECO swapped 46 cells and took setup to
+5.2 ps with no wire changed. It found no hold path with a cell left to
slow down.

Timing, routed and extracted
============================

The top's own timing on the tile's views (``make routed-report``):

::

    ss: setup worst slack 5.2 ps, tns 0.0 ps; hold worst slack 2.2 ps
    tt: setup worst slack 100.9 ps, tns 0.0 ps; hold worst slack -2.6 ps
    ff: setup worst slack 148.5 ps, tns 0.0 ps; hold worst slack -5.2 ps

Flat timing over both netlists and SPEF files (``scripts/flat_timing.sh``,
``func``):

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_6
     - top_route_7
   * - setup at SS
     - -85.0 ps, TNS -4,344.6 ps
     - -81.9 ps, TNS -3,564.5 ps
   * - setup, tile to top, at SS
     - +230.6 ps
     - +313.8 ps
   * - hold at SS, TT, FF
     - -3.5, -0.5, -4.7 ps
     - +2.2 ps at SS, -5.2 ps at FF (TT: -2.6 ps in the top's own timing)
   * - the top's registers' clock at SS
     - 510.8 to 614.4 ps, mean 576.3 ps
     - 544.2 to 607.7 ps, mean 579.3 ps

The worst setup path in flat timing is still the tap broadcast into the
tiles. ``coef_taps[271]`` leaves the spine through two BUFx5, the second of
which drives 85.2 fF over four tiles' pins, and the wire to T0's pin takes
646.0 ps. The top's own timing ends the path at T0's pin with the view's
setup arc and reads it within its +5.2 ps, so that the two disagree by
87 ps on these paths. The collector's words to the output column, the worst
paths of top_route_6, now pass.

The hold misses at FF are all on scan shift paths inside the regressor and
at ``tile_reset_n[4]``, from one flip-flop's output to the next one's scan
input through a short wire. None of their cells is SLVT, and the Vt-only
ECO slows a path only by swapping SLVT cells to LVT (its log: ``0 cells to
LVT for hold``), so only added delay cells, which means routing again, can
mend them.

Sign-off
========

A whole ``signoff run signoff/jizera_iqc.toml -j 12 --record`` was made
on this run's final database at commit d1d0796 (the flow of 21f48fd, with
the top's views copied from this run). It read the pending list of
top_route_6, so each check that now passes, but still had a pending row,
fails with ``nothing fails under the pending row``. Those rows were removed
after the run had read the list:

- lvs: every other item passes, with no short (top_route_6: one short
  joining VDD, VSS and two nets).
- drc: no marker in a judged rule on the 414 of 2,070 windows that the deck
  ran on (top_route_6: one V5 spacing marker at T5's pins). 384,039 markers
  lie in the 17 rules that the stock blocks break too.
- slack: setup passes at SS in ``func`` and ``shift`` on the tile's views.
  Hold misses at TT (-2.6 ps, 7 endpoints) and FF (-5.2 ps, 12 endpoints).
- electrical: 17 pins over the 0.32 ns slew limit at SS (14 at TT, 15 at
  FF), worst ``place18486/A`` at 0.474 ns (top_route_6: 25, 0.547 ns).
- power, parasitics, corners, macros, placement and grid pass. The power
  check counts 71.11 mW for the top's cells and 27.63 mW for the SRAMs at
  TT, with each tile at the 32.59 mW of its own run.

The project's other checks on this run:

- ``scripts/check_top_floorplan.tcl`` on the final database passes (no
  logic in the channels; top_route_6 failed on two repeater flops).
- Flat timing (``scripts/flat_timing.sh``): ``func`` fails setup at SS
  (-81.9 ps) and hold at TT (-2.6 ps) and FF (-5.2 ps); ``shift`` passes
  setup at SS (+623.9 ps) and FF (+713.1 ps), passes hold at SS (+2.2 ps)
  and fails it at FF (-5.2 ps). ``shift`` at TT was not run.
- clocks: every item passes. The port skew, which failed in top_route_6
  at 65.5 ps, is within its 50 ps, with the earliest port register 35.1 ps
  ahead of the mean at SS. Its pending row was removed.
- constrained, exceptions and sdc pass.
- The top's scan shift (``scripts/scan_shift.sh jizera_iqc``) passes on
  this run's final database: 40 chains return their patterns.
- ``scripts/check_top_views.py`` (the top's Liberty against flat timing,
  within 5 ps) fails on 9 of its 42 items, all at the scan ports, as in
  top_route_6: setup up to -51.4 ps at ``scan_in[4]`` at SS, clock-to-output
  -11.1 ps at ``scan_out[3]``. Every other port group agrees.

Pictures
========

.. image:: top_route_7.png

The routed top (``make routed-picture``): tiles, spine, SRAMs, bands, port
columns and the clock trunk.

.. image:: top_route_7_paths.png

The worst 10 setup paths at SS and hold paths at FF (``make
routed-paths``). The setup paths are the sample repeaters into T7, the step
select into the tap accumulators and one collector word to the output
column, all within +5.2 to +7.3 ps. The hold paths are the scan shift paths
in the regressor and at ``tile_reset_n[4]``. The picture's own timing
session reads them at -7.6 ps, 2.4 ps worse than the routed report and the
sign-off run (-5.2 ps). That difference was not traced.

Later checks of the sign-off run:

- ir passes: static drop VDD 1.34% and VSS 1.35% (9.39 mV and 9.42 mV) at
  the modelled bumps, with each tile at the 32.59 mW of its own run,
  against the top's 2.4% (top_route_6: 1.52% and 1.47%). With the tile's
  0.40% and 0.41% (tile_route_4) that is 1.74% and 1.76% against 3%,
  summed by hand.
- Flat timing in ``shift`` at TT: setup +680.6 ps, hold -2.6 ps.
- The routing check passes every item but the stale pending row (6 of 7),
  so the router's violations are gone at sign-off too. Its row had been
  removed from the pending list on the detailed route's and LVS's evidence
  before the check reported.
- ``scripts/ir_sum.py`` on the run's report passes: the top's drop at the
  tiles is 1.106% on VDD (``u_tile_6``) and 1.054% on VSS (``u_tile_2``),
  1.506% and 1.467% with the tile's.

The run ended after 1 h 58 min::

    SIGNOFF FAIL jizera_iqc (not signed off): 24 passed; failed: routing,
    drc, lvs, clocks; open: slack, electrical; not applicable: frozen,
    antenna, faults, record

Every failed check fails only on its stale top_route_6 row, and those rows
are off the pending list now. What stays open is slack (hold at TT and FF
in the sign-off's timing on the tile's views, and setup in flat timing) and
electrical. Its figures are in ``runs/signoff.csv`` (setup +5.2 ps, hold
-5.2 ps, 374.43 mW).
- ``scripts/check_figures.py`` passes (10 items; register sites 639 of 640
  within 1 um, SLVT share 18.2%).
