=====================================================
top_route_2: the top with an 8 um SRAM halo, to GDS
=====================================================

The top rebuilt from synthesis on the frozen RTL with the SRAM halo at
8 um (``top_route_1``'s fix), the padded clock tree (``top_cts_2``), timing
repair after the tree and at global route, and the clock tree padded again
on the global route's parasitics. ``make LEVEL=jizera_iqc THREADS=8``.

Placement
=========

::

    top cells 94541 (8176 scan flops, 8572 buffers), cell area 12299 um2
    slvt share 13.3% of cells (12557)
    outline 898.560 x 224.640 um, aspect 4.0000:1
    gaps between tiles 4.16, 4.16, 4.16, 163.13, 4.16, 4.16, 4.16 um; spine 155.13 um wide between channels of 4 um
    setup at ss: wns -200.9 ps, tns -406.0 ps
    hold: worst slack 8.3 ps at ff, 24.0 ps at ss
    register sites: 640 of 640 pipeline registers (100.0%) within 1.0 um of their scripted sites in placed.odb

The worst endpoint is now a delay-line write register (delay line 2, east
of the spine), reached from the delay-line position register through a
select tree whose wires alone take about 450 ps at SS; five more endpoints
of the same bus miss by 29 to 55 ps.

Clock tree
==========

::

    clock core_clk before padding: group means 487.1 to 754.1 ps; registers 487.1 to 754.2 ps, mean 665.2 ps, 8098 pins
    target group mean 741.9 ps (259 groups)
    one pad adds 34.9 ps at SS
    clock core_clk after padding: 247 pads; group means 707.0 to 741.7 ps; registers 695.3 to 782.4 ps, mean 721.5 ps, 8098 pins
    register tree at SS: mean latency 725.9 ps at 8098 pins; tile internal latency 284.4 ps; tile pin target 441.6 ps
    u_tile_0: clock pin at 437.7 ps at SS, target 441.6 ps, 4 pad buffers
    u_tile_7: clock pin at 435.4 ps at SS, target 441.6 ps, 4 pad buffers

After the tree, setup was -257.5 ps and hold -157.0 ps; repair left setup
at -242.9 ps (two endpoints, the same write register) and hold at -57.3 ps
(514 hold buffers), placement parasitics.

Global route
============

No overflow (14.0% of the resources). On the global route's parasitics
the registers' clock arrivals spread again, from 686 to 825 ps at SS with
the placement estimate to 729 to 998 ps, since the tree was sized and
padded with M6's wire RC and the router takes M4 to M7. Setup read
-373.1 ps and hold -172.1 ps; hold repair on these parasitics had 1,849
endpoints and had not finished its first iteration after 30 minutes, so
the run was stopped. The tree is now padded again on the global route's
parasitics before any repair, with each tile's clock pin counted at its
internal latency (``flow/global_route.tcl``). A first attempt stopped in
``insert_buffer`` (signal 8 in the detailed placer's ``pointOffMacro``),
since the placer had not run in that session; the stage now runs it once
first. The third global route, as committed::

    worst slack max -373.1
    worst slack min -172.1
    clock core_clk before padding: group means 730.0 to 995.5 ps; registers 728.9 to 997.6 ps, mean 831.8 ps, 8116 pins
    target group mean 898.2 ps (267 groups)
    one pad adds 26.2 ps at SS
    clock core_clk after padding: 187 pads; group means 870.5 to 982.0 ps; registers 832.8 to 984.0 ps, mean 885.4 ps, 8116 pins
    worst slack max -259.8
    worst slack min -125.3

The 8,116 sinks now count the eight tile clock pins (at their arrival plus
the tile's 284.4 ps) and the ten SRAM clock pins. The two groups above the
target (the 1% share left out) stay up to 84 ps late. Setup repair on the
global route's parasitics took the worst slack from -201.8 to -68.6 ps
(389 endpoints to 5). Hold repair there had 1,745 endpoints and again did
not end its first iteration, in 10 minutes, so the top's global route now
repairs setup only, and hold is left to the routed database. After the
incremental route of the repaired nets::

    worst slack max -88.8
    tns max -1334.8
    worst slack min -125.3

No overflow, 14.0% of the resources, 1,582,239 um of wire, no antenna
violation in the global route.

Detailed route
==============

On 14 threads. The first pass stopped 20 minutes in, at 60% with 11,793
violations::

    Failed to find a path between pin u_log.u_log_memory.u_macro/rdata_out[22] and source aps:
    ( 617 664 3 ) (Idx) / ( 391020 42636 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net log_read_data\[22\] in worker of routeBox ( 387030 39900 ) ( 391020 43890 ).

Eighteen workers failed the same way, every one at an SRAM's pin edge: at
x = 387.03 to 391.02 um beside the three mirrored SRAMs of the west column
and at x = 506.73 to 510.72 um beside the two of the east column, from
y = 39.9 to 187.5 um. No cell stands within the 8 um halo, so the cause of
``top_route_1``'s stop was not the cells next to the pins.

Diagnosis
=========

The SRAMs' pins are 24 nm squares on M4 at the M4 track pitch, with their
centres at 0.012 + 0.048 k um in the macro. The M4 tracks lie at
0.012 + 0.048 n um from the die's origin, so an SRAM's pins meet the tracks
only if its origin is a multiple of 48 nm. The floorplan put the origins on
a 2.16 um grid counted from the core's corner, 0.54 um up, which left every
pin 12 nm off its track (the log SRAM at y = 39.42 um: pin centre
42.648 um, tracks at 42.636 and 42.684 um). Pin access then found planar
access at only 16 macro pins::

    #macroGenAp            = 31446
    #macroValidPlanarAp    = 16
    #macroValidViaAp       = 8016

and left the others to vias, which stack on one M3 or M5 track along the
pin edge.

Fix
===

The SRAM origins now lie on the 2.16 um grid counted from the die's origin
(``flow/top_floorplan.tcl``), which is still whole rows. In a trial on this
run's globally routed database, with the five SRAMs moved down 12 nm::

    #macroGenAp            = 25190
    #macroValidPlanarAp    = 642
    #macroValidViaAp       = 7390
    #macroNoAp             = 0

The top was rebuilt from its floorplan with the fix in ``top_route_3``.

Not checked
===========

No routed database, GDS or whole sign-off run of the top exists from this
run. Hold was left unrepaired after the tree's repair (-125.3 ps at the
global route); the ECO stage that would repair it on the routed database is
off by default, since its two trials on the tile failed (``flow/eco.tcl``).
