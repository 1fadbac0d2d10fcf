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

Sizes below are those of the built design, each with the run that measured
it (records in ``runs/``). Figures marked *estimate* were not measured. The
flow derives both outlines from the synthesized netlists with the settings
in ``flow/iqc_tile.mk`` and ``flow/jizera_iqc.mk``, so a change of the RTL
moves them.

Tile
====

The tile core is sized for 58% utilization by standard cells at the routed
stage, with an outline of 1:2 (width to height). The specification's
ceiling on the tile's die area is 14,840 um2.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - basis
   * - cells
     - 63,309, of which 3,304 flip-flops and 103 clock gates
     - synthesis (first_synthesis, tile_place_2)
   * - scan netlist area
     - 7,762 um2
     - LEF areas, each ``DFFHQNx1`` counted as the ``SDFHx1`` that
       replaces it (tile_place_2)
   * - routed cell area planned
     - 7,762 x 1.08 = 8,383 um2
     - 8% growth for the clock tree, hold buffers and repair
       (``AREA_GROWTH``)
   * - core at 58%
     - 14,453 um2
     -
   * - core on the placement grid
     - 85.05 x 171.18 um, 14,559 um2
     - 1,575 sites of 0.054 um, 634 rows of 0.270 um (tile_place_2)
   * - outline
     - 86.13 x 172.26 um, 14,837 um2
     - core plus 0.54 um margins, exactly 1:2 (tile_place_2)
   * - routed cells
     - 8,344 um2, 7.5% above the scan netlist
     - tile_route_2
   * - routed utilization
     - 57.8% (cells and taps, 8,409 um2)
     - tile_route_2

The flow sizes the core from the cell area of the scan netlist, grown by 8%,
at 58%. It takes whole sites across and whole rows up. The 0.54 um margins
keep the rows on the track pattern and the outline at exactly 1:2. The first
trial used 12% growth and gave a die of 87.75 x 175.50 um (tile_gpl_1). The
routed tile grew by 7.5% and reached 57.8% (tile_route_2), so the 8% stands.

An outline that keeps 1:2 on whole sites and rows moves in steps of five
sites across and two rows up. The next one is 86.40 x 172.80 um
(14,930 um2), over the ceiling, so the ceiling holds the tile to its present
outline. The flow's sizing keeps that outline while the scan netlist stays at
or below 7,779 um2, which is 17 um2 (0.2%) above the present netlist. Beyond
that, the flow's sizing gives a die over the ceiling.

Samples enter at the south edge, where the four Farrow units sit. The FIR
products lie in the middle and the coefficient registers along the north
edge, next to the ``coef_*`` pins. The sums return south to the output
registers. The placement script places every pipeline register of the Farrow
and FIR datapaths in bit-ordered columns before the rest of the logic is
placed, and finds them by name pattern. After routing and repair, at least
90% of those registers must lie within 1 um of their scripted sites. Every
full run reports the share (2,408 of 2,408 in tile_route_2). The top's tap
accumulators are placed the same way in the spine.

Top outline
===========

The top is 898.56 x 224.64 um (4:1, 201,853 um2, top_route_2), against the
specification's ceiling of 201,900 um2 on its die area. Its width is set by
the tile row, the channels, the edge columns and the spine that the top's
logic and SRAMs need, and the height follows at 4:1 on whole rows. The tiles
and the two bands need only 207.34 um of height, so the bands take the
17.30 um that the 4:1 outline leaves, half each on whole rows.

.. list-table::
   :header-rows: 1

   * - element
     - width (um)
   * - margin and west column (input registers)
     - 10.800
   * - T0 to T3
     - 4 x 86.130 = 344.520
   * - channels between T0 to T3
     - 3 x 4.158 = 12.474
   * - channel west of the spine
     - 4.000
   * - spine
     - 155.134
   * - channel east of the spine
     - 4.000
   * - channels between T4 to T7
     - 3 x 4.158 = 12.474
   * - T4 to T7
     - 4 x 86.130 = 344.520
   * - east column (output registers) and margin
     - 10.638
   * - die width
     - 898.560

.. list-table::
   :header-rows: 1

   * - element
     - height (um)
   * - margin
     - 0.54
   * - south band
     - 29.70
   * - tiles and spine
     - 172.26
   * - north band
     - 21.60
   * - margin
     - 0.54
   * - die height
     - 224.64 = 898.56 / 4

.. list-table:: Placed positions in top_route_2 (lower left corner, um)
   :header-rows: 1

   * - instance
     - x
     - y
   * - T0, T1, T2, T3
     - 10.800, 101.088, 191.376, 281.664
     - 30.240
   * - spine
     - 371.794 to 526.928
     - 30.240 to 202.500
   * - T4, T5, T6, T7
     - 530.928, 621.216, 711.504, 801.792
     - 30.240

Tiles start on a 0.432 um grid (whole M5 tracks and whole sites), laid out
from both edge columns inward, and are then shifted 12 nm east. The tile's
pins stand on whole M5 pitches (48 nm) from its own origin, while the M5
tracks begin 12 nm in; on the grid alone every tile pin lay a quarter pitch
off the top's tracks, and the router reached each one through an M6 and M7
jog. Where an M7 supply strap runs over the pin, those jogs shorted against
it: all seven routing violations of top_route_6 and its one LVS short. The
floorplan script reads the shift from the tile's first M5 pin and the top's
M5 tracks (from top_route_7 on). The settings ask for 10 um edge columns and
4 um channels (``EDGE_COLUMN_WIDTH``, ``CHANNEL_WIDTH``), and the grid makes
the channels between tiles 4.158 um and the edge columns 10.26 um (west) and
10.10 um (east) inside the core. The spine takes what is left between T3 and
T4.

The 10 um columns at the west and east edges hold the input and output
registers beside their pins, so that the port paths stay short. The
port pins are 0.24 um deep on M4 (west and east) and M5 (north and south).
The east edge's M4 pins, which the floorplan places 0.24 um deep, lie just
beyond the router's gcell grid (1,576 gcells of 570 nm end at 898.32 um),
so the detailed route stage draws them again 0.48 um deep and centred on
their M4 track, 9 nm from where the floorplan put them (run top_route_3).
The final pin shapes are those in the routed top's DEF and GDS. The plain
channels between neighbouring tiles, and between the tiles and the spine, are
4.16 um and 4.00 um wide against a limit of 12 um. They hold only wires,
buffers and the top's supply straps. Their rows are removed. Up to top_route_6 the
row at the tiles' foot stayed in every channel, since the floorplan script
compared its height with the tiles' without a tolerance for rounding, and
top_route_6 placed two sample repeater flops on it, which the floorplan
check found on the final database.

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

The 13 um is the floorplan's least north band (``NORTH_BAND``). The built
band is 21.60 um (top_route_2), since the 4:1 outline leaves height to
spare. The global route of the top had no overflow (top_route_3,
top_route_4). The link pins and registers sit in the band above the spine,
where the bus does not run.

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

The 21 um is the floorplan's least south band (``SOUTH_BAND``). The built
band is 29.70 um (top_route_2). At ``TAPS`` = 3 both bands and the tile
grow, and the outline is derived again.

Collectors, repeaters and write registers
-----------------------------------------

The register script (``flow/top_registers.tcl``) places three more groups of
the top's registers before global placement, since the placer put them far
from where the RTL's pipeline assumes them (top_route_5, top_route_8):

- The output collector of each half of the row stands in the south band,
  in the band's upper 10 um, one column a rail of the half's 32 bits. The
  west half's stands beside the spine under T3: a tile's output then
  crosses at most its own half of the row to it, and its word crosses the
  other half to the output column in the next cycle. In top_route_5 the
  placer put the west half's collector beside the output column, about
  800 um from T0, and the path from T0's outputs missed setup by 61.9 ps at
  SS. The east half's stands under the middle of its half, below the
  channel between T5 and T6 (from top_route_7 on), since its word goes east
  to the output column. Beside the spine under T4 (top_route_6), its words
  ran about 500 um to the output column and missed setup by 29.9 ps, and by
  59.9 ps through the output registers' reset gate, which the placer left
  by the collector, while the paths from its tiles into it had +230.6 ps.
- The sample repeater of each half of the row (from top_route_9 on)
  stands in the south band under the middle of its half, in nine columns
  (each rail's 64 bits in two columns of 32, and the valid flop) over
  40 um, ending 3 um below the tiles: the west half's under the channel
  between T1 and T2, the east half's just west of the east collector. No
  sample input of a tile is then more than two tiles from its repeater,
  and the capture word's long path across the row ends at the repeater,
  a register with the whole cycle, not at a tile input with its budget.
  In top_route_8 the placer put both halves' repeaters beside the input
  column at the west edge, and the east half's words crossed the whole
  row, about 880 um, to T7 in one cycle (setup -20.2 ps in the top's own
  timing, -37.9 ps flat).
- A delay line's write register stands beside the west column, in the band
  nearest its rail's capture registers (rails ``xi`` and ``xq`` in the south
  band, ``yi`` and ``yq`` in the north band), in two columns of 26 bits. The
  window multiplexer between the capture register and the write register
  then stays beside the capture column, and the word crosses to the SRAM in
  the spine in the next cycle, as the delay lines' RTL describes. In
  top_route_5 the placer put delay line 3's write register at the spine's
  south end, and its words and the position select crossed the die in one
  cycle (setup -64.9 and -59.7 ps at SS).

Spine
-----

The spine is 155.13 x 172.26 um between the innermost channels and the two
bands (top_route_2). It holds the link, the tap and skew units, the error
unit and regressor, the log and register file, and the five SRAMs. The SRAMs
stand in two columns at the west and east sides of the spine with their pin
edges facing the logic between them. Every signal pin of a fakeregfile is on
M4 at its west edge in R0, so the west column is mirrored (MY) and the east
column stays R0. The log sits at the south end of the west column, nearer
the register port.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - column, from north
     - orientation
     - origin in top_route_3 (um)
   * - ``u_delay_line[0]``, ``u_delay_line[1]``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - west, first and second
     - MY
     - (379.836, 166.320), (379.836, 103.680)
   * - ``u_log``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - west, third
     - MY
     - (379.836, 38.880)
   * - ``u_delay_line[2]``, ``u_delay_line[3]``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - east, first and second
     - R0
     - (510.516, 166.320), (510.516, 103.680)

Each SRAM keeps an 8 um halo for access to its M4 pins, and its origin
lies on a 2.16 um grid counted from the die's origin, which is whole rows
and whole M4 tracks: the SRAM's pins are 24 nm squares on the M4 track
pitch, so only an SRAM on the track grid can be reached along M4. Counted
from the core's corner (0.54 um up) the pins stood 12 nm off the tracks,
and detailed routing stopped at every SRAM's pin edge (``top_route_2``; in
``top_route_1`` the failure was put down to the cells within 7 um of delay
line 2's pins, and the halo went from 2 to 8 um). The SRAM inputs need hold
buffers at every corner, and these are placed just outside the halo.

The floorplan script sizes the spine from the top's scan netlist and the
SRAMs with their halos, over the height of the tile row.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - run
   * - top cells, tiles and SRAMs apart
     - 87,612, of which 8,176 flip-flops
     - top_place_8
   * - spine logic: the scan netlist's cell area grown by 12% (``AREA_GROWTH``)
       at 60% (``SPINE_UTILIZATION``)
     - 21,403 um2
     - top_route_2
   * - SRAMs with their 8 um halos
     - 4 x 24.36 x 44.0 + 24.36 x 49.6 = 5,496 um2
     -
   * - spine width wanted
     - (21,403 + 5,496) / 172.26 = 156.15 um
     - top_route_2
   * - die width wanted
     - 742.12 + 156.15 = 898.27 um
     -
   * - spine as placed
     - 155.13 um, 26,723 um2
     - top_route_2
   * - spine utilization, routed
     - 49.3% of its rows
     - top_route_3

The die width wanted is the spine plus 742.12 um of margins, edge columns,
tiles and 4 um channels, and the first 4:1 outline on whole rows that is at
least as wide is 898.56 x 224.64 um. The spine comes out 1.02 um narrower than
wanted, since the tile grid widens the edge columns and the channels between
tiles by 1.31 um and the die has only 0.29 um to spare. The next larger outline, 899.64 x 224.91 um (202,338 um2), is over the
ceiling of 201,900 um2. The spine may therefore grow by 0.29 um, which is
50 um2 of spine logic or 27 um2 (0.2%) of the top's scan netlist, before the
floorplan script makes a die over the ceiling. The planned size of the top
is given in *Jizera-IQC specification*, Planned sizes.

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
     - M1 to M7; over the tiles the global router takes M5 to M7 only
       (M2 to M4 closed to both routers over each tile's outline)
     - M5 to M9, with M8 and M9 for supply only

The tile's abstract obstructs only the tile's own shapes, so the top's
router can thread a wire through the gaps between them. In top_route_7 it
ran about 174 um of M3 from the south band to the north band across T6
(5.6 kOhm), and the 17 slew misses at sign-off were at the ends of such
wires, 472 ps against the 221 ps that the global route's parasitics gave.
From top_route_8 on, the global route stage closes M2 to M4 over each tile
(``flow/block_layers.tcl``). M2 and M3 were already almost full of the
tile's shapes there: the global router's M2 resources did not change and
M3's fell by 0.6%, while M4's fell from 73% to 62% of its tracks. The
detailed router still takes the gaps, though: top_route_8's routed report
has 22 slew misses at SS, and ``net38330`` runs on M3 from y = 28.7 to
202.5 um at x = 276.96 um, 0.56 um inside T2's east edge, in the 1 um margin
that the closure left open. From top_route_9 on, the closure covers each
tile's whole outline, since the tile's pins are all on M5 and M6, and the
global route stage also writes an obstruction on M2 to M4 over each tile
into the database for the detailed router.

No cell may stand in a channel, and none can stand over a tile, so a wire
from the north band to the south band between the columns and the spine
has no site for a buffer along its 175 um. In top_route_9 the global
router's layer assignment laid such wires low, as it lays all wires (M7
held 0.06% of its resources): M3 down the 4 um channels and M5 over the
tiles. The 42 slew misses of its routed report were each the end of one of
them, ``net41187`` with 177 um of M3 at 6.4 kOhm and 48 fF extracted, and
0.605 ns of slew against the 0.322 ns that the global route's parasitics
gave. From top_route_11 on, the global route closes M5 too over each
tile's interior (clear of its pin edges by 4 um) and M2 to M5 in each
channel, reaching 1 um into the tiles on either side, since the router
reduces only the gcells that lie wholly inside a region, and the detailed
router has an obstruction on M3 in each channel. Such a wire then crosses
on M7, at a third of M3's resistance per um. (top_route_10 closed the
channels edge to edge and left the straddling gcell columns open on M5;
it was stopped at the start of its detailed route.)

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
       M6 pins and onto the top's M6, and an M8 and M9 mesh of 2.0 um
       straps every 6.0 um

The static IR drop of 3% per rail is shared between the levels, since their
drops add. It is analysed at the typical corner (0.70 V). The first split
gave the tile 1.0% and the top 2.0%. The routed tile measured 0.41%
(tile_route_2), so the tile's share is 0.6% and the top's 2.4%.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - drop
     - fed at
     - measured
   * - tile
     - 0.6%
     - 4.2 mV
     - its M6 supply pins
     - VDD 0.400%, VSS 0.412% (tile_route_2)
   * - top, at the tiles
     - 2.4%
     - 16.8 mV
     - the bump sites on M9
     - VDD 3.110%, VSS 2.678% (top_route_3)
   * - sum
     - 3.0%
     - 21 mV
     -
     - VDD 3.510%, VSS 3.090% (top_route_3)

Each level's sign-off run holds its worst drop anywhere to its own share. The
drops add only where the tile is fed, so the IR sum (``scripts/ir_sum.py``)
reads the top's drop at each tile's supply terminal from the top run's
voltage files and the tile run's worst drop on the same rail. It fails when
the tile's part exceeds its share, the top's part at the tiles exceeds its
share or the two exceed 3%, and takes the shares from each level's sign-off
limits. In top_route_3 the top's worst drop lay elsewhere (VDD 5.29% at delay
line 3's SRAM, VSS 15.1% on the tile row's south edge).

The top is fed at modelled bump sites on M9. Each rail has a site every 50 um
in both directions, and the ``VSS`` sites are offset from the ``VDD`` sites by
25 um in x, which gives 68 sites a rail on this die. The pitch is an
assumption that the *Jizera-IQC integration notes* pass on to the chip. Each
site is modelled as source points on the M9 straps of its rail under a 16 um
pad, because M9 is thin and a single point per bump overstates the drop.
Feeding every M9 strap end to end is not used, since it hides the drop across
the mesh.

In the top analysis each tile instance draws the power of the tile's own
sustained-workload run at its supply pins, 32.56 mW in top_route_3 from
tile_route_2's run. Each SRAM draws its Liberty power (about 5.5 mW in
top_route_3) and the specification's 3 mW besides. The sign-off command
counts a hardened block this way by default, but where the tile's own run
gives no power figure it only writes a note, and the tile then draws what its
Liberty view states, which is nothing. The IR sum therefore also fails when
any of the eight tile instances draws no power in either rail's analysis, or
other power than the tile run's.

Clocking
========

``core_clk`` enters at the south edge below the spine and drives one root
buffer beside its pin. From the root a chain of ``BUFx12`` runs along the
south band to each edge column, a stage every 70 um. The spine's registers
and clock gates, and the sinks of the bands within 35 um of the spine, take
a tap fed straight from the root. Every other sink takes a tap on the chain
stage nearest to it: the input and output columns at the chains' ends, and
the few registers of the bands above and below the tiles on the stages in
between. Each tile's clock pin hangs on the chain net nearest to it. The
tree builder builds only below the taps and behind the clock gates, with
M5's wire RC, a buffer every 100 um and no leaf wire over 150 um, and clock
nets are routed on M5 to M7 (``flow/top_clock_tree.tcl``).

Left to itself, the tree builder split the clock at the pin. The 204 clock
gates went on a macro tree of their own and the ungated registers on
another, each behind its own chain of delay buffers. Two registers side by
side in the spine then shared only the first 57 to 65 ps of some 700 ps of
clock at SS, and the 5% derate charged each path between them about 64 ps,
setup and hold alike (``top_route_4``). On the trunk, the sinks of one tap
share the clock down to the tap, and the pads that balance a tap against
the others stand in front of it, where all of its sinks share them.

The chain's stage length keeps its delay in its cells, like that of the pads
that balance it, so that both scale alike between corners. A chain of
``BUFx24`` every 150 um was bound by its wires: the input column, balanced at
SS, came out 92 ps later than the spine at FF (a trial on ``top_route_4``'s
placed database).

The legal tree is padded (``flow/clock_balance.tcl``): top down, every
branch whose latest sink group is early by at least a pad's delay gets pad
buffers at its input, a sink group being the registers on one net. A tile's
clock pin counts at its arrival plus the tile's internal latency, the mean
of the minimum and maximum clock tree paths in the tile's slow view
(284 ps). The target is the 99th percentile of the group means, and passes
repeat until none adds a pad. On top_route_4's placed database the tree
builder's trees below the taps arrived at 241 to 670 ps at SS, the padding
took the group means to 623 to 655 ps (mean 639 ps) with 649 pads, and the
tiles' pins came to 342 to 359 ps, within 13 ps of their target.

The global route stage pads the tree once more on its own parasitics, with
the tiles counted the same way, and balances the input column to arrive
50 ps ahead of the rest (``INPUT_REGISTER_LEAD``) and the output column
10 ps ahead (``OUTPUT_REGISTER_LEAD``). Routed, the spine's clock came out
about 85 ps earlier at SS than the global route's estimate and the columns
only about 50 ps earlier (``top_route_3``). With a lead of 50 ps for both
columns, the routed input column arrived 22.5 ps and the output column
55.4 ps ahead of the mean at SS (top_route_6), and the sign-off clocks
check found 176 port registers over its 50 ps port skew, the worst in the
output column (65.5 ps). The input column keeps its lead, since its hold at FF has
+13.4 ps. The output column's 40 ps later clock also gives the collectors'
words to it that much more time.

The SRAM clock pins are taken off the tree before it is built. Each SRAM
then gets a buffer of its own beside its pins, fed from the net above the
register leaf nearest to it, so that it arrives with that leaf.

Registers on different branches of the trunk share only the clock root, so
a path between them carries the derate's spread over both whole branches,
and whatever error the global route's estimate makes on either branch. Scan
shift paths cross between branches wherever a chain does, with no logic to
slow them. In top_route_8, ``quadrature[7]`` (the spine's gated branch) to
``tile_reset_n[4]/SI`` (the east trunk's end) had +15.5 ps of hold at FF at
global route and -5.2 ps routed. From top_route_9 on, the global route
stage gives every scan input whose capture clock is more than 30 ps after
its launch clock at FF a hold margin of 35 ps instead of 15 ps, by hold
buffers in front of the scan input (``flow/global_route_hold.tcl``): 653
inputs and 1,292 buffers in top_route_9. From top_route_11 on, the SRAMs'
inputs take the same 35 ps margin where their setup slack at SS is over
100 ps: top_route_9's one hold miss once routed was -1.0 ps at FF at the
log SRAM's ``ren_in``, whose hold requirement is 50 ps.

A register leaf of the tree whose farthest sink lies more than 80 um from
its driver gets a clock buffer at the centre of its sinks at the start of
the global route stage, before the tree is padded on the route. In
top_route_9 the core reset synchroniser's leaf, a clock net by its type,
had global route guides on M2 and M3 only: the global router tests each
clock net for being a non-leaf net and gives the clock layers only to
those, so a leaf is routed on the signal layers. It ran 118 um of M3 from a buffer in the
middle of the spine down to its 7 registers at the south edge, which gave
147.0 ps of clock slew at TT against 60 ps. Two leaves reach that far, both ending at the south edge under the
spine.

Link registers
--------------

The link ports leave about 320 ps inside the block after the 650 ps port
delay and the 30 ps setup uncertainty. Sign-off counts the port delay from
the mean clock arrival at the port registers, and the link registers sit on
the spine's tap at that mean arrival. A sibling slice built alike clocks its
link registers at the same insertion delay, so on a hop between two slices
the insertion delays cancel, and each block keeps its 320 ps, provided the
chip brings ``core_clk`` to the slices' pins at equal arrival. A difference
between two neighbours' pin arrivals comes out of the hop's margin (the
integration notes' Coefficient link section).

The first plan put the link registers on an early branch with a stated
maximum arrival of 180 ps at SS, on the view that the neighbouring slice
sees the clock at its pin. A neighbour built alike sees it at its own
insertion delay, not at its pin, so the early branch would have given the
link's outputs time that its inputs lose. It would also have put 450 to
550 ps of clock difference onto every path between the link registers and
the registers that they feed, as hold delay at FF. It is not built.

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
first budgets came from the longest such wire in the first floorplan (a die
of 628.48 x 157.12 um, before the sample repeaters and output collectors),
at 600 ps/mm for M4 and M5 wire with repeaters (estimate). That figure follows from the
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
routes from the spine are shorter.

The built top is 898.56 um wide, and the sample repeaters and output
collectors now end the sample and output buses, so the routes above are no
longer those of the top. The budgets stand in the tile's SDC and have not yet
been derived again from the routed top's wire lengths. The top's own timing
on the tile's Liberty view covers these paths, and in top_route_3 the worst
of them, from T0's outputs to the collectors, had -10.7 ps at global route.

Tile inputs
-----------

The tile's Liberty view gives every input one setup and one hold value,
since ``write_timing_model`` writes them as scalars, and it measures them
with the tile SDC's driving cell, a ``BUFx4``, at the pin. The view sets no
slew limit on its inputs either, so the top's electrical repair leaves a net
whose loads are all tile inputs as it is. In top_route_7, 3,656 tile inputs
had more than 150 ps at SS, up to 1,451.7 ps at ``u_tile_0/coef_taps[271]``,
and flat timing, which times the tile's first cells with that slew, read the
tap broadcast 87 ps worse than the view. From top_route_8 on, the global
route stage puts a ``BUFx4`` just outside each tile input whose slew is
still over 120 ps after the electrical repair, as the view assumes, and
repairs the wire up to those buffers against the cells' own slew limits
(``buffer_block_inputs`` in ``flow/global_route.tcl``). Where the repair
has already built a repeater chain to a pin, the buffer's own delay costs
the path more than the slew does: a trial that buffered every tile input
over 40 ps ahead of the repair buffered the sample inputs of T6 and T7 too,
at the ends of their chains, and took setup at global route from -42.5 to
-61.6 ps.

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
   * - die-area ceilings
     - sign-off goals of the tile and of the top
   * - IR split and the tiles' power in the top analysis
     - static IR drop of the tile and of the top, and the IR sum
   * - register sites
     - register-site report of every full run
