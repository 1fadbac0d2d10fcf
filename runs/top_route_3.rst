==================================================
top_route_3: the top with the SRAMs on the M4 tracks
==================================================

The top rebuilt from its floorplan with the SRAM origins on the 2.16 um
grid counted from the die's origin (``top_route_2``'s fix),
``make LEVEL=jizera_iqc THREADS=8 final``. It was started at the end of a
working session and stopped with it, in the global route stage, so it has
no routed database.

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

Not checked
===========

Nothing after the clock tree; the register sites, SLVT share and cell
count of this placement were not reported.
