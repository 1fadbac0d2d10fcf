==========================================
Jizera-IQC floorplan, clocking and power
==========================================

Jizera-IQC is laid out as one row of eight hardened ``iqc_tile`` instances
under the top ``jizera_iqc``. Tiles T0 to T3 stand west of a central spine
and T4 to T7 east of it, all in orientation R0, and T0 to T7 compute output
positions 0 to 7 in order. Samples enter at the west edge, run east in a band
under the tiles and leave at the east edge. The tap broadcast leaves the
spine in a band above the tiles and drops into each tile's north edge. The
spine holds the rest of the top's logic and the five SRAMs.

Figures marked *estimate* are planned values. They stand until the run that
measures them is recorded in ``runs/``, and the outline is then derived again
from the measured figures.

Tile
====

The tile core is sized for 58% utilization by standard cells at the routed
stage, with an outline of 1:2 (width to height).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - basis
   * - cells
     - 28,000
     - planned routed size (estimate)
   * - scan flip-flops
     - 4,500 x 0.3645 um2 = 1,640 um2
     - planned count (estimate), ``SDFHx1`` in the cell LEF
   * - other cells
     - 23,500 x 0.11 um2 = 2,585 um2
     - average of an adder and XOR mix (estimate)
   * - routed cell area
     - 4,225 um2, 0.151 um2 a cell
     -
   * - core area at 58%
     - 7,284 um2
     -
   * - core on the placement grid
     - 60.48 x 122.04 um
     - 1,120 sites of 0.054 um, 452 rows of 0.270 um
   * - outline
     - 61.56 x 123.12 um
     - core plus 0.54 um margins, exactly 1:2

The flow sizes the core from the cell area of the scan netlist, grown by 12%
for the clock tree, hold buffers and repair (estimate), at 58%. It takes whole
sites across and whole rows up. The 0.54 um margins keep the rows on the
track pattern and the outline at exactly 1:2. The first synthesis gives the
flip-flop count and the area of the scan netlist, and the first trial run
gives the real growth. Both are recorded in ``runs/``, and the top's
dimensions below follow the outline that results.

Samples enter at the south edge, where the four Farrow units sit. The FIR
products lie in the middle and the coefficient registers along the north
edge, next to the ``coef_*`` pins. The sums return south to the output
registers. The placement script places every pipeline register of the Farrow
and FIR datapaths in bit-ordered columns before the rest of the logic is
placed, and finds them by name pattern. After routing and repair, at least
90% of those registers must lie within 1 um of their scripted sites. Every
full run reports the share. The top's tap accumulators are placed the same
way in the spine.

Top outline
===========

The top is 628.48 x 157.12 um (4:1). The height is set by the tile and the
two bands, and the width follows at 4:1. The spine takes the width that the
tiles, channels and edge columns leave.

.. list-table::
   :header-rows: 1

   * - element
     - width (um)
   * - west column (input registers)
     - 10
   * - T0 to T3
     - 4 x 61.56 = 246.24
   * - channels west of the spine
     - 4 x 4 = 16
   * - spine
     - 84
   * - channels east of the spine
     - 4 x 4 = 16
   * - T4 to T7
     - 4 x 61.56 = 246.24
   * - east column (output registers)
     - 10
   * - die width
     - 628.48

.. list-table::
   :header-rows: 1

   * - element
     - height (um)
   * - north band
     - 13
   * - tiles and spine
     - 123.12
   * - south band
     - 21
   * - die height
     - 157.12 = 628.48 / 4

.. list-table:: Placed positions (lower left corner, um)
   :header-rows: 1

   * - instance
     - x
     - y
   * - T0, T1, T2, T3
     - 10.00, 75.56, 141.12, 206.68
     - 21.00
   * - spine
     - 272.24 to 356.24
     - 21.00 to 144.12
   * - T4, T5, T6, T7
     - 360.24, 425.80, 491.36, 556.92
     - 21.00

The 10 um columns at the west and east edges hold the input and output
registers beside their pins, so that the port paths stay short. The
port pins are 0.24 um deep on M4 (west and east) and M5 (north and south).
The east edge's M4 pins, which the floorplan places 0.24 um deep, lie just
beyond the router's gcell grid (1,576 gcells of 570 nm end at 898.32 um),
so the detailed route stage draws them again 0.48 um deep and centred on
their M4 track, 9 nm from where the floorplan put them (run top_route_3).
The final pin shapes are those in the routed top's DEF and GDS. The plain
channels between neighbouring tiles, and between the tiles and the spine, are
4 um wide against a limit of 12 um. They hold only wires, buffers and the
top's supply straps.

North band
----------

The north band carries the tap broadcast from the spine to the ``coef_*``
pins of every tile: ``16*TAPS`` taps of 10 bits, 4 delays of 8 bits and
``coef_load``, which is ``160*TAPS + 33`` wires. The bus leaves the spine
both ways, so the band carries one copy of it at any point. It runs on M4 and
M6, the horizontal signal layers above the cell rows. A quarter of their
tracks is left for the top's M6 supply straps, the vias down to the repeaters
and the drops to the tile pins.

.. list-table::
   :header-rows: 1

   * - quantity
     - ``TAPS`` = 2
     - ``TAPS`` = 3
   * - wires
     - 353
     - 513
   * - M4 tracks per um (pitch 0.048 um)
     - 20.8
     - 20.8
   * - M6 tracks per um (pitch 0.064 um)
     - 15.6
     - 15.6
   * - usable share
     - 75%
     - 75%
   * - wires per um of band
     - 27.3
     - 27.3
   * - band height
     - 12.9, set to 13 um
     - 18.8, set to 19 um

The link pins and registers sit in the band above the spine, where the bus
does not run.

South band
----------

The south band carries the sample bus east from the input registers, the
output bus east to the output registers, the clock trunk, the tile reset and
the tile scan wires. Tile ``k`` takes samples ``k+3-TAPS`` to ``k+5`` of each
rail, so the sample bus narrows as it passes the tiles. The delay lines in the
spine need the windows of all eight positions, though, so the bus keeps the
whole range up to the spine, while the output bus grows eastward. The widest
cut is between T3 and the spine.

.. list-table::
   :header-rows: 1

   * - wires at the T3 to spine cut
     - ``TAPS`` = 2
     - ``TAPS`` = 3
   * - samples ``3-TAPS`` to 12 of four rails, and ``in_valid``
     - 12 x 32 + 1 = 385
     - 13 x 32 + 1 = 417
   * - outputs of T0 to T3, and ``out_valid``
     - 4 x 32 + 1 = 129
     - 129
   * - scan of T0 to T3 (4 x 8), ``scan_en``, tile reset
     - 34
     - 34
   * - clock trunk at double width and spacing
     - 3
     - 3
   * - total
     - 551
     - 583
   * - band height at 27.3 wires per um
     - 20.2, set to 21 um
     - 21.3, set to 22 um

At ``TAPS`` = 3 both bands and the tile grow, and the outline is derived
again.

Spine
-----

The spine is 84 x 123.12 um between the innermost channels and the two bands.
It holds the link, the tap and skew units, the error unit and regressor, the
log and register file, and the five SRAMs. The SRAMs stand in two columns at
the west and east sides of the spine with their pin edges facing the logic
between them. Every signal pin of a fakeregfile is on M4 at its west edge in
R0, so the west column is mirrored (MY) and the east column stays R0. The log
sits at the south end of the west column, nearer the register port.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - column, from north
     - orientation
   * - ``u_delay_line[0]``, ``u_delay_line[1]``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - west, first and second
     - MY
   * - ``u_log``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - west, third
     - MY
   * - ``u_delay_line[2]``, ``u_delay_line[3]``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - east, first and second
     - R0

Each SRAM keeps an 8 um halo for access to its M4 pins, and its origin
lies on a 2.16 um grid counted from the die's origin, which is whole rows
and whole M4 tracks: the SRAM's pins are 24 nm squares on the M4 track
pitch, so only an SRAM on the track grid can be reached along M4. Counted
from the core's corner (0.54 um up) the pins stood 12 nm off the tracks,
and detailed routing stopped at every SRAM's pin edge (``top_route_2``; in
``top_route_1`` the failure was put down to the cells within 7 um of delay
line 2's pins, and the halo went from 2 to 8 um). The SRAM inputs need hold
buffers at every corner, and these are placed just outside the halo. The table below is the first plan; the
floorplan script sizes the spine from the synthesized netlist and the halo,
which gives a spine of 155.13 um and a die of 898.56 x 224.64 um for the
frozen RTL.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - spine area
     - 84 x 123.12 = 10,342 um2
   * - SRAMs with halo
     - 4 x 12.36 x 32.0 + 12.36 x 37.6 = 2,047 um2
   * - free for cells
     - 8,295 um2
   * - top cells
     - about 30,000 at 0.144 um2, 4,300 um2 (estimate)
   * - spine utilization
     - at most 52% (estimate)

The top's planned size is corrected from the first synthesis, whose figures
are recorded in ``runs/``.

Pins and layers
===============

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - ports (*Jizera-IQC interface*)
     - count
     - layer
   * - west
     - ``in_valid``, ``in_*``
     - 417
     - M4
   * - east
     - ``out_valid``, ``out_*``
     - 257
     - M4
   * - north, above the spine
     - ``link_in_*``, ``link_out_*``
     - 138
     - M5
   * - south, below the spine
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``, ``reg_*``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 168
     - M5

.. list-table:: Tile pins
   :header-rows: 1

   * - edge
     - ports
     - count at ``TAPS`` = 2
     - layer
   * - south
     - ``core_clk``, ``rst_n``, ``in_*``, ``out_*``, ``scan_*``
     - 205
     - M5
   * - north
     - ``coef_load``, ``coef_taps``, ``coef_delay``
     - 353
     - M5

.. list-table:: Routing layers
   :header-rows: 1

   * - level
     - signals
     - supply
   * - tile
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, pins on M6
   * - top
     - M1 to M7, with M7 over the tiles for vertical crossings only
     - M5 to M9, with M8 and M9 for supply only

Power
=====

There is one supply pair, ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - level
     - grid
   * - tile
     - M1 and M2 rails along the rows, M5 straps, M6 straps that are also
       the supply pins
   * - top
     - its own M1 and M2 rails with M5 and M6 straps, M5 straps across the
       SRAMs onto their M4 supply pins, M7 straps that drop onto the tiles'
       M6 pins and onto the top's M6, and an M8 and M9 mesh

The static IR drop of 3% per rail is shared between the levels, since their
drops add. It is analysed at the typical corner (0.70 V).

.. list-table::
   :header-rows: 1

   * - level
     - share
     - drop
     - fed at
   * - tile
     - 1.0%
     - 7 mV
     - its M6 supply pins
   * - top
     - 2.0%
     - 14 mV
     - the bump sites on M9
   * - sum
     - 3.0%
     - 21 mV
     -

The top is fed at modelled bump sites on M9. Each rail has a site every 50 um
in both directions, and the ``VSS`` sites are offset from the ``VDD`` sites by
25 um in x, which gives 68 sites a rail on this die. The pitch is an
assumption that the *Jizera-IQC integration notes* pass on to the chip. Each
site is modelled as source points on the M9 straps of its rail under a 16 um
pad, because M9 is thin and a single point per bump overstates the drop.
Feeding every M9 strap end to end is not used, since it hides the drop across
the mesh.

In the top analysis each tile instance draws the power of the tile's own
sustained-workload run at its M6 supply pins, and each SRAM counts as 3 mW.
The top run fails if a tile instance has no power of its own.

Clocking
========

``core_clk`` enters at the south edge below the spine. The top's registers
and clock gates are clocked by a tree that the tree builder makes, sized
with M6 wire RC, with a buffer every 100 um and no leaf wire over 150 um.
The tree builder treats each clock gate as a macro sink and balances its
gated tree against the ungated registers with chains of delay buffers, and
legalization moves some of its buffers, placed over the tiles, far away.
On the top this left the registers' arrivals spread over about 270 ps at SS
(``top_cts_2``), the gated registers the latest.

So the legal tree is padded (``flow/clock_balance.tcl``): top down, every
branch whose latest sink group is early by at least a pad's delay gets pad
buffers at its input, a sink group being the registers on one net or all
the registers behind one clock gate. The target is the 99th percentile of
the group means, and passes repeat until none adds a pad. In
``top_route_2`` this took 247 pads and brought the group means from 487 to
754 ps to 707 to 742 ps, and the registers to 695 to 782 ps (mean 722 ps),
at SS with placement parasitics. The latest group sets the latency, so the
tree arrives late; within a group the spread stays as the tree builder
made it.

The tree is sized and padded with M6's wire RC, but the router takes M4 to
M7, and on the global route's parasitics the registers spread again, from
729 to 998 ps. So the global route stage pads the tree once more on its own
parasitics, with each tile's clock pin counted at its pin arrival plus the
tile's internal latency: 187 pads brought the group means to 870 to
982 ps (``top_route_2``).

The tiles are not on that tree. Each tile's clock pin, at the middle of its
south edge, is reached by a trunk of its own in the south band: one root
buffer beside the ``core_clk`` pin drives eight chains of six buffers, one
chain to each tile. Pad buffers at each tile's pin then bring its arrival to
the register tree's mean latency less the tile's internal latency, which is
the mean of the minimum and maximum clock tree paths in the tile's slow view
(284 ps). The tile's registers then clock with the top's.

The SRAM clock pins hang on the leaves of the register tree, each on the
leaf of its nearest register. Left to itself, the tree builder would put
them and the tiles on one macro tree and delay the register tree to match
it, by about 250 ps.

Link branch
-----------

The link ports leave about 320 ps inside the block after the 650 ps output
delay and the 30 ps setup uncertainty. Sign-off counts that budget from the
mean clock arrival at the link registers, but the neighbouring slice sees the
clock at the ``core_clk`` pin, so clock insertion delay on the link output
registers is taken from the 320 ps. The link input and output registers
therefore sit at the north edge above the spine, on an early branch of the
tree that leaves the root ahead of the trunk.

.. list-table::
   :header-rows: 1

   * - link output, from the ``core_clk`` pin (SS)
     - ps
   * - period less uncertainty and output delay (1000 - 30 - 650)
     - 320
   * - clock-to-output of ``SDFHx1``
     - 80
   * - port buffer and pin wire
     - 30
   * - 5% derate on both
     - 6
   * - left for the clock arrival, with its own 5% derate
     - 194
   * - stated maximum arrival at the link registers
     - 180

The link registers are timed with propagated clocks, so placement with ideal
clocks no longer shows slack that the tree takes away. The early branch is
about 170 ps ahead of the main tree at SS (estimate). Paths from the main
tree into the link registers therefore have about 800 ps, and they hold only
the snapshot latch load and the word select. Paths out of the early branch
into the main tree need hold delay of the arrival difference at FF, which
hold repair adds.

The early branch is not built. With the padded tree at about 720 ps at SS
after the tree step, and 870 to 982 ps once padded again on the global
route (``top_route_2``), a branch at the stated 180 ps would be 540 to
700 ps ahead of the registers that the link registers feed, and each such
path would need that difference as hold delay at FF. The link registers are on the register tree, so the stated
maximum arrival of 180 ps is missed and the link budget holds only inside
the sign-off command's count from the mean arrival.

Other clocks
------------

``cfg_clk`` enters beside ``core_clk`` and clocks only the cfg-domain
controller, its synchronizers and its scan chain, which sit by the ``reg_*``
pins below the spine. Its tree is local to the register port. In ``shift``
both clocks run at 10 ns through the same trees, and ``scan_en`` opens every
clock gate.

Tile port budgets
=================

Every tile port is registered at the pin, so each path across the tile edge
is one wire between a register in the top and a register in the tile. The
first budgets come from the longest such wire in the floorplan, at 600 ps/mm
for M4 and M5 wire with repeaters (estimate). That figure follows from the
platform's M4 and M5 resistance and capacitance (20 and 19 ohm/um, 0.19 and
0.17 fF/um) with LVT buffers of ``BUFx6f`` to ``BUFx12f`` every 100 um at SS,
which give 510 to 610 ps/mm.

.. list-table::
   :header-rows: 1

   * - ps at SS
     - ``in_*``
     - ``out_*``
     - ``coef_*``
   * - route
     - input register (west column) to T7
     - T0 to output register (east column)
     - broadcast register (spine) to T0 or T7
   * - length
     - 0.61 mm
     - 0.61 mm
     - 0.31 mm
   * - clock-to-output in the top
     - 80
     -
     - 80
   * - wire
     - 366
     - 366
     - 186
   * - setup in the top
     -
     - 40
     -
   * - 5% derate
     - 22
     - 20
     - 13
   * - skew between the two registers
     - 30
     - 30
     - 30
   * - outside the tile
     - 498
     - 456
     - 309
   * - first budget
     - 600
     - 600
     - 500
   * - left inside the tile (1000 - 30 - budget)
     - 370
     - 370
     - 470

The margin of 100 ps or more covers detours, the branches of each bus to
several tiles and repeaters displaced in a crowded band. ``rst_n`` and the
functional timing of ``scan_*`` take the 600 ps of the south edge, and their
routes from the spine are shorter. The budgets are
derived again from the wire lengths of the placed top.

Checks
======

.. list-table::
   :header-rows: 1

   * - figure
     - run that checks it
   * - utilization, keep-outs, pin sides, macro orientation, chains, routing
       layers
     - placed-floorplan check
   * - band heights
     - global-route congestion of the top
   * - cell counts and average cell area
     - cell counts in ``runs/``
   * - tile port budgets
     - tile port-budget timing report
   * - link branch arrival
     - top timing with propagated clocks at SS
   * - IR split
     - static IR drop of the tile and of the top
   * - register sites
     - register-site report of every full run
