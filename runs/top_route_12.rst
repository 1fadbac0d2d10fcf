===========================================================
top_route_12: the register port and STATUS[2] mends, routed
===========================================================

The top was built from synthesis by ``make LEVEL=jizera_iqc THREADS=8
final`` at commit f3bbbbe, with the RTL of commit 4ab4411 (the cfg-domain
controller's DONE state takes a low ``reg_req`` before a core reset, and
``STATUS[2]`` is set only by a snapshot that loads the applied set). The
flow is top_route_11's. The tile was rebuilt first from an empty build
folder at the same commit (``make LEVEL=iqc_tile THREADS=8 final``, 08:36
to 09:30) and gave tile_route_4's figures again; its whole sign-off run on
that build ended with SIGNOFF PASS (27 passed, recorded in
``runs/signoff.csv``).

Stage times: synthesis to grid 09:30 to 09:37, global placement to 10:16,
detailed placement to 10:23, clock tree to 10:38, global route and repair
to 11:29, hold session to 11:49, detailed route 11:49 to 14:08, then ECO,
final, GDS, views and the routed report to about 14:30. The route log
names 14 threads in its first lines, although the stage was started with
THREADS=8; why was not read.

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold
   * - global route, after repair
     - -1.2 ps
     - -20.7 ps
   * - after the hold session
     - -1.2 ps
     - +14.9 ps
   * - detailed route (violations after each pass: 18,090, 2,854, 2,064,
       then 9, then 0)
     - 
     - 
   * - routed and extracted, before the ECO
     - -47.5 ps
     - +3.5 ps
   * - after the ECO (16 Vt swaps, no wire changed)
     - +5.3 ps
     - +3.5 ps
   * - routed report, top's own timing on the tile's views
     - +5.7 ps (TT +102.1, FF +155.5)
     - -5.0 ps at FF, +3.5 ps at TT, +15.2 ps at SS

Routed report: 3 pins over the slew limit at SS (``place24072/A`` 352.5 ps,
``place23765/A`` 333.7 ps, ``place25374/A`` 324.6 ps against 320 ps), 2 at
TT and FF (top_route_9: 42). Clock slew at register pins at most 59.4 ps at
SS and 55.0 ps at TT, against 60 ps (top_route_9: 147.0 ps at TT on one net).
The hold miss at FF was not traced.

Not made on this run: flat timing, the view check, the scan shift, the
routed check and the sign-off run (whole or timing only). The committed top
views under ``views/jizera_iqc/`` are this run's.
