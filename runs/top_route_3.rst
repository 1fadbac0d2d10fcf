==================================================
top_route_3: the top with the SRAMs on the M4 tracks
==================================================

The top rebuilt from its floorplan with the SRAM origins on the 2.16 um
grid counted from the die's origin (``top_route_2``'s fix),
``make LEVEL=jizera_iqc THREADS=8 final``. It was started at the end of a
working session and stopped with it, in the clock tree stage, so it has no
routed database.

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

Not checked
===========

Nothing after placement; the register sites, SLVT share and cell count of
this placement were not reported.
