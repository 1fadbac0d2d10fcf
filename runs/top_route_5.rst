=====================================================
top_route_5: the top's clock on a shared trunk
=====================================================

The top's clock tree rebuilt so that the clock splits late, on top_route_4's
placed database (same RTL, tile and placement flow). The tree, global route
and the stages after it ran at commit 7d6eb81's settings: the trunk of
``flow/top_clock_tree.tcl``, trees sized with M5's RC and routed on M5 to
M7, and a tree hold margin of 10 ps. The tile is tile_route_2's layout with
the corrected abstract, as in top_route_4.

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
