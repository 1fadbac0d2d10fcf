=====================================================================
top_route_11: long crossings on M7, far clock leaves split, SRAM hold
=====================================================================

The first start rebuilt the top from its clock tree database by ``make
LEVEL=jizera_iqc THREADS=8 final`` at commit faabdfa, on tile_route_4's
views, with synthesis, floorplan, scan insertion, grid, register placement,
placement and clock tree as in top_route_9 (their inputs did not change).
Its machine was shut down during the detailed route, and the build folder
was lost with it. The run was then made again on a new machine from an
empty build folder at commit b84ebe8 (the same flow; only records
changed): the tile first (``make LEVEL=iqc_tile THREADS=8 final``, 18:31
to 19:58, which gave tile_route_4's figures again, that run's record), then
``make LEVEL=jizera_iqc THREADS=8 final`` from synthesis (19:59 on). Its
global route stage printed the same lines as the first start's, figure for
figure, down to the hold session's; the figures below are from both. The
global route scripts are shared with the tile; the tile's global route
stage was run again in a clone of the build folder after each change to
them and gave a database identical to tile_route_4's.

Stage times of the second start: synthesis 1 min, floorplan to grid 9 min,
global placement 56 min (20:09 to 21:05, most of it in the timing-driven
repair), detailed placement 11 min, clock tree 21 min, global route and
repair 1 h 14 min (21:37 to 22:51) and the hold session 21 min (to
23:12); the detailed route began at 23:12.

Causes read from top_route_9
============================

- **Slew at the ends of band-to-band wires** (42 pins at SS in the routed
  report). Each of them ends a wire of about 175 um from a buffer in one
  band to a buffer in the other, down a 4 um channel on M3 or over a tile
  on M5. No cell may stand in a channel and none can stand over a tile, so
  the global route's repair put its buffers at the two ends and left the
  wire between them bare. The global router's layer assignment lays wires
  low: M7 held 0.06% of its resources in top_route_9. ``net41187``: 177 um
  of M3, 6.4 kOhm and 48 fF extracted (36 Ohm/um, as the platform's M3
  figure; 0.27 fF/um, against its 0.154), 0.605 ns of slew against
  0.322 ns on the global route's parasitics. Nine pins were still over the
  limit on the global route's parasitics after the tile-input buffers,
  whose own repair runs on placement parasitics
  (``electrical_tile_inputs.rpt``), and nothing repaired them there.
- **Setup at SS**, -13.9 ps (TNS -16.7 ps) in the top's own timing after
  the Vt ECO, -17.5 ps (TNS -255.2 ps) in flat timing, worst at
  ``repeater_yq[91]``: the same kind of wire, 176.5 um of M3 down the channel between T0 and T1,
  257.2 ps for one stage.
- **Clock slew at TT**, 147.0 ps at ``u_sync_core_rst_n.meta/CLK``. The
  leaf net ``net27444`` (7 registers at the south edge under the spine)
  hangs on ``max_length27452`` in the middle of the spine, up to 117.7 um
  from its sinks. It is a clock net by type, and its global route guides
  were on M2 and M3 only: the global router gives the clock layers only to
  the clock nets that it finds to be non-leaf nets. Read on the tree's
  database, one more leaf reaches that far (104.4 um,
  ``clknet_4_9__leaf_clock_tap_center_net_regs``); every other leaf
  reaches at most 58 um.
- **Hold at FF**, -1.0 ps at the log SRAM's ``ren_in`` (50 ps hold
  requirement): +7.7 ps at global route after the repair's 15 ps margin.

Changes
=======

- ``flow/block_layers.tcl``: over each tile's interior, clear of its pin
  edges by 4 um, M5 is closed to the global router as well as M2 to M4;
  in each channel between two tiles, M2 to M5 are closed, reaching 1 um
  into the tiles on either side, and the detailed router gets an
  obstruction on M3 (30 obstructions in all, 6 of them in the channels;
  the stage's message still says "on M2 to M4").
- ``flow/global_route.tcl``: before the pin access, a register leaf whose
  farthest sink lies more than 80 um from its driver gets a ``BUFx12`` at
  the centre of its sinks; after the tile-input buffers, one more
  electrical repair round on the global route's parasitics.
- ``flow/global_route_hold.tcl``: an SRAM input with under 35 ps of hold at
  FF and over 100 ps of setup at SS gets the shift paths' hold buffers,
  one for each 10 ps that it lacks.

top_route_10 (stopped)
----------------------

The first run of these changes (commit c852253) closed each channel edge
to edge. The global router reduces only the gcells that lie wholly inside
a region, and at 0.57 um a side the gcell column that straddles a tile's
edge and a channel lay in neither region. Its globally routed database
(``grt_setup.odb``) read by a probe of the global route guides still had 35
vertical runs of over 120 um on M5 in those columns (x = 97.185 um beside
T0's edge at 96.942 um, 101.175 um beside T1's at 101.1 um, and so on at
every channel), and 18 at tiles' edges. It was stopped a minute into its
detailed route, and the channel's closure now reaches 1 um into the tiles.

Global route
============

Both leaves were split (``BUFx12`` at (461.0, 96.7) and (448.5, 27.1)).
0 overflow; M2 41.6%, M3 23.7%, M4 32.9%, M5 9.8%, M6 10.8%, M7 0.9% of
their resources (top_route_9: M5 5.4%, M7 0.06%).

The same probe on this run's database: vertical runs of over 120 um lie
on M7 (40 over tiles, 26 in channels; top_route_9: 0 and 0), against 66 on
M3 and 15 on M5 in channels and 12 on M5 over tiles in top_route_9. The
probe merges a net's guides on one layer at one x, so short guides at both
ends of a run at the same x count as one long run. It lists 17 such runs
on M3 and M5 in or beside the channels, on 11 nets, each of which also has
an M7 run; three of them (``net39934``, ``net42226``, ``net41571``) were
read guide by guide, and each crosses on M7 with M3 and M5 guides of at
most 10.6 um at its ends. The other eight were not read one by one.

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold
   * - first global route
     - -500.1 ps (top_route_9: -336.9 ps)
     - -26.8 ps
   * - tree padded again on the route (169 pads)
     - -513.9 ps
     - -28.8 ps
   * - after the electrical repair, 3,975 tile-input buffers and one more
       round (247 buffers on 168 nets)
     - -155.2 ps
     - -40.0 ps
   * - after the setup repair
     - 0.0 ps
     - -40.0 ps
   * - after the hold session
     - +0.2 ps
     - +7.4 ps

Pins over the slew limit on the global route's parasitics: 16 after the
tile-input buffers, 0 after the added round (top_route_9 left 9). The
first global route's worst path (-500.1 ps) was not read; in
top_route_10, whose first global route gave -593.3 ps, it ran through a
wire of 527.9 ps and 75.3 fF that the router had taken round T3 through
the spine and along the south band (whether top_route_9's first global
route took the same way was not read), and which the electrical repair
buffers.

The hold session's repair stopped with RSZ-0064 after 22 buffers at
-1.6 ps on ``u_sync_cfg_reset_to_core.meta/SI`` (top_route_9: 56 buffers,
-7.2 ps); the shift-path step then took 661 scan inputs and 109 SRAM
inputs, with 1,466 buffers.

Detailed route (second start, stopped)
======================================

The detailed route of the second start began at 23:12 on ``grt.odb``. Its
first pass ended with 24,971 violations, as the first start's did, after
about 80 minutes (the pass alone; the first start on the earlier machine
was in its second iteration 55 minutes after its route began). The second
iteration had reached 20% with 18,887 violations after 20 minutes, at
39.3 GB, when it was stopped at 01:02 for the end of the working session,
since at that pace the route would have ended after it. No routed figure
of top_route_11 exists: the ECO, final stage, views, routed report, flat
timing and sign-off run were not made. The build folder of this start
holds its databases up to ``grt.odb``.

On this machine a rebuild from an empty build folder took 1 h 27 min for
the tile and 3 h 13 min for the top from synthesis to ``grt.odb``, and the
top's detailed route runs longer than on the earlier machine, so the next
attempt starts from this start's ``grt.odb`` where the build folder is
kept, and otherwise needs a working session for the rebuild and the route
alone.
