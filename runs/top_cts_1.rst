==========================================================
top_cts_1: clock tree trials and pin access on top_place_7
==========================================================

Trials of the top's clock tree and global route on the ``top_place_7``
database (RTL before the pipeline stages), in a scratch build folder. Each
trial ran the tree alone and reported the registers' clock arrival at SS by
region, with placement parasitics.

Tree builder with macros
========================

Left to itself, the tree builder hangs the tiles and the SRAMs on one macro
tree, with the tiles' insertion delay from their views, and delays the
register tree to match it. On ``top_place_7``::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 212 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 604 sinks.
    [INFO CTS-0037] Total number of delay buffers: 117

This put the registers' mean latency at 1,015 ps at SS, against 763 ps with
the tiles and SRAMs taken off the tree. The 204 other macro sinks are the
clock gates, whose gated trees the builder balances as macros.

Buffer spacing
==============

With the tile's settings (M5 wire RC, a buffer every 30 um, leaf wires cut
at 60 um) the register tree on the pipelined RTL (the placed database of the
next run, tiles and SRAMs off the tree, no trunk) was 10 buffers deep and
arrived at about 1,050 ps. The top spans 879 um, so its tree needs far
fewer, longer stages:

.. list-table::
   :header-rows: 1

   * - wire RC, buffer spacing, longest wire
     - register tree depth
     - spine mean (ps)
     - west column mean (ps)
     - east column mean (ps)
     - all registers (ps)
   * - M5, 30 um, 60 um
     - 10
     - 1,065
     - 992
     - 1,172
     - 692 to 1,238
   * - M6, 70 um, 100 um
     - 5
     - 723
     - 682
     - 711
     - 503 to 828
   * - M6, 100 um, 150 um
     - 5
     - 643
     - 633
     - 622
     - 489 to 737
   * - M6, 150 um, 200 um
     - 4
     - 697
     - 705
     - 660
     - 546 to 763
   * - M7, 100 um, 150 um
     - 5
     - 595
     - 599
     - 580
     - 464 to 671

The flow takes M6, 100 um and 150 um. The M7 estimate gave 50 ps less, but
the router is free to take the tree's wires down to M4, so the tree is not
sized for the fastest layer.

Tile trunk
==========

The tiles' clock pins get a trunk of their own: one root buffer beside the
clock pin, a chain of six buffers to each tile's pin in the south band, and
pad buffers until the pin's arrival reaches the register tree's mean latency
less the tile's internal latency (284 ps at SS, the mean of the minimum and
maximum clock tree paths of the tile's slow view)::

    register tree at SS: mean latency 734.6 ps at 7148 pins; tile internal latency 284.4 ps; tile pin target 450.2 ps
    u_tile_0: clock pin at 444.7 ps at SS, target 450.2 ps, 4 pad buffers
    u_tile_3: clock pin at 461.3 ps at SS, target 450.2 ps, 8 pad buffers
    u_tile_7: clock pin at 441.6 ps at SS, target 450.2 ps, 4 pad buffers

Legalization of the tree's own buffers moved the tile pins to 471 to 543 ps
afterwards, so the trunk is padded after the last legalization in the
stage script.

Pin access
==========

Global route stopped in pin access::

    [ERROR DRT-0073] No access point for u_tile_0/coef_delay[19] (iqc_tile).

The tile's abstract, written with the default bloat, has an M5 obstruction
of 0.084 by 0.128 um over the pin, the bloated landing of the via by which
the tile's own wire joins the pin, and an M6 one above it. Moving the
standard cell beside the pin changed nothing. An abstract written without
bloat also failed, at ``coef_taps[71]``, where the tile's via landing on M6
sits over the pin's outer end. So the tile now keeps M4 and M6 clear for
0.6 um along its pin edges while it is routed, and its abstract is rewritten
near each pin with the exact shapes, the pin's own landing joined to the pin
(``scripts/abstract_pins.py``). That reroutes the tile.

Not checked
===========

The trials repaired no timing, and every arrival is a placement estimate. The link registers are on the main tree, not on the early branch
that the floorplan document asks for.
