=============================
Jizera-IQC integration notes
=============================

Jizera-IQC is one slice of the receive DSP's blind IQ-imbalance and skew
compensator. The DSP places eight slices, and each takes 8 of the 64 parallel
samples per rail per cycle on its west edge and returns them on its east edge
13 cycles later. ``CONTROL.MASTER`` makes one slice the adapting master, and
the other seven load its taps and delays over the coefficient link on the
north edge. The register port, clocks, resets and scan are on the south edge.

The slice is delivered as the hardened block ``jizera_iqc``, 898.56 by
224.64 um, which contains eight instances of the hardened tile ``iqc_tile``
and five SRAM macros. Its signals use M1 to M7, and its M8 and M9 supply mesh
covers the whole outline, so no chip signal can cross the block.

The block is not signed off. The latest routed top is top_route_3, and its
rebuild top_route_4 stopped in detailed routing. The tile's latest complete
run is tile_route_2. Every figure below names the run record that gave it.
Figures marked *read* were taken in OpenROAD sessions that only read the
named run's final database and SPEF, one corner at a time. For the top they
used the tile views of tile_route_2 and the func mode of the top's SDC.
These figures are not part of the run records. The closing run will replace
them table by table.

Ports and registers are specified in *Jizera-IQC interface*, the function in
*Jizera-IQC specification*, and the floorplan, clock trees and grid in
*Jizera-IQC floorplan, clocking and power*.

Pins
====

Pin positions are the centres of the pin shapes in top_route_3's final DEF,
measured from the lower left corner of the block in R0. The abstract LEF of
the release is the reference for the final shapes.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order of position
     - count
     - layer and shape
     - position (um)
   * - west, x = 0
     - ``in_valid``, then ``in_xi``, ``in_xq``, ``in_yi``, ``in_yq``, each
       from bit 0 upward
     - 417
     - M4, 0.24 deep, 24 nm wide
     - y = 1.827 to 222.819, pitch 0.528 to 0.576
   * - east, x = 898.56
     - ``out_valid``, then ``out_xi``, ``out_xq``, ``out_yi``, ``out_yq``,
       each from bit 0 upward
     - 257
     - M4, 0.48 deep, 24 nm wide
     - y = 1.980 to 222.684, pitch 0.816 to 0.864
   * - north, y = 224.64
     - ``link_out_valid``, ``link_out_index[3:0]``, ``link_out_data[63:0]``,
       then ``link_in_valid``, ``link_in_index[3:0]``, ``link_in_data[63:0]``,
       each from bit 0 eastward
     - 138
     - M5, 0.24 deep, 24 nm wide
     - x = 373.344 to 448.224 (out) and 450.336 to 525.360 (in), pitch 1.104
   * - south, y = 0
     - ``scan_in`` and ``scan_out`` 0 to 15 and 32 to 38 in pairs,
       ``scan_en``, ``core_rst_n``, ``core_clk``, ``cfg_clk``, ``cfg_rst_n``,
       ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``, then ``scan_in`` and ``scan_out`` 39 and 16 to 31 in
       pairs
     - 168
     - M5, 0.24 deep, 24 nm wide
     - x = 373.584 to 525.600
   * - supply
     - ``VDD``, ``VSS``
     - 2
     - M9 straps over the full height
     - see Power

The east pins are 0.48 um deep because the detailed route stage draws them
again inside the router's grid, centred on their M4 track (top_route_3). The
floorplan places every port with its centre off its routing track, and the
router warns of it at each port.

Connecting slices
-----------------

The coefficient link is a ring. ``link_out_*`` of each slice drives
``link_in_*`` of the next, and the last slice drives the first. Any order of
the eight slices works, because a master in any position reaches the other
seven. Each link pin has its counterpart 76.992 um away on the same
edge (``link_in_data[k]`` lies 76.992 um east of ``link_out_data[k]``, and
likewise for the valid and index pins).

Both link directions are on the north edge, so two slices never connect by
abutment. The link is routed by the chip outside the outlines:

- When two slices face each other north edge to north edge across a channel
  (one of them mirrored about the x axis), each link bit runs 76.992 um along
  the channel plus its width, in both directions.
- Between slices side by side in a row, both in R0, a bit runs 821.568 um
  to the west neighbour or 975.552 um to the east neighbour.

A slice can face only one other slice, so at most four of the ring's eight
hops can be short. The room for a hop is given under Coefficient link. At the
floorplan document's estimate of about 600 ps/mm for buffered M4 and M5 wire
at SS (*Jizera-IQC floorplan, clocking and power*, Tile port budgets), a
side-by-side hop needs about 490 to 590 ps, more than that room. Such a hop
can be registered in the chip. A ``core_clk`` register on all 69 wires of a
hop delays every snapshot by one cycle and changes nothing else, because the
link has no handshake and each word carries its valid bit and index.

Clocks
======

No clock is generated or divided inside the block. ``core_clk`` and
``cfg_clk`` are asynchronous to each other in the func mode. In the shift
mode both run at 100 MHz through the same trees.

.. list-table:: Clock pins
   :header-rows: 1

   * - figure
     - ``core_clk``
     - ``cfg_clk``
     - run or source
   * - pin (south edge, M5)
     - x = 449.280 um
     - x = 450.096 um
     - top_route_3
   * - frequency, func and shift
     - 1.0 GHz, 100 MHz
     - 250 MHz, 100 MHz
     - the top's SDC
   * - load on the pin at SS (two buffer inputs and the pin wire)
     - 10.4 to 11.2 fF
     - 6.4 to 7.0 fF
     - top_route_3, read
   * - transition at the first buffers at SS, with the SDC's
       ``BUFx4_ASAP7_75t_L`` driving the pin
     - 44.7 to 52.0 ps
     - 31.1 to 32.6 ps
     - top_route_3, read

The block was timed with a 50% duty cycle, 30 ps of setup and 10 ps of hold
uncertainty, and 5% on-chip variation. The uncertainty is all that the block
holds for jitter at its clock pins.

Insertion delay
---------------

The table gives the clock arrival at the registers of each port group, from
the clock pin, midway between the early and the late arrival, as the
sign-off command counts it. The first row of each clock is the mean over
every register of that clock, which is where the port budgets are counted
from.

.. list-table:: Clock arrival at the port registers (ps, min to max, mean)
   :header-rows: 1

   * - registers
     - count
     - SS
     - TT
     - FF
     - run
   * - every ``core_clk`` register of the top
     - 8,098
     - 657.4 to 792.0, 698.0
     - 508.8 to 624.7, 537.8
     - 424.9 to 546.6, 447.6
     - top_route_3, read
   * - ``in_*`` registers (west column)
     - 387
     - 705.0 to 751.0, 735.7
     - 557.4 to 592.9, 579.6
     - 473.0 to 504.3, 492.1
     - top_route_3, read
   * - ``out_*`` registers (east column)
     - 257
     - 715.4 to 755.1, 723.5
     - 564.3 to 609.4, 580.3
     - 473.7 to 527.4, 498.8
     - top_route_3, read
   * - ``link_in_*`` registers
     - 136
     - 701.8 to 725.1, 714.4
     - 541.3 to 565.0, 553.6
     - 448.4 to 475.3, 461.4
     - top_route_3, read
   * - ``link_out_*`` registers
     - 68
     - 717.1 to 725.1, 720.0
     - 557.8 to 565.0, 560.7
     - 466.8 to 475.3, 470.1
     - top_route_3, read
   * - every ``cfg_clk`` register
     - 78
     - 138.3 to 145.9, 143.6
     - 102.5 to 108.1, 106.2
     - 82.3 to 86.7, 85.0
     - top_route_3, read
   * - ``reg_*`` input registers
     - 40
     - 138.7 to 145.8, 143.6
     - 102.9 to 108.1, 106.3
     - 82.6 to 86.7, 85.1
     - top_route_3, read
   * - ``reg_*`` output registers
     - 33
     - 139.0 to 145.9, 144.2
     - 103.2 to 107.9, 106.4
     - 82.9 to 86.4, 85.0
     - top_route_3, read

The SS figures of the first row equal the flat timing of top_route_3. The
tiles' registers are not in the table, since no port reaches them. In flat
timing at SS they arrive at 677.9 to 816.6 ps, mean 733.6 ps (top_route_3).

What the chip's tree must give
------------------------------

The block's clock pins are sinks with a large insertion delay:

- Every port budget counts from the mean arrival above, so the chip's tree
  must reach each slice's ``core_clk`` pin that much earlier than the
  registers of the blocks that the west and east edges talk to (698.0 ps at
  SS, 537.8 ps at TT and 447.6 ps at FF in top_route_3). A chip tree
  balanced at one corner leaves a skew at the others unless its delay
  scales as the block's does, which falls by 36% from SS to FF.
- The eight slices must see the same arrival at their ``core_clk`` pins,
  since the difference between two ring neighbours comes out of the link's
  room (Coefficient link).
- The transition at each clock pin must be no slower than the
  ``BUFx4_ASAP7_75t_L`` of the SDC gives at the pin's load.
- ``cfg_clk`` needs no relation to ``core_clk`` and is balanced only against
  the host's register port, by the mean ``cfg_clk`` arrival above.

Port timing
===========

.. list-table:: Port budgets
   :header-rows: 1

   * - edge
     - ports
     - clock
     - max delay, func
     - max delay, shift
   * - west
     - ``in_valid``, ``in_*``
     - ``core_clk``
     - 400 ps input
     - 400 ps input
   * - east
     - ``out_valid``, ``out_*``
     - ``core_clk``
     - 450 ps output
     - 450 ps output
   * - north
     - ``link_in_*``, ``link_out_*``
     - ``core_clk``
     - 650 ps input and output
     - 650 ps input and output
   * - south
     - ``reg_*``
     - ``cfg_clk``
     - 2.0 ns input and output
     - 2.0 ns input and output
   * - south
     - ``scan_in``, ``scan_out``
     - ``core_clk`` (chains 0 to 38), ``cfg_clk`` (chain 39)
     - 100 ps
     - 4.0 ns

The minimum input and output delay is 0 on all ports. Each input is driven
by a ``BUFx4_ASAP7_75t_L`` and each output carries 4 fF. Budgets count from
the mean clock arrival over the registers of their clock (Insertion delay).
``core_rst_n`` and ``cfg_rst_n`` are asynchronous, and each reaches its
synchronizer within one period of its clock.

.. list-table:: Worst port slack, func mode (ps)
   :header-rows: 1

   * - ports
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
     - run
   * - ``in_*``
     - +185.0
     - +314.1
     - +382.6
     - +0.9
     - -10.6
     - -16.2
     - top_route_3, read
   * - ``out_*``
     - +255.5
     - +304.7
     - +332.6
     - +107.7
     - +91.9
     - +71.0
     - top_route_3, read
   * - ``link_in_*``
     - -31.9
     - +71.6
     - +131.3
     - +1.5
     - -12.8
     - -22.8
     - top_route_3, read
   * - ``link_out_*``
     - +84.5
     - +151.7
     - +187.8
     - +124.0
     - +90.8
     - +68.3
     - top_route_3, read
   * - ``reg_*`` inputs
     - +1,705.3
     - +1,785.7
     - +1,827.5
     - +45.7
     - +28.1
     - +15.0
     - top_route_3, read
   * - ``reg_*`` outputs
     - +1,785.4
     - +1,844.8
     - +1,878.5
     - +96.0
     - +64.5
     - +44.8
     - top_route_3, read

The hold misses are on ``in_valid`` and the sample inputs into the capture
registers, and on ``link_in_data`` into the forwarding registers
(``link_in_data[59]`` to ``link_out_data[59]``). Until the block is repaired,
the chip must give ``in_*`` a minimum input delay of 16.2 ps and
``link_in_*`` one of 22.8 ps at FF (10.6 and 12.8 ps at TT). Note that
sign-off reports hold at TT but judges it at SS and FF only.

Coefficient link
================

The link carries a 512-bit snapshot of the master's 32 taps and 4 delays in
8 words of 64 bits, one word a cycle, each with ``valid`` and its index in
``index[2:0]``. The master sends its snapshot continuously. A slave forwards
what it receives one cycle later and applies a snapshot only after 8 valid
words with indices 0 to 7 in 8 consecutive cycles, so a word that is lost or
late drops that snapshot and the next one replaces it. The word layout,
framing and source switching are given in *Jizera-IQC specification*,
Coefficient link, and the port behaviour in *Jizera-IQC interface*,
Coefficient link. ``link_out_index[3]`` is always 0 and ``link_in_index[3]``
is ignored.

The 650 ps budgets leave about 320 ps inside the block for a link path after
the 30 ps setup uncertainty. The link registers clock with the rest of the
top, at 701.8 to 725.1 ps at SS in top_route_3 (Insertion delay), and the
budgets count from the mean arrival. A neighbouring slice built alike
clocks its link registers at the same insertion delay, so on a hop the two
delays cancel when the chip brings ``core_clk`` to both slices' pins at the
same time. The table gives what that means at the pins.
Times are counted from the edge at the ``core_clk`` pin that launches a
word, and the word is captured at the next edge.

.. list-table:: Link timing (ps)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - run
   * - ``link_out`` slack against its 650 ps budget
     - +84.5
     - +151.7
     - +187.8
     - top_route_3, read
   * - ``link_in`` slack against its 650 ps budget
     - -31.9
     - +71.6
     - +131.3
     - top_route_3, read
   * - ``link_out`` valid, latest
     - 978.9
     - 741.1
     - 608.1
     - top_route_3, read
   * - ``link_out`` changes, earliest
     - 786.6
     - 603.6
     - 497.6
     - top_route_3, read
   * - ``link_in`` settled, latest
     - 1,361.5
     - 1,294.4
     - 1,257.2
     - top_route_3, read
   * - ``link_in`` may change, earliest
     - 651.1
     - 515.6
     - 442.2
     - top_route_3, read
   * - room for a hop's wire and pin skew, setup
     - 382.6
     - 553.3
     - 649.1
     - top_route_3, read
   * - room for a hop's wire and pin skew, hold
     - 135.5
     - 88.0
     - 55.4
     - top_route_3, read

At SS the ``link_out`` path uses 235.5 ps of its 320 ps, and the worst
``link_in`` path needs 351.9 ps (``link_in_data[4]`` to
``link_out_data[4]``, of which 264.2 ps is the path from the pin to the
register). For two slices whose ``core_clk`` pins see the same edge, a
hop's setup room is the latest ``link_in`` time less the latest ``link_out``
time, and its hold room is the earliest ``link_out`` change less the
earliest ``link_in`` change. Each slice counts its 30 ps setup and 10 ps
hold uncertainty, so the room holds that margin twice. A hop meets hold with
no wire at any corner, and its setup room must cover the wire, its buffers
and the arrival difference between the two slices' ``core_clk`` pins.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low. Each may be asserted and
released asynchronously to either clock, and is synchronized inside by two
flip-flops. Every flip-flop of the block is reset synchronously, so both
clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - at the ports
   * - ``core_rst_n``
     - 32 ns
     - sample pipeline, output registers, register file, initial and applied
       sets (to the pass-through set), link and log control, skew unit, core
       half of the register port
     - input words ignored, ``out_*`` 0 until the first valid word,
       ``link_out_*`` 0, ``reg_ack`` low
   * - ``cfg_rst_n``
     - 32 ns
     - both halves of the register port
     - ``reg_ack`` and ``reg_rdata`` 0

The resets may overlap or come in either order. After ``core_rst_n`` rises
the first input word is taken at the fourth ``core_clk`` edge. The log SRAM
is not reset. The host must hold ``reg_req`` low while ``cfg_rst_n`` is low
and start again with ``reg_req`` low. A request made during a core reset
waits and completes after it. What each reset does to a transfer in flight is
given in *Jizera-IQC interface*, Requests and resets, and the reset timing in
*Jizera-IQC specification*, Resets.

Register port and host
======================

The register port is a four-phase request and acknowledge handshake on
``cfg_clk`` with 16-bit word addresses and 32-bit data. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, holds them
until ``reg_ack`` rises, then lowers ``reg_req``. ``reg_rdata`` is valid from
the rise of ``reg_ack`` until the next acknowledged transfer. One request is
in flight at a time. The registers and their fields are listed in
*Jizera-IQC interface*, Registers.

After reset every slice is a slave and applies the pass-through set (tap
``h_ii[0]`` = 256, every other tap 0, every delay 128). To start adaptation,
the host programs exactly one slice, the master:

1. Write ``RADIUS`` (0x0002) and ``SHIFTS`` (0x0003).
2. Write the initial taps to ``INITIAL_TAP[n]`` (0x0020 + ``n``, ``n`` = 0 to
   31 at ``TAPS`` = 2) and the initial delays to ``INITIAL_DELAY[j]``
   (0x0010 + ``j``), where they differ from the pass-through set.
3. Write 1 to ``COMMAND.APPLY_INITIAL`` (0x0001).
4. Write ``CONTROL`` (0x0000) with ``MASTER`` and ``ADAPT`` set, and ``SKEW``
   to let the skew unit move the delays.

``STATUS`` (0x0004) shows ``master_active`` in bit 0, and in a slave bit 2
shows that a snapshot has been applied since reset, which is a check that
the ring is connected. A second master does not forward, so the slaves after
it on the ring follow it instead. To move the master role, the host clears
``CONTROL.MASTER`` in the old master and sets it in the new one, which goes
on adapting from the values in use (*Jizera-IQC interface*, Where requests
meet).

The log holds the last 16 snapshots of taps and delays, one every 256 tap
updates after the skew step. To read it while adapting, the host sets
``CONTROL.LOG_FREEZE``, which stops logging at most 137 ``core_clk`` cycles
later, reads ``LOG_POINTER`` (0x0005) for the slot that the next snapshot
would take, and then reads each word ``w`` as 0x0100 + 2\ ``w`` (bits 31:0)
followed by 0x0101 + 2\ ``w`` (bits 63:32). Slot ``s`` holds words
8\ ``s`` to 8\ ``s`` + 7 in the link's snapshot layout, and slots not yet
written read unknown data. The host clears ``LOG_FREEZE`` afterwards
(*Jizera-IQC specification*, Log).

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M9. The
power is that of the testbench's sustained workload (``test=workload``, 8
samples a rail every cycle, 1,405.5 to 5,118.5 ns) with the activity of a
simulation without cell delays, so glitch power is left out. The SRAMs have
only a typical Liberty view, so their figures are estimates at both corners.

.. list-table:: Workload power (mW)
   :header-rows: 1

   * - part
     - TT (0.70 V, 25 C)
     - run
     - SS (0.63 V, 100 C)
     - run
   * - top cells
     - 72.95
     - top_route_3
     - 61.49
     - top_route_3, read
   * - top cells, leakage
     - 0.25
     - top_route_3
     - 1.96
     - top_route_3, read
   * - five SRAMs, typical view (estimate)
     - 27.64, leakage 0.64
     - top_route_3
     - 27.64, leakage 0.64
     - top_route_3, read
   * - SRAM allowance of 3 mW each, added by sign-off
     - 15.0
     - top_route_3
     - 15.0
     - as at TT
   * - eight tiles
     - 260.46 (32.56 each)
     - tile_route_2
     - 224.62 (28.08 each)
     - tile_route_2, read
   * - eight tiles, leakage
     - 1.41 (0.18 each)
     - tile_route_2
     - 10.37 (1.30 each)
     - tile_route_2, read
   * - slice total
     - 376.05
     - top_route_3
     - 328.74
     - top_route_3 and tile_route_2, read
   * - slice leakage
     - 2.31
     - top_route_3 and tile_route_2
     - 12.97
     - top_route_3 and tile_route_2, read

The TT figures are those of the sign-off power check (top_route_3, with each
tile at the figure of the tile's run). The SS figures were read in the same way
from the sign-off run's copies of each level's final database, parasitics
and activity, with the SS libraries, and the same method gives the sign-off
figures exactly at TT. Power at FF is not yet measured.

Supply pins and bumps
---------------------

In top_route_3 each rail has 42 vertical M9 straps of 1.6 um over the full
height (y = 0.531 to 224.109 um), one every 21.6 um, with each ``VSS`` strap
3.2 um west of a ``VDD`` strap. top_route_4's grid has M8 and M9 straps of
2.0 um every 6.0 um a rail, and is not yet routed.

The IR analysis feeds the block at modelled bumps on M9. It rests on three
assumptions, which the chip's bump plan must meet, or the analysis must be
run again on the chip's plan:

- A site every 50 um in both directions, ``VDD`` at x = 25 + 50\ ``i`` and
  ``VSS`` at x = 50 + 50\ ``i``, both at y = 25 + 50\ ``j`` um from the
  lower left corner, which gives 72 ``VDD`` and 68 ``VSS`` sites on the die.
- A pad of 16 um at each site, modelled as source points on every M9 strap
  of its rail under the pad.
- 3 mW for each of the five SRAMs besides their Liberty power.

top_route_3 was analysed with an older site file of 68 sites a rail that
stopped short of the east edge, with one strap a site.

IR drop
-------

The static drop is analysed at TT at the workload's power. The 3% a rail is
split into 0.6% inside a tile and 2.4% in the top grid, since their drops add
where the tiles are fed.

.. list-table:: Static IR drop, percent of 0.70 V
   :header-rows: 1

   * - where
     - limit
     - ``VDD``
     - ``VSS``
     - run
   * - inside a tile
     - 0.6
     - 0.400
     - 0.412
     - tile_route_2
   * - top grid, worst anywhere
     - 2.4
     - 5.29 (delay line 3's SRAM)
     - 15.1 (south edge of the tile row)
     - top_route_3
   * - top grid, at the tiles
     - 2.4
     - 3.110
     - 2.678
     - top_route_3
   * - both levels, at the tiles
     - 3.0
     - 3.510
     - 3.090
     - top_route_3

Scan
====

The block has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``,
shifted with ``scan_en`` high. All flip-flops are scan flip-flops, no chain
mixes clock domains, and all clock gates are open while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - chains
     - contents
     - clock
     - flip-flops each
     - run
   * - 0 to 31, chain ``4t + c``
     - chain ``c`` of tile ``t``
     - ``core_clk``
     - 826
     - top_route_3
   * - 32 to 38
     - the top's core-domain registers
     - ``core_clk``
     - 1,156 to 1,157
     - top_route_3
   * - 39
     - the top's cfg-domain registers
     - ``cfg_clk``
     - 78
     - top_route_3

A load takes 1,157 shift cycles, 11.6 us at 100 MHz. An odd-length chain
returns its pattern inverted, because each stage passes its bit on from
``QN``. The shift simulation of all 40 chains passed on top_route_3's final
netlists with both clock pins on one 100 MHz clock, ``scan_en`` high, both
resets high and every other input low.

The tester must:

- hold ``scan_en`` high while shifting and low for capture and in functional
  operation, changing it only between shift cycles,
- run ``core_clk`` and ``cfg_clk`` from one shift clock of at most 100 MHz,
- hold ``core_rst_n`` and ``cfg_rst_n`` high and the functional inputs
  steady while shifting,
- apply ``scan_in`` and sample ``scan_out`` within the shift mode's 4.0 ns
  budgets.

Hand-off views
==============

The Makefile builds the views from a clean checkout with the installed
tools. The top's abstract and Liberty views are built by
``make LEVEL=jizera_iqc views`` and the release carries them under
``views/jizera_iqc/``. The other views are in the build folder of each
level.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``build/jizera_iqc/final.gds``
     - the top with the tile's GDS merged in. The two SRAM cells are
       empty, since the platform has no layout for them.
   * - netlist, top
     - ``build/jizera_iqc/final.v``
     - the routed netlist after repair, with the tiles and SRAMs as cells
   * - netlist, tile
     - ``build/iqc_tile/final.v``, ``build/iqc_tile/views/iqc_tile.v``
     - the routed tile, and the same without taps and fillers
   * - SPEF
     - ``build/jizera_iqc/views/jizera_iqc.spef``,
       ``build/iqc_tile/views/iqc_tile.spef``
     - one file a level, which serves SS, TT and FF, since the platform has
       one set of extraction rules
   * - SDC
     - ``constraints/jizera_iqc.sdc``
     - the func or shift mode by ``SIGNOFF_MODE``. It sources the installed
       sign-off command's ``sdc.tcl`` for the mean clock arrival that the
       budgets count from.
   * - abstract, top
     - ``views/jizera_iqc/jizera_iqc.lef``
     - the block's outline, pins and obstructions for placement in the chip
   * - Liberty, top
     - ``views/jizera_iqc/jizera_iqc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of the routed top in the func mode, one a corner
   * - abstract, tile
     - ``build/iqc_tile/views/iqc_tile.lef``
     - the tile's outline and pins, with exact shapes near each pin
   * - Liberty, tile
     - ``build/iqc_tile/views/iqc_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of the routed tile, one a corner
   * - GDS, tile
     - ``build/iqc_tile/final.gds``
     - the routed tile
   * - SRAMs
     - ``fakeregfile_64x64`` and ``fakeregfile_128x64`` of the platform
     - LEF and typical Liberty only

No figure in these notes comes from the top's abstract or Liberty views. The
run records under ``runs/`` give the figures of each run, and
``runs/signoff.csv`` those of the latest recorded sign-off run of each level.

Known limits
============

The sign-off command's open items for the top stand on the pending list with
their best figures. top_route_5 is the top's clock rebuilt on a shared trunk,
routed on tile_route_2's layout with the corrected abstract and judged
without the ECO's repair; its size, clocks and drc checks pass. Its IR
check drew no power in the tiles and is no result.

.. list-table::
   :header-rows: 1

   * - item
     - what stands
     - run
   * - routing
     - Five router violations on M7 at the tiles' south edge, where nets
       that land on tile pins meet the top's M7 ``VSS`` straps (two shorts,
       three spacing).
     - top_route_5
   * - lvs
     - One short, ``VSS`` with the two nets of the router's M7 shorts. The
       abstract's five shorts of top_route_3 are gone.
     - top_route_5
   * - electrical
     - 79 pins over the 0.32 ns slew limit at SS, on long select and sample
       nets that climb through the bands.
     - top_route_5
   * - slack
     - Setup -64.9 ps at SS on 72 endpoints (long data paths into delay
       line 3 and into the west half's collectors), hold -5.4 ps at SS and
       -3.8 ps at FF on five top endpoints, before the ECO's hold repair.
     - top_route_5
   * - ir
     - No valid figure: top_route_5's sign-off run drew no power in the
       tiles. With the tiles' power, top_route_3 had ``VDD`` 5.29% and
       ``VSS`` 15.1% against 2.4%, and a probe of the denser grid read 2.29%
       and 2.12%.
     - top_route_5
   * - rebuilt
     - The top's abstract and Liberty views are not yet under
       ``views/jizera_iqc/``. They will be taken from the closing run.
     - none yet

Further limits that the chip must know:

- The SRAM cells are empty in the GDS, since the platform has no layout for
  them, and sign-off treats them as black boxes. All timing through them
  rests on their typical view with a 10% derate in place of slow and fast
  views. The SRAMs sit behind registers, so no port path passes through
  them.
- The link's internal margin at SS was -31.9 ps on its input side in
  top_route_3 and +2.3 ps in top_route_5, whose link registers clock about
  600 ps after the pin at SS, so ``link_out`` is valid late in the cycle
  (Coefficient link).
- ``in_*`` and ``link_in_*`` miss hold with a zero minimum input delay at TT
  and FF (Port timing).
- Sample 0 of each rail word (bits 7:0 of ``in_xi``, ``in_xq``, ``in_yi``,
  ``in_yq``) is read only at ``TAPS`` = 3, so most of these 32 inputs have no
  load. Bits 31:16 of ``reg_wdata`` are not stored.
- Every port pin is placed off its routing track, and the east pins are drawn
  again by the route stage.
- The tile's sign-off was run again on its corrected abstract and passes
  (tile_route_4), but the routed top of top_route_5 still carries
  tile_route_2's layout.
