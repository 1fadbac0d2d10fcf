==================================================
top_route_3: the top with the SRAMs on the M4 tracks
==================================================

The top rebuilt from its floorplan with the SRAM origins on the 2.16 um
grid counted from the die's origin (``top_route_2``'s fix),
``make LEVEL=jizera_iqc THREADS=8 final``. It was started at the end of a
working session and stopped with it, in the global route stage. The next
session took it on from the tree's database (commit 3c2afda for the
global route and later stages).

Floorplan
=========

::

    u_adaptation.u_delay_lines.g_line\[0\].u_delay_line.u_macro MY at 379.836 166.320
    u_adaptation.u_delay_lines.g_line\[1\].u_delay_line.u_macro MY at 379.836 103.680
    u_log.u_log_memory.u_macro MY at 379.836 38.880
    u_adaptation.u_delay_lines.g_line\[2\].u_delay_line.u_macro R0 at 510.516 166.320
    u_adaptation.u_delay_lines.g_line\[3\].u_delay_line.u_macro R0 at 510.516 103.680

Every origin is a whole number of 48 nm M4 track pitches, so the SRAM pins
lie on the tracks. Die, spine and channels are as in ``top_route_2``.

Placement
=========

From the placement stage's log (the placement report script is run by
``make top-place``, not by ``make top-final``, so it was not run)::

    [INFO RSZ-0032] Inserted 556 hold buffers.
    worst slack max 0.8
    tns max 0.0
    worst slack min 9.5

against -200.9 ps (TNS -406.0 ps) in ``top_route_2``, whose worst
endpoints were delay line 2's write registers. The SRAMs moved by up to
1.62 um, and the placement around them with them.

Clock tree
==========

::

    clock core_clk before padding: group means 510.5 to 732.8 ps; registers 510.5 to 733.6 ps, mean 670.8 ps, 8098 pins
    target group mean 732.2 ps (259 groups)
    one pad adds 35.0 ps at SS
    clock core_clk after padding: 160 pads; group means 698.4 to 730.8 ps; registers 688.7 to 739.5 ps, mean 710.0 ps, 8098 pins
    register tree at SS: mean latency 714.5 ps at 8098 pins; tile internal latency 284.4 ps; tile pin target 430.1 ps
    u_tile_0: clock pin at 438.4 ps at SS, target 430.1 ps, 4 pad buffers
    u_tile_3: clock pin at 444.9 ps at SS, target 430.1 ps, 7 pad buffers
    worst slack max -145.5
    worst slack min -251.7

After repair (placement parasitics)::

    [INFO RSZ-0032] Inserted 125 hold buffers.
    worst slack max -46.6
    tns max -595.7
    worst slack min -137.4

Hold repair stopped at -138.6 ps on a scan input of delay line 0's write
register, with 125 buffers. The tile pins arrive 6 to 15 ps after their
target, since the trunk's chain alone reaches past it and pads only add
delay.

Global route
============

Three attempts on the tree's database, each restarted once its cause was
read:

1. The stage as it stood (setup and hold repair in one session, then the
   router's incremental mode for what the legalizer moved, as in
   ``top_route_2``), with hold repair now at the top too: setup repair
   ended at -95.6 ps, and hold repair, at 1,534 endpoints, had not ended
   its first iteration 17 minutes later. It was stopped.

   A probe on ``top_route_2``'s globally routed database, in a session of
   its own, opened the router's incremental mode and repaired hold at a
   margin of 0 ps: 2.5 minutes, 1,147 buffers, -125.3 ps to -4.7 ps,
   setup unchanged at -88.8 ps.
2. Both repairs inside the incremental mode, in one session: the
   incremental end stopped the stage::

       [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

   A full global route from scratch, tried on ``top_route_2``'s database
   in place of the incremental one, took setup from -88.8 to -325.7 ps
   and hold from -125.3 to -159.2 ps: the clock nets took other routes
   than the ones the tree was padded on. So routes are never redone from
   scratch after the padding.
3. The stage now in the flow: the first session routes, pads the tree,
   repairs setup outside the incremental mode, legalizes and routes what
   moved, as in ``top_route_2``, and writes its database
   (``flow/global_route.tcl``); a second session reads it with its routes,
   repairs hold inside the incremental mode and routes what the repair and
   the legalizer changed (``flow/global_route_hold.tcl``).

The first global route had no overflow::

    Total         17517349       2596895           14.82%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1676987 um
    worst slack max -265.6
    worst slack min -84.4

Padding on the global route's parasitics::

    clock core_clk before padding: group means 740.2 to 856.1 ps; registers 740.2 to 933.6 ps, mean 780.0 ps, 8116 pins
    clock core_clk after padding: 119 pads; group means 810.6 to 849.7 ps; registers 801.6 to 927.3 ps, mean 823.5 ps, 8116 pins

Setup repair and the first session's end::

    final |     186 |    1026 |       91 |      6 |    84 |    +0.0% | -108.931 |   -73446.7 |    -1070.0 |     23 | u_adaptation.u_error_unit.g_power\[1\].quadrature\[4\]$_DFF_P_/D
    worst slack max -111.4
    tns max -2050.3
    worst slack min -68.1

Hold repair in the second session::

    [INFO RSZ-0046] Found 1910 endpoints with hold violations.
        final |       0 |     510 |            0 |    +0.2% |  -5.821 | -53.567 | link_out_data[59]$_SDFF_PN0_/D
    [INFO RSZ-0032] Inserted 510 hold buffers.
    worst slack max -111.3
    tns max -2965.3
    worst slack min -5.8

The hold buffers cost no worst slack but 915 ps of setup TNS. The hold
misses left are on the link's input paths into ``link_out_data``, whose
registers sit on the late register tree (pending ``jizera_iqc:clocks``).
The globally routed database, read by a probe (the stage's parasitics)::

    115 setup violators (worst slack, endpoints, start -> end)
    -111.3    13 u_adaptation.read_position[*]$_DFF_P_/QN -> u_adaptation.u_error_unit.g_power[*].quadrature[*]$_DFF_P_/D
    -101.5     2 capture_yi[*]$_DFF_P_/QN -> u_adaptation.u_delay_lines.g_line[*].u_delay_line.write_data[*]$_DFF_P_/D
     -80.9    26 capture_yq[*]$_DFF_P_/QN -> u_adaptation.u_delay_lines.g_line[*].u_delay_line.write_data[*]$_DFF_P_/D
     -78.8     9 u_adaptation.read_position[*]$_DFF_P_/QN -> u_adaptation.u_error_unit.g_power[*].in_phase[*]$_DFF_P_/D
     -62.8    38 link_in_data[*] -> link_out_data[*]$_SDFF_PN0_/D
     -42.3     7 u_adaptation.u_delay_lines.position[*]$_SDFF_PN0_/QN -> u_adaptation.u_delay_lines.g_line[*].u_delay_line.write_data[*]$_DFF_P_/D
     -26.2     8 link_in_data[*] -> u_coefficient_link.received_data[*]$_DFF_P_/D
     -10.7     2 u_tile_0/out_yi[*] -> collected_yi[*]$_DFF_P_/D
    17 hold violators, all link_in_* -> link_out_*, worst -5.8 ps

The link ports' paths carry both the hold buffers and setup misses: their
registers sit on the late register tree (pending ``jizera_iqc:clocks``).

Detailed route, first attempt
=============================

Pin access found every SRAM pin this time. The router's first pass ended
at 27 minutes with 20,076 violations and 33 GB, and the stage stopped::

    Error: out_xi[50] 1 pin not visited #guides = 8
    ...
    [ERROR DRT-0206] checkConnectivity error.

Every one of the 257 east-edge output nets (``out_*``) had its port pin
not reached. Their M4 pins run from 898.32 to 898.56 um, and the router's
gcell grid ends at a whole number of gcells::

    [INFO DRT-0176] GCELLGRID X 0 DO 1576 STEP 570 ;

1,576 x 570 nm is 898.32 um, so each east pin lay wholly outside the grid
and its guides. The west pins (0 to 0.24 um) lie in the first gcell, the
north pins reach 0.18 um into the grid (224.58 um), and the tile's east
pins 0.18 um into its grid. Access points were found on both edges (a
probe listed five on M4 for each pin), so pin access alone did not show
it.

Second attempt: before routing, each such pin got a second shape on M4
reaching one pin depth (0.24 um) into the grid (257 pins). The first pass
ended the same way, at 28 minutes with 20,082 violations and the same 257
nets. The router's dump of ``out_valid`` shows why the pin stays
unconnected::

    frPathSeg: begin (897885 2076 ) end ( 898092 2076 ) layerNum 8
    frPathSeg: begin (898092 1971 ) end ( 898092 2076 ) layerNum 10
    frVia: at ( 898092 2076 )  VIA VIA45 DEFAULT
    frVia: at ( 898092 1971 )  VIA VIA34 DEFAULT

The route comes down on M5 (layer 10) to the pin's access point, which
sits at the pin's centre, 9 nm below the M4 track at 1.980 um, and the via
left there is a VIA34 (M3 to M4) where a VIA45 was needed. Every port has
its centre off its track::

    [WARNING DRT-0422] No routing tracks pass through the center of Term out_valid.

(980 such warnings, the west and north ports too; those nets routed.)

Third attempt (``flow/detail_route.tcl`` now): such a pin is drawn again,
one pin depth into the grid and centred on its layer's nearest track, as
wide as before, so the east pins now run from 898.08 to 898.56 um, 9 nm
higher than placed.

Third attempt::

    gcell grid ends at 898.32, 224.58 um; 257 port pins drawn again into it
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 20193 violations.
    [INFO DRT-0199]   Number of violations = 26829.
    [INFO DRT-0267] cpu time = 05:16:19, elapsed time = 00:24:25, memory = 32548.90 (MB), peak = 36178.39 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 90% with 7974 violations.
    [INFO DRT-0199]   Number of violations = 3405.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 10% with 3380 violations.

The first pass passed the router's connectivity check, so the east pins
are now reached. Of the 26,829 violations after it, 7,281 were M2
end-of-line keep-outs, 2,803 M2 shorts and 1,763 M3 spacing; the 1st
iteration (30 minutes) left 3,405. At the start of the 2nd iteration the
kernel killed the router for want of memory::

    Out of memory: Killed process 23929 (openroad.bin) total-vm:36097764kB, anon-rss:35407188kB

A CI check on a clean clone ran beside it at the time. The top's detailed
route peaks near 38 GB of the machine's 48, so nothing else of size may
run beside it. It is to be run again from the globally routed database,
which the build cache keeps when the machine is kept.

Not checked
===========

Nothing after the global route: no routed database, extraction, GDS,
sign-off run or the project's own checks at the top. The register sites,
SLVT share and cell count of this placement were not reported. The port
pins are placed with their centres off their tracks by the floorplan
(DRT-0422 for every port); the route stage mends only those outside the
gcell grid, and the floorplan's pin placement is not yet changed, since
that would rebuild the top from its floorplan.
