===========================================================
top_route_12: the register port and STATUS[2] mends, routed
===========================================================

.. image:: top_route_12.png

The final database (``make LEVEL=jizera_iqc routed-picture``). The verdict
lines of its sign-off runs and the Vt ECO's summary are in
``top_route_12_signoff.txt``.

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
names 14 threads in its first lines although the stage was started with
THREADS=8: ``flow/detail_route.tcl`` fixes the detailed router at 14
threads at either level (commit 982512a), so that its runs repeat.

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

Vt ECO on the routed database
=============================

The routed database was then judged as sign-off judges it. A sign-off run
of the timing groups alone (``signoff run signoff/jizera_iqc.toml --only
timing``, on the build above) found:

- hold at FF -5.0 ps, from ``link_in_data[61]`` to
  ``link_out_data[61]``, 6 of 21,005 endpoints (-14.4 ps in all), in both
  modes. The ECO stage had seen +3.5 ps: it times SS and FF in one
  session, where the port budgets, which count from the mean clock arrival,
  take one corner's latency at the other. The six paths hold only LVT
  cells, which have no slower twin among the flow's two flavors;
- port skew at SS 56.1 ps (at most 50 ps): the input column's registers
  were 41.0 to 56.1 ps ahead of the mean clock arrival at SS, 110 of 791
  port registers over, at 11 of the column's 21 leaf buffers; at FF and TT
  the column was within 10 and 27 ps of the mean;
- the same 3 slew pins as the routed report; setup met (+5.7 ps at SS),
  clock-pin slew met, and every item of sdc, constrained, exceptions,
  corners and parasitics passed.

Flat timing on the same build gave hold +3.2 ps at FF, and setup -14.2 ps
(TNS -68.7 ps, 15 of 71,054 endpoints) at SS, on ``link_in_data[30]`` to
``link_out_data[30]``: flat timing counts the port budgets from the mean
over the tiles' registers too, which arrive later than the top's.

``flow/eco_vt.tcl`` now follows ``flow/eco.tcl`` at the top (settings in
``flow/eco_vt.mk``). It times each corner in a session of its own and moves
cells to their RVT twins, which differ from the LVT and SLVT cells only in
the implant, so no pin moves and no wire changes:

- port skew, at SS: the 11 leaf buffers of the input column whose
  registers were over 47 ps ahead, each with the pad buffer of one fanout
  that drives it, 22 cells. The column went to -47.1 to -29.3 ps at SS,
  -26.4 to -15.6 ps at TT and -15.4 to -6.1 ps at FF; setup at SS stayed
  +5.7 ps;
- hold, at FF: on each path under 3 ps, cells of the data path one at a
  time, each kept only where its output keeps 10 ps of setup slack at SS.
  Three rounds took 18 cells (hold buffers and input buffers on the
  ``link_in_data`` to ``link_out_data`` paths and on four scan paths); two
  more were put back for setup at SS;
- then the 40 swaps were made on the routed database alone, with all
  116,429 routed nets kept.

After the ECO, in sessions of one corner each (``logs/eco_vt_report_*``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - +5.7 ps
     - +16.1 ps
   * - TT
     - +102.4 ps
     - +9.0 ps
   * - FF
     - +155.4 ps
     - +3.1 ps

The filler stage takes RVT fillers beside the RVT cells, the GDS stage the
platform's RVT layout, and the views, routed report, flat timing and view
check read the RVT Liberty files. The slew pins remain: each is the far end
of an east-west net of 145 to 175 um in the south band whose wire sets the
slew, and the SLVT twin of the worst one's driver took only 3.4 ps off it;
a repeater on each needs the router again.


Sign-off and the project's checks
=================================

On the database after the Vt ECO, at commit c867fbd (the ECO of commit
287ef32 and the allow list of the unread sample-0 inputs of this netlist):

- whole ``signoff run signoff/jizera_iqc.toml -j 6 --record``: SIGNOFF FAIL, 28
  passed; electrical open on the pending list (the 3 slew pins); levels
  failed: no run of the tile's own was on record when the top's run read
  it (see below), so its power check counted the tiles by their Liberty
  views alone (118.4 mW, recorded) and its IR drop without their currents.
  Slack passes at every mode and corner (setup +5.7 ps at SS on
  ``step_shift[0]`` to a tap accumulator, +102.4 ps at TT, +155.4 ps at FF;
  hold +3.1 ps at FF on ``link_in_data[7]``, +9.0 ps at TT, +16.1 ps at
  SS). Clocks pass: clock-pin slew at TT at most 54.97 ps, port skew of
  ``core_clk`` at most 47.1 ps at SS (0 of 791 port registers over 50 ps),
  26.4 ps at TT and 17.5 ps at FF. Routing, DRC (none on the 414 of 2,070
  windows run) and LVS (no short, no open of 116,544 nets) pass.
- the tile's whole run, made again after it at the same commit: SIGNOFF
  PASS, 27 passed, the same recorded figures.
- ``signoff run signoff/jizera_iqc.toml --only power,ir,levels -j 6 --out
  build/signoff_power``, once the tile's run had reached its power check:
  all three pass. Levels finds a tile run that passes on the same GDS;
  the slice takes 379.1 mW at TT on the workload (the tiles 8 x 32.59 mW
  from the tile's own run; the tiles and SRAMs 303.3 mW as macros, the
  top's cells 75.8 mW); IR drop 1.28% (VDD) and 1.36% (VSS) at worst.
  A first start, beside the tile's run, flat timing and the scan shifts,
  was stopped by the kernel's out-of-memory killer at about 8 minutes
  (13.5 GB in the sign-off process); its structure check had failed on the
  allow list written for the earlier netlist, which named ``in_xi[6]``
  (now kept by synthesis) and left out ``in_xi[1]`` and ``in_xi[5]`` (now
  unread). The run above ran without the tile's, whose inputs had not
  changed since its recorded run at f3bbbbe.
- flat timing (``scripts/flat_timing.sh``): the functional mode at SS
  fails, setup -13.8 ps, TNS -85.7 ps, 18 of 71,054 endpoints, the worst
  from ``link_in_data[30]`` to ``link_out_data[30]``; hold there +15.7 ps.
  Every other mode and corner passes: shift at SS, and both modes at FF
  (setup +141.2 ps, hold +3.3 ps) and TT (setup +85.8 ps, hold +8.7 ps).
  The top's registers' mean clock arrival at SS is 595.9 ps, the mean over
  the tiles' registers too 614.1 ps, and flat timing counts the port
  budgets from the latter.
- ``scripts/check_top_views.py``: FAIL, 9 of 42 items, all on the scan
  ports: setup and hold of ``scan_in[27]`` up to 23.7 ps from flat timing
  at SS (22.4 ps at TT, 19.6 ps at FF), clock-to-output of ``scan_out`` up
  to 11.4 ps at SS, against 5 ps. Not traced.
- ``scripts/four_state.sh``, ``scripts/check_figures.py`` (register sites
  634 of 640 within 1 um, SLVT share 18.0% of the design's cells),
  ``scripts/loop_latency.sh`` (10 cycles) and the routed floorplan checks
  of both levels pass.
- ``scripts/scan_shift.sh``: both levels pass (the top's 40 chains, 826 to
  1,157 flops, from the final database).
- ``scripts/ir_sum.py``: on that run, PASS: the tile's drop 0.400% (VDD) and
  0.413% (VSS) and the top's at the tiles 1.107% and 1.057%, 1.507% and
  1.469% in all, within 3%.
