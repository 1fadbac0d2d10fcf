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
