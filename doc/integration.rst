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

The block is not signed off. The routed top is top_route_12, built on the
tile of tile_route_4, whose own sign-off passes. Its detailed route left no
violation, and its ECO changed cells between Vt flavors only, with no wire
changed (run record of top_route_12). Its whole sign-off run (commit
c867fbd) passes 28 checks, among them slack, clocks, routing, DRC and LVS;
electrical is open on the pending list (Known limits), and levels failed
because no run of the tile's own was on record when the top's run read it.
With the tile's run made again, a run of the power, IR and levels checks
alone passes all three: 379.1 mW at TT for the slice, with each tile at
the 32.59 mW of its own run, and a static IR drop of 1.28% (VDD) and 1.36%
(VSS) at worst.
The project's flat timing over both netlists and SPEF files misses setup
at SS in the functional mode by 13.8 ps (TNS -85.7 ps, 18 of 71,054
endpoints) on the link input, because it counts the port budgets from the
mean clock arrival over the tiles' registers too (Known limits). The top's
abstract and Liberty views under ``views/jizera_iqc/`` are top_route_12's;
the first shape of each of its 982 pins is the same as in top_route_9's
abstract. The tables below give top_route_7's figures where
they say so (pins, port timing, insertion delays, power and the link's
margins were read on top_route_7 and not again on top_route_9 or
top_route_12), and those of top_route_7's whole sign-off run.
Every figure below names the run that
gave it. Figures
marked *read* were taken in OpenROAD sessions that only read the named run's
saved final database and SPEF, one corner at a time, with the tile views of
tile_route_4 and the func mode of the top's SDC. These figures are not part
of the run records. The closing run will replace them table by table.

Ports and registers are specified in *Jizera-IQC interface*, the function in
*Jizera-IQC specification*, and the floorplan, clock trees and grid in
*Jizera-IQC floorplan, clocking and power*.

Pins
====

Pin positions are the centres of the pin shapes in top_route_7's final DEF,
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
     - x = 373.344 to 448.224 (out) and 450.336 to 525.408 (in), pitch 1.056
       to 1.104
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
again inside the router's grid, centred on their M4 track (top_route_7). The
floorplan places every port with its centre off its routing track, and the
router warns of it at every port except the east ones.

Connecting slices
-----------------

The coefficient link is a ring. ``link_out_*`` of each slice drives
``link_in_*`` of the next, and the last slice drives the first. Any order of
the eight slices works, because a master in any position reaches the other
seven. Each link pin has its counterpart 76.992 to 77.184 um east of it on
the same edge. ``link_in_data[k]`` lies 76.992 um east of
``link_out_data[k]`` for bits 0 to 7, as do the valid and index pins, and the
distance grows in steps of 48 nm to 77.184 um at bits 57 to 63
(top_route_7).

Both link directions are on the north edge, so two slices never connect by
abutment. The link is routed by the chip outside the outlines:

- When two slices face each other north edge to north edge across a channel
  (one of them mirrored about the x axis), each link bit runs about 77 um
  along the channel plus its width, in both directions.
- Between slices side by side in a row, both in R0, a bit runs 821.376 to
  821.568 um to the west neighbour or 975.552 to 975.744 um to the east
  neighbour.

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
     - top_route_7
   * - frequency, func and shift
     - 1.0 GHz, 100 MHz
     - 250 MHz, 100 MHz
     - the top's SDC
   * - buffers on the pin's net
     - one, the trunk's root ``BUFx24_ASAP7_75t_L``
     - two ``BUFx12_ASAP7_75t_L``
     - top_route_7
   * - load on the pin at SS (buffer inputs and the pin wire)
     - 2.9 to 3.5 fF
     - 3.4 to 4.0 fF
     - top_route_7, read
   * - transition at the first buffers at SS, with the SDC's
       ``BUFx4_ASAP7_75t_L`` driving the pin
     - 19.5 ps
     - 21.0 to 21.1 ps
     - top_route_7, read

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
     - 544.2 to 607.7, 579.3
     - 409.4 to 461.4, 435.2
     - 330.5 to 390.4, 351.1
     - top_route_7, read
   * - ``in_*`` registers (west column)
     - 387
     - 544.2 to 588.4, 554.5
     - 415.0 to 442.3, 424.1
     - 339.7 to 366.5, 348.9
     - top_route_7, read
   * - ``out_*`` registers (east column)
     - 257
     - 544.2 to 572.8, 558.3
     - 410.5 to 428.7, 420.8
     - 333.4 to 347.7, 341.3
     - top_route_7, read
   * - ``link_in_*`` registers
     - 136
     - 576.3 to 596.8, 580.4
     - 435.5 to 453.9, 441.4
     - 353.0 to 369.8, 359.8
     - top_route_7, read
   * - ``link_out_*`` registers
     - 68
     - 576.3 to 591.7, 580.2
     - 435.5 to 446.1, 438.9
     - 353.0 to 360.8, 356.1
     - top_route_7, read
   * - every ``cfg_clk`` register
     - 78
     - 124.8 to 129.0, 127.5
     - 92.8 to 95.3, 94.1
     - 74.4 to 76.3, 75.2
     - top_route_7, read
   * - ``reg_*`` input registers
     - 40
     - 124.9 to 129.0, 127.8
     - 92.9 to 95.3, 94.5
     - 74.6 to 76.3, 75.5
     - top_route_7, read
   * - ``reg_*`` output registers
     - 33
     - 125.0 to 128.2, 127.4
     - 92.9 to 94.5, 93.9
     - 74.4 to 75.3, 74.8
     - top_route_7, read

The two port columns are built to lead the rest of the tree, and top_route_7
balances the input column 50 ps and the output column 10 ps ahead of it at
global route. Routed, the ``in_*`` registers arrive 24.8 ps and the
``out_*`` registers 21.0 ps before the mean at SS on average, and no
``core_clk`` port register more than 35.1 ps before it. The tiles'
registers are not in the table, since no port reaches them. In the flat
timing of top_route_7 at SS they arrive at 555.6 to 688.5 ps, mean
607.8 ps (run record of top_route_7).

What the chip's tree must give
------------------------------

The block's clock pins are sinks with a large insertion delay:

- Every port budget counts from the mean arrival above, so the chip's tree
  must reach each slice's ``core_clk`` pin that much earlier than the
  registers of the blocks that the west and east edges talk to (579.3 ps at
  SS, 435.2 ps at TT and 351.1 ps at FF in top_route_7, read). A chip tree
  balanced at one corner leaves a skew at the others unless its delay
  scales as the block's does, which falls by about 40% from SS to FF.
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
     - +236.8
     - +343.9
     - +399.9
     - +56.4
     - +31.5
     - +15.7
     - top_route_7, read
   * - ``out_*``
     - +285.2
     - +364.6
     - +411.3
     - +61.9
     - +40.6
     - +28.2
     - top_route_7, read
   * - ``link_in_*``
     - +9.6
     - +100.9
     - +148.5
     - +43.8
     - +24.9
     - +11.1
     - top_route_7, read
   * - ``link_out_*``
     - +112.8
     - +175.4
     - +211.4
     - +96.0
     - +67.4
     - +50.2
     - top_route_7, read
   * - ``reg_*`` inputs
     - +1,746.4
     - +1,810.8
     - +1,847.2
     - +40.3
     - +24.1
     - +12.4
     - top_route_7, read
   * - ``reg_*`` outputs
     - +1,780.0
     - +1,840.2
     - +1,874.4
     - +101.3
     - +68.2
     - +47.7
     - top_route_7, read

Every port group meets hold at every corner with a minimum input and output
delay of 0. The closest, all at FF, are ``link_in_data[58]`` into the
register that forwards it (``link_out_data[58]``) at +11.1 ps,
``reg_wdata[12]`` into ``held_wdata[12]`` at +12.4 ps, and ``in_xi[100]``
into its capture register at +15.7 ps (top_route_7, read). The hold misses
at the ``in_*`` and ``link_in_*`` ports of top_route_3 are gone. Note that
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
top, at 576.3 to 596.8 ps at SS in top_route_7, read (Insertion delay), and
the budgets count from the mean arrival. A neighbouring slice built alike
clocks its link registers at the same insertion delay, so on a hop the two
delays cancel when the chip brings ``core_clk`` to both slices' pins at the
same time. The table gives what that means at the pins. Times are counted
from the edge at the ``core_clk`` pin that launches a word, and the word is
captured at the next edge.

.. list-table:: Link timing (ps)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - run
   * - ``link_out`` slack against its 650 ps budget
     - +112.8
     - +175.4
     - +211.4
     - top_route_7, read
   * - ``link_in`` slack against its 650 ps budget
     - +9.6
     - +100.9
     - +148.5
     - top_route_7, read
   * - ``link_out`` valid, latest
     - 824.0
     - 607.3
     - 481.3
     - top_route_7, read
   * - ``link_out`` changes, earliest
     - 647.8
     - 485.1
     - 389.6
     - top_route_7, read
   * - ``link_in`` settled, latest
     - 1,276.4
     - 1,213.7
     - 1,171.2
     - top_route_7, read
   * - ``link_in`` may change, earliest
     - 498.0
     - 382.7
     - 318.3
     - top_route_7, read
   * - room for a hop's wire and pin skew, setup
     - 452.4
     - 606.4
     - 689.9
     - top_route_7, read
   * - room for a hop's wire and pin skew, hold
     - 149.8
     - 102.4
     - 71.3
     - top_route_7, read

At SS the ``link_out`` path uses 207.2 ps of its 320 ps, and the worst
``link_in`` path needs 310.4 ps (``link_in_data[0]`` to
``link_out_data[0]``, of which 207.2 ps is the path from the pin to the
register, whose clock arrives 591.7 ps after the pin) in top_route_7, read.
For two slices whose ``core_clk`` pins see the same edge, a hop's setup room
is the latest ``link_in`` time less the latest ``link_out`` time, and its
hold room is the earliest ``link_out`` change less the earliest ``link_in``
change. Each slice counts its 30 ps setup and 10 ps hold uncertainty, so the
room holds that margin twice. A hop meets hold with no wire at any corner,
and its setup room must cover the wire, its buffers and the arrival
difference between the two slices' ``core_clk`` pins.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low. Each may be asserted and
released asynchronously to either clock, and is synchronized inside by two
flip-flops. Every flip-flop of the block is reset synchronously, so both
clocks must run while either reset is asserted. Outside a reset either clock
may stop between register transfers.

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
       ``link_out_*`` 0, ``reg_ack`` low from at most 2 core and 3 cfg
       cycles after ``core_rst_n`` falls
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
     - 71.11
     - top_route_7, read
     - 59.92
     - top_route_7, read
   * - top cells, leakage
     - 0.25
     - top_route_7, read
     - 1.92
     - top_route_7, read
   * - five SRAMs, typical view (estimate)
     - 27.63, leakage 0.64
     - top_route_7, read
     - 27.63, leakage 0.64
     - top_route_7, read
   * - SRAM allowance of 3 mW each, added by sign-off
     - 15.0
     - the sign-off command
     - 15.0
     - as at TT
   * - eight tiles
     - 260.70 (32.59 each)
     - tile_route_4
     - 224.81 (28.10 each)
     - tile_route_4, read
   * - eight tiles, leakage
     - 1.41 (0.18 each)
     - tile_route_4
     - 10.37 (1.30 each)
     - tile_route_4, read
   * - slice total
     - 374.43
     - top_route_7, read, and tile_route_4
     - 327.35
     - top_route_7 and tile_route_4, read
   * - slice leakage
     - 2.30
     - top_route_7, read, and tile_route_4
     - 12.93
     - top_route_7 and tile_route_4, read

The top's figures were read at TT and SS, summed by part over the power of
every instance, from top_route_7's saved final database and SPEF with the
activity of the workload simulation in top_route_7's sign-off run. The SPEF
is identical to that run's own extraction, and the port loads and SRAM
models (with their clock arcs made combinational) are identical to those of
its power check. The list of instance power from that power check, which had
ended while the rest of the sign-off run went on, sums to the same figures
at TT. Each tile is counted at the figure of the tile's own sign-off run at
TT, and at SS at a read of that run's copies of its final database,
parasitics and activity. Power at FF is not yet measured.

Supply pins and bumps
---------------------

In top_route_7 each rail has 149 vertical M9 straps of 2.0 um over the full
height (y = 0.531 to 224.109 um), one every 6.0 um, with each ``VSS`` strap
3.0 um west of a ``VDD`` strap. The M8 straps under them run east to west,
also 2.0 um wide and one every 6.0 um a rail.

The IR analysis feeds the block at modelled bumps on M9. It rests on three
assumptions, which the chip's bump plan must meet, or the analysis must be
run again on the chip's plan:

- A site every 50 um in both directions, ``VDD`` at x = 25 + 50\ ``i`` and
  ``VSS`` at x = 50 + 50\ ``i``, both at y = 25 + 50\ ``j`` um from the
  lower left corner, which gives 72 ``VDD`` and 68 ``VSS`` sites on the die.
- A pad of 16 um at each site, modelled as three source points along 12 um
  on every M9 strap of its rail under the pad.
- 3 mW for each of the five SRAMs besides their Liberty power.

top_route_6 was analysed on these sites, with 576 source points on ``VDD``
and 540 on ``VSS``. top_route_7 has the same M8 and M9 straps.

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
     - 0.413
     - tile_route_4
   * - top grid, worst anywhere
     - 2.4
     - 1.34
     - 1.35
     - top_route_7
   * - top grid, at the tiles
     - 2.4
     - 1.106 (``u_tile_6``)
     - 1.054 (``u_tile_2``)
     - top_route_7, ``scripts/ir_sum.py``
   * - both levels, at the tiles
     - 3.0
     - 1.506
     - 1.467
     - top_route_7, ``scripts/ir_sum.py``

The worst drop anywhere in the top grid comes from the IR check of
top_route_7's whole sign-off run, with each tile drawing the 32.59 mW of its
own run (run record of top_route_7). Added to the tile's own drop, it gives
1.74% and 1.76%. The drop at each tile's supply terminal is read by
``scripts/ir_sum.py`` from the same run's report. In top_route_6 the worst
drop anywhere was 1.52% and 1.47%.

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
     - tile_route_4
   * - 32 to 38
     - the top's core-domain registers
     - ``core_clk``
     - 1,156 to 1,157
     - top_route_7
   * - 39
     - the top's cfg-domain registers
     - ``cfg_clk``
     - 78
     - top_route_7

A load takes 1,157 shift cycles, 11.6 us at 100 MHz. An odd-length chain
returns its pattern inverted, because each stage passes its bit on from
``QN``. The shift simulation of all 40 chains passed on the final netlists
of top_route_6 and tile_route_4 (``scripts/scan_shift.sh``) with both clock
pins on one 100 MHz clock, ``scan_en`` high, both resets high and every
other input low. It has not been run on the netlist of top_route_7, whose
chains have the same lengths.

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
``make LEVEL=jizera_iqc views``, and those under ``views/jizera_iqc/`` are
top_route_7's, copied there by ``make top-views-copy``. The other views are
in the build folder of each level, which every run writes again. The tile's
are those of tile_route_4.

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
run records give the figures of each run, and the sign-off table of the
runs those of the latest recorded sign-off run of each level.

Known limits
============

The sign-off command's open items for the top stand on the pending list with
their figures and causes. The figures are those of top_route_12 and its
whole sign-off run (commit c867fbd).

.. list-table::
   :header-rows: 1

   * - item
     - what stands
     - run
   * - electrical
     - 3 pins over the 0.32 ns slew limit at SS (2 at TT and FF), the
       worst ``place24072/A`` at 0.3525 ns. Each is the far end of an
       east-west net of 145 to 175 um in the south band, whose wire sets
       the slew; each needs a repeater near its middle, and so the router
       again.
     - top_route_12

The project's own checks that miss on top_route_12:

- Flat timing, functional mode at SS: setup -13.8 ps (TNS -85.7 ps, 18 of
  71,054 endpoints), the worst from ``link_in_data[30]`` to
  ``link_out_data[30]``. The sign-off command times the top on the tile's
  views and counts the port budgets from the mean clock arrival at the
  top's own registers (595.9 ps at SS in flat timing); flat timing counts them from the
  mean over the tiles' registers too (614.1 ps), 18.2 ps later, which the
  650 ps budget of the link input does not absorb. Every other mode and
  corner of flat timing meets setup and hold.
- The check of the top's Liberty views against flat timing
  (``scripts/check_top_views.py``): 9 of its 42 items miss, all on the scan
  ports. The views' setup and hold arcs of ``scan_in[27]`` differ from
  flat timing by up to 23.7 ps at SS (22.4 ps at TT, 19.6 ps at FF), and
  the clock-to-output arcs of ``scan_out`` by up to 11.4 ps at SS, against
  5 ps; top_route_9 had 8 such items, up to 7.2 ps. The cause was not
  traced. Every other port group agrees within 0.8 ps. The scan ports have
  4.0 ns budgets in the shift mode.

Further limits that the chip must know:

- The SRAM cells are empty in the GDS, since the platform has no layout for
  them, and sign-off treats them as black boxes. All timing through them
  rests on their typical view with a 10% derate in place of slow and fast
  views. The SRAMs sit behind registers, so no port path passes through
  them.
- The link's internal margin at SS is only +9.6 ps on its input side in
  top_route_7, read, against -31.9 ps in top_route_3 (Coefficient link).
- Sample 0 of each rail word (bits 7:0 of ``in_xi``, ``in_xq``, ``in_yi``,
  ``in_yq``) is read only at ``TAPS`` = 3, so most of these 32 inputs have no
  load. Bits 31:16 of ``reg_wdata`` are not stored.
- Every port pin is placed off its routing track, and the east pins are drawn
  again by the route stage. The floorplan rounds each pin to the layer's
  pitch from the layer's LEF offset (0 on M5, 3 nm on M4), while the tracks
  begin 12 nm in. The same rounding put the tile's pins off the top's
  tracks until top_route_7 shifted the tiles.
