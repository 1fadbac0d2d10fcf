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
Setup repair ended on the error unit's power registers. On
``top_route_2``'s globally routed database, read by a probe, the worst
setup paths were the tiles' outputs into the collectors (-88.8 ps), the
delay lines' write registers from ``position`` and the capture registers
(-87.4 and -57.3 ps), and the error unit's read of ``read_position``
(-35.5 ps): 60 endpoints.

Not checked
===========

Nothing after the clock tree; the register sites, SLVT share and cell
count of this placement were not reported.
