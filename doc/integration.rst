=============================
Jizera-IQC integration notes
=============================

Jizera-IQC is one slice of the receive DSP's blind IQ-imbalance and skew
compensator. The DSP carries eight slices, and each takes 8 of the 64
parallel samples per rail per cycle. ``CONTROL.MASTER`` makes one slice the
adapting master, and the other seven load its taps and delays over the
coefficient link. The slice is delivered as the hardened top ``jizera_iqc``,
which contains eight instances of the hardened tile ``iqc_tile`` and five
SRAM macros. Ports and registers are specified in *Jizera-IQC interface*, and
pin sides and layers in *Jizera-IQC floorplan, clocking and power*.

Hand-off
========

The Makefile builds every view from a clean checkout with the installed
tools.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - content
   * - GDS
     - tile and top
     - final layout
   * - netlist
     - tile and top
     - final netlist after routing and repair
   * - LEF
     - tile
     - abstract for placement in the top, with exact shapes near each pin
       and the pin's own via landing as part of the pin
   * - Liberty, SS, TT and FF
     - tile
     - timing abstract at each corner, each written in a session of its own
   * - placement script
     - tile and top
     - places the Farrow and FIR pipeline registers of the tile and the tap
       accumulators of the top in bit-ordered columns
   * - run records
     - tile and top
     - ``runs/``, with a table of every run and a record of each run that
       decided something

The tile's die is 86.13 by 172.26 um (14,837 um2). The top's outline is
898.56 by 224.64 um (201,853 um2) with the 8 um SRAM halo of the current
floorplan, which the top's routing may still change.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
   * - ``core_clk``
     - south edge, below the spine
     - 1.0 GHz
     - 100 MHz
   * - ``cfg_clk``
     - south edge, below the spine
     - 250 MHz, asynchronous to ``core_clk``
     - 100 MHz

No clock is generated or divided inside the block. The clock arrival at the
link registers is limited so that the link budgets hold from the
``core_clk`` pin (*Jizera-IQC floorplan, clocking and power*, section Link
branch). The insertion delay at the other port registers is given by the
top's sign-off timing report.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low. Each may be asserted
asynchronously to either clock and is synchronized inside before use. Each
must stay low for at least 32 ns, alone or together with the other. Input
words are ignored while the core domain is in reset, and ``reg_ack`` stays
low while either domain is in reset.

The host must follow these rules on the register port:

- Hold ``reg_req`` low while ``cfg_rst_n`` is low, and start again with
  ``reg_req`` low after it.
- After a core reset, a new request is taken only once ``reg_req`` has been
  low. A host that keeps ``reg_req`` high after ``reg_ack`` must lower it
  first.
- A request made while the core domain is in reset waits and completes after
  the reset.
- A write that is in flight when a core reset starts completes after the
  reset and can take effect twice. The second write is the one that holds.

Port budgets
============

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - budget
   * - west
     - ``in_valid``, ``in_*``
     - ``core_clk``
     - 400 ps input delay
   * - east
     - ``out_valid``, ``out_*``
     - ``core_clk``
     - 450 ps output delay
   * - north
     - ``link_in_*``, ``link_out_*``
     - ``core_clk``
     - 650 ps input and output delay
   * - south
     - ``reg_*``
     - ``cfg_clk``
     - 2.0 ns input and output delay

Budgets count from the mean clock arrival at the port registers, as sign-off
measures them, with 30 ps of setup and 10 ps of hold uncertainty. The minimum
input and output delay is 0 on every port.

Coefficient link
================

``link_out_*`` of each slice drives ``link_in_*`` of the next, and the last
slice drives the first, so that the snapshot of a master in any position
reaches the other seven. Each slave forwards the stream one cycle later. The
wires between slices are direct. Counted from the ``core_clk`` pin, a slice
drives ``link_out`` within 350 ps of the clock edge and the next slice
expects ``link_in`` by 650 ps, so the chip has about 300 ps for the wire and
the clock skew between two neighbours.
``link_out_index[3]`` is sent as 0, and ``link_in_index[3]`` is ignored.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with its top supply
layer on M9. Of the 3% static IR drop per rail, the top takes 2.0% and each
tile 1.0%. The analysis rests on two assumptions that the chip must meet or
check again:

- Bumps on M9 at a pitch of 50 um per rail in both directions, with ``VSS``
  offset from ``VDD`` by 25 um, and pads of 16 um.
- 3 mW for each of the five SRAM macros.

SRAM timing
===========

The fakeregfile macros have only a typical Liberty view. Every timing figure
that involves them is therefore an estimate, made with a 10% derate on the
macros in place of slow and fast views. The SRAMs sit behind registers inside
the block, so no port budget depends on them.

Scan
====

The block has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``.
They shift with ``scan_en`` high and both clocks at 100 MHz, and every clock
gate is open while ``scan_en`` is high. Bits ``4t+c`` are chain ``c`` of tile
``t``, bits 32 to 38 are the top's core-domain chains and bit 39 is its
cfg-domain chain. No chain mixes clock domains, and each holds at most about
1,200 flip-flops. ``scan_en`` must be low in functional operation.
