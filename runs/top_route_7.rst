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
