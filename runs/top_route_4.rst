============================================================
top_route_4: the top rebuilt for its grid, clocks and repair
============================================================

The top rebuilt from synthesis with the fixes that top_route_3's sign-off
called for (``make LEVEL=jizera_iqc THREADS=8 grt``, then ``route``). The
RTL and the tile's layout are those of top_route_3; the tile's abstract is
the corrected one (commit 70d7a95).

Changes
=======

.. list-table::
   :header-rows: 1

   * - miss in top_route_3
     - cause
     - change
   * - VSS drop 15.1% on the tiles' edges
     - the last row's outer rail lay on the tile's edge, where the M5 straps
       stop, so it had M2-to-M5 vias only in the channels and the spine
     - rows cut a row back from each tile (``flow/top_floorplan.tcl``)
   * - VDD drop 5.29%, about 2.1 to 3.6% over much of the die
     - spreading from bumps 50 um apart through M8 and M9 straps of 1.6 um
       every 21.6 um; bump sites written for an earlier, narrower die
     - M8 and M9 straps of 2.0 um every 6.0 um (the layers' widest, at the
       wide-metal spacing), M5 straps every 1.08 um over the SRAMs joined to
       M6, and a pad's source points on every strap of its rail under it
       (``flow/top_pdn.tcl``, ``scripts/bump_sources.tcl``)
   * - clock slew 401.4 ps at TT, 302.7 ps at the SRAM clock pins
     - four SRAM clock pins (25 fF each) and a register 94 um away on one
       BUFx8 leaf
     - a BUFx8 for each SRAM fed from above its nearest leaf, leaves of 20
       sinks over 30 um on BUFx12, leaves sized until their sinks reach
       40 ps, the wire repair before the padding (``flow/top_clock_tree.tcl``)
   * - port skew 57.1 ps at out_yq[35]
     - a leftover leaf of 16 output registers over 177 um behind the output
       clock gate, which the padding left alone
     - sinks farther than the cluster diameter from their leaf move to the
       nearest leaf, and leaves behind a clock gate are padded like any
       other (``flow/clock_balance.tcl``)
   * - setup -104.5 ps from the capture registers into the delay lines
     - after routing the spine's clock came out about 85 ps earlier than
       the global route's estimate at SS and the port columns about 50 ps
       earlier, so the columns ended 52 ps behind the spine
     - the port columns are balanced 50 ps ahead of the rest at global
       route (``PORT_REGISTER_LEAD``)
   * - 337 slew and 15 capacitance misses
     - setup repair removed the repeaters to the collectors (place21599 as
       a BUFx24 over 775 um), and the legalizer carried repair buffers from
       over the tiles into the bands
     - repair_design with 30% slew and 20% capacitance margins, two more
       rounds once the cells are legal, and setup repair without buffer
       removal, last (``flow/global_route.tcl``)
   * - hold -26.6 ps at FF, setup at SS after routing
     - hold repaired on global-route estimates
     - the routed top is repaired by sizing for setup and by hold buffers
       at a 10 ps margin (``ECO_REPAIR``, ``flow/eco.tcl``)
   * - 5 LVS shorts
     - pins of the tile abstract took pieces of other nets' wires
     - ``scripts/abstract_pins.py`` mended, the top routed on the new
       abstract

First attempt
=============

A first start on the old abstract reached the global route. Its figures
decided the order of the repairs there: setup repair before the two
electrical rounds reached -46.7 ps (7 endpoints), and the rounds' buffers
and moves took it back to -83.2 ps, so setup repair now runs last. The
rounds cut the slew misses on global-route parasitics from 1,159 to 14
(worst 405.7 ps at ``wire23771/A``), against 127 left at the end of
top_route_3's global route. It was stopped once the abstract was found
wrong.

Tree
====

From the tree stage's log, placement parasitics at SS::

    66 sinks moved to a nearer leaf
    leaf sizing round 1: 15 buffers resized
    clock core_clk before padding: group means 538.6 to 800.7 ps; registers 538.6 to 800.7 ps, mean 668.7 ps, 8108 pins
    clock core_clk after padding: 389 pads; group means 712.2 to 794.8 ps; registers 708.5 to 794.8 ps, mean 727.7 ps, 8108 pins
    register tree at SS: mean latency 731.8 ps at 8098 pins; tile internal latency 284.4 ps; tile pin target 447.4 ps
    clock pins at SS: worst slew 57.5 ps at u_adaptation.u_regressor.g_rail[3].g_lag[0].u_farrow.weight_2[1]$_DFF_P_/CLK, 120 over 40 ps
    worst slack max -24.8
    worst slack min -42.9

The tiles' clock pins arrive at 437.9 to 462.2 ps against the target of
447.4 ps. The tree is about 75 ps later than in the first attempt (mean
656.6 ps), and the tree's hold repair stopped at -42.9 ps with 40 buffers
(RSZ-0064), where the first attempt ended at +14.5 ps.

Global route
============

No overflow (14.82% of the resources used). From the global route stages'
logs, global-route parasitics at SS and FF::

    clock core_clk before padding: group means 740.7 to 992.9 ps; registers 740.7 to 993.0 ps, mean 840.6 ps, 8116 pins
    clock core_clk after padding: 326 pads; group means 954.4 to 1007.1 ps; registers 909.6 to 1011.4 ps, mean 968.8 ps, 8116 pins
    worst slack max -270.2          (after the padding, before repair)
    worst slack min -62.5
    [INFO RSZ-0034] Found 1301 slew violations.
    [INFO RSZ-0038] Inserted 1095 buffers in 801 nets.
    [INFO RSZ-0034] Found 181 slew violations.        (first round once legal)
    [INFO RSZ-0034] Found 163 slew violations.        (second round)
        final |       0 |    1396 |       64 |      6 |    48 |    +0.0% |  -84.766 |   -77580.6 |     -714.3 |     19 | u_adaptation.u_error_unit.g_power\[0\].quadrature\[7\]$_DFF_P_/D
    worst slack max -91.6           (setup repair, legalized)
    tns max -872.4
    [INFO RSZ-0032] Inserted 3883 hold buffers.
    worst slack max -125.2          (after hold repair, in a session of its own)
    tns max -2465.8
    worst slack min -38.8

The group means include the 50 ps lead of the port columns. After the two
electrical rounds 31 slew and capacitance misses stand on global-route
parasitics (worst 449.7 ps at ``wire23679/A``), against 127 at the end of
top_route_3's global route. Setup at SS ends 13.9 ps worse than
top_route_3's (-111.3 ps) and hold 33 ps worse (-5.8 ps): the tree is about
130 ps later, the hold repair needed 3,883 buffers against 510, and they
cost 33.6 ps of setup. The worst setup endpoints after setup repair are the
error unit's reads, which top_route_3 found to be an artefact of the global
route's estimate (they met timing once routed).

Not checked
===========

- The detailed route. It was started at 04:57 (commit 05f15c3, whose flow
  is main's at commit e2cfbe3): the first pass ended after 26.5 minutes
  with 29,168 violations (top_route_3: 26,829) at 37.8 GB, and the run was
  stopped 10 minutes into the first iteration, at 39.9 GB, since it could
  not end within the working session. The global-routed database is kept.
- The ECO repair, fill, GDS and sign-off of this run.
- Why the tree came out about 75 ps later than in the first attempt, and
  why its hold repair stopped at -42.9 ps.
- The tile's own views and sign-off on the corrected abstract: the run
  reads the corrected abstract as a copy beside the tile's other views.
