=====================================================
top_cts_2: the gated registers' skew, and tree padding
=====================================================

Trials of the top's clock tree on ``top_route_1``'s placed database (SRAM
halo 2 um), in a scratch build folder, each run to the tree and then
measured at SS with placement parasitics. They follow the skew that
``top_route_1`` left: clock-gated registers up to 600 ps after the ungated
ones.

Where the skew comes from
=========================

A walk from each register's clock pin back to its clock gate or to the
root, on ``top_route_1``'s tree database, showed the gated trees themselves
short (about 80 ps from a gate's clock pin to its 20 to 35 registers) and
the gates' clock pins late, at about 800 ps. The path to one of the tap
unit's gates::

    clkbuf_leaf_5_core_clk         BUFx8    796.4 ps at (473,99)
    delaybuf_11_core_clk ... _15   BUFx12   755.4 .. 658.6 ps
    delaybuf_88_core_clk           BUFx12   544.0 ps at (506,99)
    delaybuf_87_core_clk           BUFx12   462.1 ps at (598,27)
    max_length25018                BUFx12f  384.5 ps at (598,201)
    delaybuf_90_core_clk           BUFx12   253.1 ps at (598,27)
    clkbuf_0_core_clk              BUFx12   189.8 ps at (598,28)

The tree builder hangs the 204 clock gates on a macro tree of their own,
balances it against the register tree with chains of delay buffers, and
some of its buffers, placed over the tiles, are moved far by legalization:
here the path runs 173 um north and back. The register tree, too, starts
behind a chain of 7 delay buffers (about 175 ps).

Tree builder options
====================

Measured after the tree, before (first line) and after legalization:

.. list-table::
   :header-rows: 1

   * - options
     - ungated registers (ps)
     - gated registers' group means (ps)
   * - stock (as top_route_1)
     - 500 to 696, mean 606
     - 535 to 670
   * - stock, legalized
     - 504 to 707, mean 625
     - 613 to 871
   * - ``-balance_levels``
     - 500 to 696, mean 606
     - 535 to 670
   * - ``-obstruction_aware``, legalized
     - 504 to 707, mean 625
     - 613 to 871
   * - ``-sink_clustering_levels 0``, legalized
     - 504 to 707, mean 625
     - 613 to 871
   * - ``-no_insertion_delay``
     - 325 to 518, mean 391
     - 402 to 620

None of the options changed the tree's spread. The estimate before
legalization hides most of the gated registers' lateness.

Moving the clock gates
======================

Three ways of taking the gates off the macro tree were tried and dropped:

- each gate on the register tree's buffer whose arrival suited the gate's
  own delay, the macro tree and the delay chain deleted: the gated means
  spread 209 to 652 ps against 526 ps for the ungated registers after two
  passes, since the new loads moved the buffers' own arrivals;
- each gate on its nearest leaf: 422 to 792 ps against 457 ps. Three gates
  of 250 to 350 registers across the spine (the tap broadcast, the link's
  latch and the output capture) have 150 to 220 ps of their own gated tree;
- the small gates one level above their nearest leaf: the extra loads took
  the ungated mean from 625 to 714 ps, and gated means reached 1,250 ps.

Padding
=======

What the flow now does (``flow/clock_balance.tcl``): the tree builder's
tree is legalized, then every branch whose latest sink group is early gets
pad buffers (``BUFx4``, about 35 ps each) at its input, top down, and a
group of registers that shares a net with branches gets one ``BUFx12``.
A sink group is the registers of one net, or everything behind one clock
gate. The target is the 99th percentile of the group means. Passes repeat
on new estimates until none adds a pad. On the same database:

::

    clock core_clk before padding: group means 504.0 to 871.4 ps; registers 504.0 to 873.8 ps, mean 732.5 ps, 8098 pins
    target group mean 868.8 ps (257 groups)
    clock core_clk after padding: 221 pads; group means 830.4 to 869.7 ps; registers 792.7 to 899.2 ps, mean 847.3 ps, 8098 pins

The result costs latency, since the latest group sets it, and leaves the
spread inside each group as the tree builder made it.
