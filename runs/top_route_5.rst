=====================================================
top_route_5: the top's clock on a shared trunk
=====================================================

The top's clock tree rebuilt so that the clock splits late, on top_route_4's
placed database (same RTL, tile and placement flow). The tree, global route
and the stages after it ran at commit 7d6eb81's settings: the trunk of
``flow/top_clock_tree.tcl``, trees sized with M5's RC and routed on M5 to
M7, and a tree hold margin of 10 ps. Two things differ from that flow: the
ECO stage's repair was left out, and the trunk's nets were renamed in the
ECO database (ECO and final, below). The tile is tile_route_2's layout with
the corrected abstract, as in top_route_4, not tile_route_4's.

The tree and the derate, measured
=================================

A probe read top_route_4's tree database (placement parasitics, the tree
step's own estimate) and expanded the clock of the 20 worst setup paths at
SS and the 20 worst hold paths at SS and FF. Launch and capture are the
arrivals at the two registers' clock pins, with the derate applied (late
launch and early capture for setup, the reverse for hold), and the common
pin is the last one both clock paths pass::

      slack  launch  capture  CRPR  common at        start -> end
      -24.8   746.4    648.0   8.7  65.3 wire24702  delay_lines.position[0] -> g_line[3].write_data
       -9.3     0.0    646.5   0.0  65.3 wire24702  link_in_data[43] -> link_out_data[43]
      -42.9   409.0    529.4 -21.4  172.4 clkbuf_0_core_clk_regs  capture_xi[17] -> capture_xi[8]  (hold, FF)
       -3.0   635.7    750.2  -8.7  56.6 wire24702  g_line[3].write -> read_windows[72]  (hold, SS)

Of the 60 paths, 56 shared only the clock pin and one repair buffer
(``wire24702``, 57 to 65 ps at SS). The tree builder had put the 204 clock
gates on a macro tree (``clkbuf_0_core_clk``) and the ungated registers on
a register tree (``clkbuf_0_core_clk_regs``), each behind its own chain of
delay buffers (``delaybuf_59`` to ``_71``, 72 in all, about 175 ps on the
register side), and the padding then added up to nine more buffers below
the split. The worst setup path ran 681 ps of launch clock and 591 ps of
capture clock apart, and the 5% derate charged it about 64 ps, with
8.7 ps of reconvergence credit. Two registers side by side in the spine
were timed as if on opposite sides of the die.

Why top_route_4's tree was later than top_route_3's
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - SS, placement parasitics
     - top_route_3
     - top_route_4
   * - sink groups
     - 259
     - 778
   * - group means before padding
     - 510.5 to 732.8 ps
     - 538.6 to 800.7 ps
   * - padding target (99th percentile)
     - 732.2 ps
     - 743.1 ps
   * - after padding, mean
     - 710.0 ps (160 pads)
     - 727.7 ps (389 pads)
   * - global route, before its padding
     - 740.2 to 856.1 ps
     - 740.7 to 992.9 ps
   * - global route, after its padding, mean
     - 823.5 ps (119 pads)
     - 968.8 ps (326 pads)

top_route_4 made every gated leaf a group of its own, so the target, the
99th percentile, moved from the latest of 259 groups to the latest of 778,
and its SRAM buffers and smaller clusters added a level. At global route it
also counted the input and output columns 50 ps later than they were
(``PORT_REGISTER_LEAD``), so that the padding put the rest of the tree
50 ps behind them. That lead and the later target took the tree 145 ps past
top_route_3's.

Hold buffers
------------

The repair's own message undercounts the buffers it leaves: the tree step of
top_route_4 reported ``Inserted 40 hold buffers`` while the database gained
11,292. Counted in the databases (cells named ``hold*``):

.. list-table::
   :header-rows: 1

   * - after
     - top_route_3
     - top_route_4
   * - placement
     - 556
     - 574
   * - tree
     - 13,652
     - 11,866
   * - global route
     - 16,557
     - 18,169

So top_route_4 did not need seven times as many hold buffers as
top_route_3, but 10% more. Each buffer of top_route_4's globally routed
database was traced through buffers to the cell that it finally drives and
the cell that drives its chain:

.. list-table::
   :header-rows: 1

   * - path
     - hold buffers
   * - register to scan input (``SI``)
     - 8,314
   * - sample input ports (``in_*``) to the capture registers
     - 3,831
   * - register to logic
     - 3,559
   * - logic to register
     - 628
   * - tile output to register
     - 549
   * - logic to logic
     - 486
   * - logic to SRAM
     - 270
   * - link input ports
     - 336
   * - register port inputs
     - 128
   * - scan ports
     - 62
   * - ``in_valid``
     - 6

Most are on the scan chains' shift paths, which the chains' order by
location takes between registers on different branches of the tree, and
on the sample inputs, whose hold check carries the derate of the capture
column's whole clock against an ideal launch. On a trunk trial (below), the
paths under the tree step's 16 ps margin at FF were 4,075 shift paths, 539
port paths and 308 functional ones, nearly all within 10 ps of the margin.

The trunk, tried at the tree step
=================================

Each trial rebuilt the tree on top_route_4's placed database and ran the
tree step's repair (SS, placement parasitics; hold buffers counted in the
database). The tile pins' target is the register mean less the tile's
284.4 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - trunk
     - tree RC, clock layers
     - register mean
     - tile pins
     - setup, hold before repair
     - hold buffers (margin)
   * - top_route_4
     - none: the tree builder from the pin, the tiles on a trunk of their own
     - M6, M4 to M7
     - 727.7 ps
     - 437.9 to 462.2 ps
     - -56.8, -117.5 ps
     - 11,292 (16 ps)
   * - a
     - root, a spine tap, a BUFx12 chain every 70 um to one tap at each
       column, a buffer at each tile's pin
     - M6, M4 to M7
     - 610.6 ps
     - 317.7 to 343.2 ps
     - -106.4, -84.1 ps
     - 10,320 (16 ps)
   * - b
     - taps on every chain stage, a BUFx24 chain every 150 um, the tiles on
       the chain
     - M6, M4 to M7
     - 601.1 ps
     - 301.6 to 345.4 ps
     - -57.5, -72.3 ps
     - 9,947 (16 ps)
   * - c
     - as b, a BUFx24 root
     - M5, M5 to M7
     - 632.2 ps
     - 325.5 to 393.3 ps
     - -78.1, -80.6 ps
     - 10,955 (16 ps)
   * - d
     - as c with a BUFx12 chain every 70 um
     - M5, M5 to M7
     - 638.5 ps
     - 341.5 to 359.0 ps
     - -79.2, -61.0 ps
     - 6,664 (10 ps)

In trial a the spine and the columns still met only at the root, and the
first tap of the west chain took the band registers beside the spine, so
the capture columns' paths into the spine stayed at about 600 ps of
divergent clock a side. Trial b took the spine's tap out to the bands
within half a stage of it. With the chain's wires on BUFx24 every 150 um,
trial c, balanced at SS, left the input column 92 ps later than the spine at
FF (the chain's delay is mostly wire and scales little between corners,
while the pads that balance it are cells), and the input ports' hold at FF
fell to -85 ps. A BUFx12 every 70 um (trial d) brought that to -53 ps and
the tiles to within 13 ps of their target. Trial d is what commit 7d6eb81
builds.

The trunk does not shorten the tree much. The farthest tiles sit at the
chains' ends, about 440 um from the pin, which the chain reaches in about
300 ps at SS, and the tiles' own 284 ps then sets the top's target. What it
changes is where the clock splits: the spine's sinks now share the clock
down to their tap, and the pads in front of a tap are shared by all of its
sinks.

Hold repair at the tree step is mostly on the scan chains' shift paths and
is set by the margin: in trial d, 4,075 of the 5,068 endpoints under 16 ps
at FF were shift paths, nearly all within 10 ps of the margin. At 10 ps
(trial d) the tree step put in 6,664 buffers.

Global route
============

Trial d's tree went on through the global route stage (``flow/global_route.tcl``
and ``flow/global_route_hold.tcl``), with no overflow on any layer (14.8% of
the resources, as before). On the global route's parasitics the tree came
out close to its estimate, since its wires now stay on M5 to M7 and were
sized with M5's RC:

.. list-table::
   :header-rows: 1

   * - SS, global route
     - top_route_4
     - top_route_5
   * - group means before the stage's padding
     - 740.7 to 992.9 ps (mean 840.6 ps)
     - 617.5 to 718.3 ps (mean 645.5 ps)
   * - after its padding
     - 954.4 to 1,007.1 ps (mean 968.8 ps), 326 pads
     - 657.6 to 697.2 ps (mean 672.0 ps), 201 pads
   * - setup after repair, before hold repair
     - -91.6 ps, TNS -872.4 ps
     - -95.0 ps, TNS -817.8 ps
   * - hold before its session
     - -63.6 ps
     - -20.3 ps
   * - hold buffers in that session
     - 6,303
     - 232
   * - at the end: setup, TNS, hold
     - -125.2 ps, -2,465.8 ps, -38.8 ps
     - -101.1 ps, -1,687.4 ps, +9.4 ps
   * - slew and capacitance misses
     - 31
     - 16

The 28 setup misses left lie in the spine: the delay line 3 write
registers, the error unit's power registers and four link output
registers. A probe on the stage's parasitics expanded the worst::

    u_adaptation.u_delay_lines.position[0] -> g_line[3].u_delay_line.write_data[38]   -95.0 ps
    launch 679.3 ps, capture 595.2 ps (early), common pin clock_tap_center/Y at 252.5 ps, CRPR 28.4 ps
    data 968 ps, of it 167.5 ps at place18619 (264.5, 220.9 um) and 149.2 ps at wire23591 (296.7, 29.2 um)

The reconvergence credit is now 28.4 ps against 8.7 ps, since both ends
share the clock down to the spine's tap. The data path is what misses: the
``position`` net leaves the south band at about x = 285 um, climbs through
the channel beside T3 to a repair buffer in the north band at y = 221 um,
and comes back down to the window select at y = 7 um, about 400 um of wire
for a path whose ends lie 10 um apart. The buffer tree was built over the
tiles, and the legalizer carried its buffers into the bands. The same
climb shows in top_route_3's routed paths (``make routed-paths``).

Detailed route
==============

The detailed route ran alone on the machine (14 threads, 2 h 14 min,
41.3 GB peak). Its first pass left 24,679 violations (top_route_4: 29,168;
top_route_3: 20,076), again mostly on M2 and M3 and of the same kinds
(end-of-line keep-outs 6,681 and shorts 2,440 on M2, metal spacing 1,788 on
M3). The optimization passes took that to 3,198, 2,132, 139, 33, 21 and 19,
and the stubborn-tile passes that follow to 11 and at last 5, where the
router stopped. Every violation left, and every one of the last 19, lies on
the tiles' south edge (y = 30.2 to 30.6 um) on M6 and M7, where nets that
land on the tiles' pins meet the top's M7 VSS straps. The final report::

    Short          (208.320, 30.325) - (208.352, 30.475) on M7   repeater_xi[53] and VSS
    Short          (834.880, 30.421) - (834.912, 30.571) on M7   net19990 and VSS
    Metal Spacing  (262.112, 30.325) - (262.168, 30.475) on M7   net19730 and VSS
    Metal Spacing  (553.760, 30.325) - (553.768, 30.475) on M7   repeater_xq[67] and VSS
    Metal Spacing  (845.912, 30.325) - (845.952, 30.475) on M7   net4664 and VSS

top_route_3 left one violation of the same kind (an M7 short at
``u_tile_2/in_yq[14]``). Where the first pass's violations lie was not
mapped before the run.

ECO and final
=============

The ECO stage's repair was left out of this run (``ECO_REPAIR`` unset), so
that the sign-off run fitted in the working session: the stage extracted
the routed database, reported it and passed it on. Its route-stub repair
left the five violations, since each path to remove touches a tile pin::

    routing ECO: 0 of 5 violations repaired
    routed, extracted: setup -103.2 ps at SS, hold -39.3 ps

Those figures are not to be trusted. The trunk's nets had been created with
the names of the buffers that drive them, and the SPEF reader took each
net's nodes (``clock_trunk_west_4:49``) for pins of the buffer of that name
and dropped them (``STA-1652 ... pin clock_trunk_west_4:49 not found``, over
a thousand times), so the trunk's wires were timed without their
parasitics. The 26 such nets were renamed (``_net`` appended) in the ECO
database before the final stage, which then filled it and wrote the DEF,
netlist and GDS, and the extraction stage wrote the SPEF anew; commit
028177b names them so in the flow.

Routed and extracted
====================

Flat timing over both netlists and SPEF files (``scripts/flat_timing.sh``;
the tiles are tile_route_2's layout, the top this run's final database),
with the ECO's repair left out:

.. list-table::
   :header-rows: 1

   * - func
     - top_route_3 (after its ECO)
     - top_route_5 (no ECO repair)
   * - setup at SS
     - -104.5 ps, TNS -1,765.5 ps
     - -64.9 ps, TNS -2,054.0 ps
   * - hold at SS
     - -17.9 ps
     - -5.4 ps (one endpoint)
   * - hold at FF
     - -26.6 ps
     - -3.8 ps (four endpoints, TNS -8.0 ps)
   * - top registers' clock at SS, mean and spread
     - 698 ps
     - 571.1 ps, 528.4 to 611.1 ps
   * - tiles' registers' clock at SS, mean
     - 733.6 ps
     - 612.6 ps
   * - top registers' clock at FF, mean
     - not read
     - 345.4 ps (tiles 371.0 ps)
   * - clock slew at the top's registers, SS
     - not read
     - 61.0 ps (``collected_yq[45]``), SRAM pins 51.6 ps

In all six runs (``scripts/flat_timing.sh``, 460 to 490 s each): func SS
fails (setup -64.9 ps, hold -5.4 ps), func FF fails (hold -3.8 ps), func TT
passes (setup +70.4 ps, hold +0.1 ps), shift SS and FF fail on the same hold
endpoints (-5.4 and -3.8 ps), and shift TT passes. Pulse width passes in
every run.

The hold misses at FF are in the top, on the log SRAM's write address and on
shift paths into delay line 2's write registers, which the ECO's hold
repair takes. No tile register is among the ten worst hold endpoints at
FF, the tenth of which has +1.9 ps, so the tile's hold inside the top stays
positive on tile_route_2's layout (+8.0 ps alone).

The worst setup paths (``make routed-paths`` on this run's database):

.. image:: top_route_5_paths.png

::

    setup -64.9 ps: capture_yq[83] -> g_line[3].u_delay_line.write_data[11]
    setup -61.9 ps: u_tile_0/out_xq[7] -> collected_xq[7]
    setup -59.7 ps: u_delay_lines.position[0] -> g_line[3].u_delay_line.write_data[38]
    setup -53.5 ps: u_tile_3/out_valid -> g_collector[0].u_collector_gate.u_icg/ENA

Every one is a long data path across the die. The capture registers' words
for delay line 3 climb from the west column through the north band beside
T0 and T1 and come down the channel beside T3; T0 and T3 send their outputs
to the west half's collectors, which the placer put in the east band next
to the output column, about 800 um away; and the delay-line select climbs
to the north band and back as at global route. The clock no longer adds to
them: the worst path shares the clock down to the spine's tap.

Coefficient link
================

A probe read this run's final database and SPEF at SS in ``func`` (the
top's own timing with the tiles' views). The link registers sit on the
spine's tap, and the budgets count from the mean arrival
(``u_adaptation...pipe_product_carry[11]``, 599.2 ps):

.. list-table::
   :header-rows: 1

   * - direction
     - worst path at SS
     - register clock
     - port to register or register to port
     - slack
   * - in
     - ``link_in_index[2]`` to ``link_out_index[2]``
     - 547.1 ps (early)
     - 214.8 ps
     - +2.3 ps
   * - out
     - ``link_out_data[3]`` to its port
     - 625.9 ps (late)
     - 190.3 ps
     - +103.1 ps

Hold at SS is +37.0 ps on the inputs and +107.1 ps on the outputs. The
input side has 2.3 ps left of the roughly 320 ps: its capture register
clocks 52 ps ahead of the mean arrival, with the derate.

Floorplan
=========

``scripts/check_top_floorplan.tcl`` on the final database passes: every
port and accumulator register on its site (386 in the west column, 256 in
the east, 128 in the north band), no logic in a channel (4.00 to 4.16 um),
all 8,176 scan flops stitched. The delay-line register that top_route_3
left in a channel is gone.

.. image:: top_route_5.png

The final database (``scripts/layout_picture.tcl``): the trunk in magenta
runs along the south band, with the spine's tap, the chain's taps and the
columns' trees.

Sign-off
========

``signoff run signoff/jizera_iqc.toml -j 6`` (signoff 1.6d, whole run, from
10:32), on this run's final database and GDS with tile_route_2's layout
and views:

.. list-table::
   :header-rows: 1

   * - check
     - top_route_3
     - top_route_5
   * - size
     - open (87,612 against 54,000)
     - pass (against 132,000)
   * - slack
     - setup -104.5 ps, hold -26.6 ps
     - setup -64.9 ps at SS on 72 endpoints (TNS -1,103 ps), hold -5.4 ps at SS and -3.8 ps at FF, without the ECO's repair
   * - clocks
     - clock slew 401.4 ps at TT, port skew 57.1 ps
     - pass in every mode and corner
   * - electrical
     - 337 slew misses at SS
     - 79 slew misses at SS, worst 0.567 ns at ``place16524/A``
   * - ir
     - VDD 5.29%, VSS 15.1% against 2%
     - passes at VDD 1.63% and VSS 1.38%, but with no power in the tiles (below), so no result
   * - lvs
     - 5 shorts from the tile abstract
     - 1 short, VSS with the two nets of the router's M7 shorts
   * - drc
     - 2 markers at the M7 short
     - pass on the 414 of 2,070 windows that the deck ran on; the router's 5 violations were not among its markers
   * - rebuilt
     - none listed
     - open: the top's views are not committed yet

The run drew no power in the tiles. Its build folder held no sign-off run
of the tile's own, so each tile drew what its Liberty view states, which is
nothing, and the power check said only this::

    note: the power of fakeregfile_64x64, fakeregfile_128x64, iqc_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The run's power figure is 115.6 mW against 376.05 mW in top_route_3, and
the IR check passed on the top's own 116 mW. The IR sum, which fails a top
run in which any tile draws no power (the review's case S3), caught it::

    FAIL  VDD power of each tile   u_tile_0 has none; ... u_tile_7 has none   32.59 mW, the tile run's
    ir_sum: FAIL (2 of 9 items)

The drop below is therefore the top's own cells and SRAMs alone, fed at the
576 (VDD) and 540 (VSS) modelled bump points on the M9 straps
(``scripts/drop_map.py``, 1 um bins, blue none to red 2.4%). The run with
the tiles' power is still to do.

.. image:: top_route_5_vdd.png

.. image:: top_route_5_vss.png

The verdict::

    SIGNOFF FAIL jizera_iqc (not signed off): 21 passed; failed: ir, drc, clocks, levels, record; open: routing, lvs, slack, electrical, rebuilt; not applicable: frozen, antenna, faults

Clocks, ir and drc failed only because nothing failed under their pending
rows (the rows are taken out, save ir's, which stays for the reason
above). ``levels`` failed because no run of the tile's own had judged the
tile GDS in that build folder (tile_route_2's layout), and ``record``
because this run's figures differ from top_route_3's in ``runs/signoff.csv``
and no run has recorded the wire length; the record was not rewritten,
since this is no closing run. Routing is open on the five router violations
and LVS on their two shorts.

Not checked in this run: the ECO's repair, the top's views for the chip
(``make top-views``) and their check against flat timing, the scan shift
of the routed top, and the top with tile_route_4's layout.

