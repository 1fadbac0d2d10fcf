===================================================
tile_route_2: routed tile and its first full sign-off
===================================================

``iqc_tile`` built by ``make tile-final`` from a clean state of the flow
(the settings changed, so every stage from synthesis ran again), through
the clock tree, global and detailed routing, fill, GDS, extraction, the
views for the top and the routed reports. ``signoff run`` then judged all
of it. The only change from tile_route_1 is the 16 ps hold margin after the
tree.

What the tools said
===================

Clock tree and repair on propagated clocks::

    Total number of Buffers Inserted: 488.
    [INFO RSZ-0048] Inserted 12 buffers in 7 nets.
    [INFO RSZ-0046] Found 1587 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2578 hold buffers.
    worst slack max 80.7
    worst slack min 16.0

Global route, with repair on its parasitics::

    M2              383990        134846           35.12%             0 /  0 /  0
    M3              512942        257171           50.14%             0 /  0 /  0
    M4              391708         23883            6.10%             0 /  0 /  0
    M5              378094         45800           12.11%             0 /  0 /  0
    M6              239700             0            0.00%             0 /  0 /  0
    Total          1906434        461700           24.22%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 888 hold buffers.
    worst slack max 60.6
    worst slack min 15.4

Detailed route, from 7,358 violations in the first iteration::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The routed reports, on the extracted SPEF at each corner::

    ss: 71617 cells and taps, 8409 um2, utilization 57.8% of a 14559 um2 core
    ss: setup worst slack 89.6 ps, tns 0.0 ps; hold worst slack 37.5 ps
    ss: clock latency at 3304 register pins 249.2 to 352.7 ps, mean 287.4 ps, skew 103.5 ps
    tt: clock slew at register pins at most 43.1 ps (load_q$_DFF_P_/CLK)
    ff: setup worst slack 216.8 ps, tns 0.0 ps; hold worst slack 8.0 ps
    ff: clock latency at 3304 register pins 146.7 to 214.7 ps, mean 171.4 ps, skew 68.0 ps
    register sites: 2408 of 2408 pipeline registers (100.0%) within 1.0 um of their scripted sites in final.odb

Sign-off (13 min 39 s on 8 cores, with ``--record``)::

    FAIL  coverage     1 of 3 items passed, 198 s
    PASS  lvs          7 of 7 items passed, 206 s
    PASS  slack        30 of 30 items passed, 223 s
    PASS  clocks       10 of 10 items passed, 452 s
    FAIL  sdc          16 of 20 items passed, 452 s
        fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.6] ns against the mean clock arrival at SS)
    PASS  routing      6 of 6 items passed, 606 s
    PASS  drc          3 of 3 items passed, 683 s
    FAIL  mutants      1 of 2 items passed, 742 s
        fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  ir           2 of 2 items passed, 813 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL iqc_tile (not signed off): 23 passed; failed: coverage, mutants, sdc; ...

Diagnosis
=========

Every layout, timing and power check passed, so the flow has no fault left
that sign-off sees. Sign-off's figures equal the flow's own reports (setup
+89.6 ps at SS, hold +8.0 ps at FF, clock slew 43.1 ps at TT, mean latency
287.4 ps at SS).

The sdc items failed on the four scan inputs and four scan outputs in both
modes. The SDC gives them [0, 0.6] ns in func and [0, 4.0] ns in shift, but
these ports exist only after layout, and the tile's configuration had no
``[[timing.port]]`` entry for them, so sign-off had no budget to hold them
to. Coverage and mutants failed because the configuration ran only the
workload test of the top's bench for the tile: it reached few of the 256
delay codes (247 of the 251 uncovered lines were rows of the Farrow weight
table), and six mutants survived in bits that the workload does not bring
to the tile's outputs.

The clock tree has 103 ps of skew at SS. Each of the 103 clock gates gets a
tree of its own, and in the placement estimate at FF the weight gate's 136
registers arrived about 29 ps before the mean while the FIR partial-product
gates arrived about 17 ps after it. Hold repair paid for it with 3,466
buffers after the tree (about 250 um2, 1.7 points of utilization). The port
registers stay within 38 ps of the mean (limit 50 ps), so the spread costs
area, not a target.

Fix
===

The configuration now gives ``scan_*`` the SDC's budgets in each mode and
runs all ten tests of the top's bench for the tile. The checks that these
touch were run again on the same database with ``--only``, together with
drc and lvs on a GDS streamed again::

    PASS  lvs          7 of 7 items passed, 133 s
    PASS  bench        13 of 13 items passed, 257 s
    PASS  coverage     3 of 3 items passed, 286 s
    PASS  drc          3 of 3 items passed, 459 s
    PASS  sdc          20 of 20 items passed, 477 s
    PASS  gatesim      20 of 20 items passed, 592 s
    PASS  mutants      2 of 2 items passed, 661 s
    PASS  power        3 of 3 items passed, 666 s
    PASS  ir           2 of 2 items passed, 797 s
    SIGNOFF PARTIAL iqc_tile (not signed off): 9 passed; not run: ...

A whole run on the same database then passed (14 min 36 s on 8 cores)::

    PASS  slack        30 of 30 items passed, 117 s
    PASS  clocks       10 of 10 items passed, 318 s
    PASS  sdc          20 of 20 items passed, 318 s
    PASS  routing      6 of 6 items passed, 468 s
    PASS  coverage     3 of 3 items passed, 484 s
    PASS  drc          3 of 3 items passed, 741 s
    PASS  mutants      2 of 2 items passed, 811 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iqc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The flow is deterministic: two more builds from synthesis gave routed and
final databases with the same SHA-256 as the ones judged here. Two traps of the
Makefile showed on the way. Variables given on make's command line are part
of every stage's hash, so ``make tile-final THREADS=8`` and a later plain
``make`` rebuild everything. The picture script writes and deletes a DEF
named after its picture, so a picture called ``final.png`` deleted the final
DEF, and the GDS step then stopped on the missing file. The routed picture
is now ``routed.png``. The floorplan check stopped on the routed tile,
because it asked a wire for its shapes, which ``dbWire`` does not give. It
now reads each wire's layers through the wire decoder. It passes on the
final tile, and with M5 named as the top layer it fails on the 608 nets that
reach M6.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - tile_route_1
     - tile_route_2
   * - hold margin after the tree
     - 10 ps
     - 16 ps
   * - worst setup slack, SS
     - +77.7 ps
     - +89.6 ps
   * - worst hold slack, FF
     - +3.5 ps
     - +8.0 ps
   * - worst hold slack, SS
     - +29.7 ps
     - +37.5 ps
   * - hold buffers after the tree
     - 2,200
     - 3,466
   * - utilization (cells and taps)
     - 57.1%
     - 57.8%
   * - clock skew, SS
     - 103.3 ps
     - 103.5 ps
   * - port registers from the mean, SS
     - 39.5 ps
     - 38.2 ps
   * - clock slew at register pins, TT
     - 43.4 ps
     - 43.1 ps
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - global-route overflow
     - 0
     - 0
   * - power, IR drop
     - 32.3 mW, 0.44%
     - 32.6 mW, 0.41%
   * - registers on their sites
     - 100%
     - 100%

The routed utilization is 57.8% against the 58% target, so the core of
85.05 x 171.18 um stands. The views in ``build/iqc_tile/views`` now come
from this routed database and its SPEF (one file for both corners, since
ASAP7 has one set of extraction rules). The clock to ``out_valid`` reads
544 ps at SS and 313 ps at FF at the smallest load, against 246 ps and
126 ps in the placed views, because the tree's insertion now counts.

Run times on 8 threads: the whole ``make tile-final`` took 50 min 15 s.
Synthesis to detailed placement 8 min 26 s, clock tree and repair 3 min 17 s,
global route and repair 5 min 31 s, detailed route 27 min 58 s, fill 1 min
10 s, GDS 14 s, extraction 20 s, views 54 s, routed reports 2 min 22 s.

Not checked
===========

Flat timing of the tile inside the top was not run, so the 16 ps hold
margin rests on the closing notes' figure for it. The drc check ran on 36
of the die's 162 windows.

.. image:: tile_route_2.png
