=======================
Own checks seen to fail
=======================

Each of the project's own sign-off scripts was run once on an input that it
must reject. Every run below ended with a non-zero exit.

.. list-table::
   :header-rows: 1

   * - script
     - command and input
     - printed
   * - ``scripts/four_state.sh``
     - ``scripts/four_state.sh -DSKIP_RESET`` (both resets held high from
       the start)
     - ``32.0 ns: out rails are xxxxxxxxxxxxxxxx ...``,
       ``32.3 ns: reg_ack is x``,
       ``four_state: FAIL (unknown or wrong outputs after reset)``
   * - ``scripts/four_state.sh``
     - the same bench on a scratch copy of ``rtl/register_file.sv`` whose
       ``control_enable`` lacks the ``~rst_n`` term
     - ``45.0 ns: out rails are xxxxxxxxxxxxxxxx ...``,
       ``50.0 ns: link_out_data is xxxxxxxxxxxxxxxx``,
       ``checked 400 core cycles from 32 ns, 295 valid words, 675 faults``
   * - ``scripts/scan_shift.sh``
     - ``SCAN_CHAINS_TSV=build/scripts/short_chains.tsv scripts/scan_shift.sh``,
       with the chain list written by
       ``awk -F'\t' '!($1==2 && $2==825)' build/iqc_tile/scan_chains.tsv``
       (chain 2 one flop short)
     - ``chain 2: bit 0 of the pattern reads 0 after 825 shifts, expected 1``,
       ``chain 2: 825 flops, 450 of 890 bits wrong``,
       ``scan_shift iqc_tile: FAIL (pattern not returned at scan_out)``
   * - ``scripts/check_figures.py``
     - ``scripts/check_figures.py iqc_tile`` on the placed tile, which has no
       routed database yet
     - ``FAIL  iqc_tile utilization at the routed stage  not routed (55.2%
       placed)``, ``check_figures: FAIL (1 of 5 items)``

   * - ``scripts/flat_timing.sh``
     - ``scripts/flat_timing.sh tt func`` before the top was routed, so
       neither ``build/jizera_iqc/final.v`` nor the top's SPEF file existed
     - ``FAIL  input top_netlist  build/jizera_iqc/final.v missing``,
       ``FAIL  input top_spef  build/jizera_iqc/views/jizera_iqc.spef
       missing``, ``flat_timing func tt: FAIL (2 of 2 items)``
   * - ``scripts/flat_timing.sh``
     - ``scripts/flat_timing.sh tt func`` with ``FLAT_TOP_NETLIST`` and
       ``FLAT_TOP_SPEF`` on the placed top, whose clock nets have no tree
       yet
     - ``FAIL  setup worst slack  -3818.9 ps, total negative -16980739.1
       ps``, ``FAIL  clock slew, register pins, top  13738.2 ps at
       capture_yq[103]$_DFF_P_/CLK``, ``flat_timing func tt: FAIL (5 of 12
       items, 544 s)``
   * - ``scripts/ir_sum.py``
     - ``scripts/ir_sum.py`` before either level had a sign-off run under
       ``build/signoff``
     - ``FAIL  inputs  build/signoff/iqc_tile/report.json not read``,
       ``ir_sum: FAIL (1 of 1 items)``
   * - ``scripts/ir_sum.py``
     - ``--tile`` on a whole sign-off run of the routed tile, ``--top`` on a
       top run folder written for the test, in which the ``VDD`` pin of
       ``u_tile_1`` is at 680 mV
     - ``FAIL  VDD drop, tile and top  0.400% + 2.857% = 3.257%  at most
       3.0%``, ``ir_sum: FAIL (1 of 2 items)``
   * - ``scripts/ir_sum.py``
     - the same, with the ``drop/VSS`` item taken out of the tile's
       ``report.json``
     - ``FAIL  VSS drop, tile and top  not reported by both levels``,
       ``ir_sum: FAIL (1 of 2 items)``
   * - ``scripts/check_top_floorplan.tcl``
     - the script sourced in an OpenROAD session (``make LEVEL=jizera_iqc
       shell``) with ``CHECK_ODB`` on top_route_3's final database, where
       signals are routed on M7, and ``TOP_LAYER`` set to M6 before it (the
       routed-layer test, which first ran on a routed top in that run)
     - ``FAIL routing layers M2-M7 reach above M6``,
       ``FAIL net _001662_ is routed on M7``, and one such line for each
       net on M7
   * - the ECO stage's routed-net check (``flow/eco.tcl``, the session that
       makes the Vt swaps)
     - ``tests/eco_swaps/resizer_session.tcl`` on tile_route_4's ECO
       database: the same count of routed signal nets before and after, with
       the swaps made by the resizer in its own session (239 Vt swaps at a
       setup margin of 150 ps), as the ECO did before commit 09b3f54
     - ``Error: resizer_session.tcl, 25 ECO swaps: 69910 routed nets
       before, 69402 after`` (make exits 2), the message with which the same
       difference stops the flow's ECO stage

Results on the placed tile
==========================

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/four_state.sh``
     - PASS, 400 core cycles from the end of a 32 ns reset of both domains,
       295 valid words, no output unknown
   * - ``scripts/scan_shift.sh iqc_tile``
     - PASS on ``placed.odb``, 4 chains of 826 flops, 890 bits returned on
       each, in 3 min 26 s
   * - ``scripts/check_figures.py iqc_tile``
     - FAIL, only for the routed utilization. SLVT 20.5% of 65,406 cells,
       outline 86.13 x 172.26 um (1:2), 2,408 of 2,408 registers within
       1 um, loop latency 10 cycles

Flat timing on the placed top
=============================

``scripts/flat_timing.sh`` links the top's netlist with the tile's routed
netlist as a module on each of the eight instances, reads the top's SPEF file
and the tile's on each instance with ``read_spef -path``, and then the top's
SDC of one mode. Every corner runs in a session of its own, with the ASAP7
libraries of that corner and the typical SRAM views. The tile's Liberty view
is never read, so the clock port driver that ``write_timing_model`` counts
into every arc of that view is absent here.

The first shift run on the placed top reported 57,784 unconstrained endpoints
and only 1,980 clocked registers. OpenSTA drops the falling arc from ``CLK``
to ``GCLK`` of the kit's ``ICGx1`` once ``SE`` is held at 1, because that arc
carries the condition ``(ENA) + (!ENA * SE)``, so every gated register lost
its clock in shift. The sign-off command reads the SEQ libraries without that
one condition, and the script now does the same from a copy in its log
folder. With that change the tile alone, timed in the same way with its own
SDC, gives exactly the sign-off command's slack of its run on the routed
tile:

.. list-table::
   :header-rows: 1

   * - tile alone
     - own session (ps)
     - sign-off command (ps)
   * - func SS setup, hold
     - 89.60, 37.45
     - 89.60, 37.45
   * - func FF setup, hold
     - 216.80, 7.95
     - 216.80, 7.95
   * - shift SS setup, hold
     - 5733.59, 37.45
     - 5733.59, 37.45

The top was not routed when the script was written. It was run on the placed
top instead: its netlist was written by ``write_verilog`` and its parasitics
by ``estimate_parasitics -placement -spef_file`` after the top's own wire RC
settings, both in a scratch folder. The top's clock nets had no tree, so
every top register hangs on one unbuffered net. The figures below test the
script and say nothing about the design's timing. Note that the tile-side
clock-pin slew agrees with the tile's own sign-off run (43.1 ps at TT), which
shows that the tile's SPEF lands on every instance.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - ``core_clk`` latency at the tile registers (ps)
     - tile clock-pin slew (ps)
     - result
   * - func, SS
     - -5348.4
     - -5625.4
     - 1765.4 to 5152.7, skew 3387.4
     - 51.6
     - FAIL (2 of 7 items), 508 s
   * - func, TT
     - -3818.9
     - -4286.5
     - 1428.7 to 4499.7, skew 3071.0
     - 43.1
     - FAIL (5 of 12 items), 544 s
   * - func, FF
     - -3840.6
     - -4425.5
     - 1290.5 to 4291.8, skew 3001.4
     - 41.4
     - FAIL (2 of 7 items), 566 s
   * - shift, TT
     - +671.8
     - -4270.6
     - 1428.7 to 4499.7, skew 3071.0
     - 43.1
     - FAIL (4 of 12 items), 522 s

Every run linked the eight tiles as modules, found parasitics on every
loaded net, read the SDC without a name that matches nothing, had a clean
``check_setup`` and no pulse width violation. At TT the clock-pin slew of
the top's registers, clock gates and SRAMs failed (13,738 ps at
``capture_yq[103]``), and so did the slack, as expected of a top without a
clock tree.

Each session peaks at about 10 GB and takes eight to ten minutes with four
threads. Most of the time goes into reading the SDC, whose port budgets time
the whole design once, and into the path searches through the tile pins.
``ss shift`` and ``ff shift`` were not run on the placed top.

``scripts/ir_sum.py`` now also holds each level to its own share of the 3%
(0.6% in the tile, 2.4% in the top grid, from the limits files) and fails
when any of the eight tiles draws no power, or other power than the tile's
own run, in either rail's analysis of the top. ``tests/ir_sum/ir_sum_test.py``
runs it on one good and 24 doctored inputs (a missing report or section, a
tile without power, a share over its limit, unparsed lines and others) and
expects the given failure line and exit 1 on each; it passes 25 of 25 and
runs in CI. On top_route_3's sign-off runs the script fails 4 of 9 items:
the top's drop at the tiles is over its 2.4% share on both rails. On top_route_5's
sign-off run it fails 2 of 9 items: that run drew no power in any of the
eight tiles (``u_tile_0 has none`` and so on, on both rails), although the
sign-off command's own IR check passed it.

``scripts/check_top_views.py`` compares the top's Liberty port arcs at each
corner with flat timing of the routed top within 5 ps.
``tests/check_top_views/check_top_views_test.py`` runs it on a cut-down
Liberty and flat table as given (passes) and on 17 doctored copies (an arc
off by 8 ps, a missing arc, another corner's library, an unparsed or cut
line, a load outside the table and others), each of which fails with the
expected line; it runs in CI. On top_route_3's routed top the check fails
at every corner: ``scan_in[0]`` to ``[31]`` reach the tiles on unbuffered
wires with up to 593 ps of slew at ``u_tile_6/scan_in[3]`` at SS, and the
tile's Liberty gives those pins one setup and hold value, taken at a sharp
edge, so the model's scan arcs are 52 to 61 ps off flat timing. Every other
arc agrees within 0.6 ps (2.9 ps for the scan outputs). The Liberty written
by ``write_timing_model`` carries no derate and no clock uncertainty, so
the check compares both sides without them.

Two differences from the sign-off command's top run are intended. The port
budgets of the top's SDC count from the mean clock arrival over every
register that the session sees, which here includes the tiles' registers.
Pulse width and slack are judged at every corner, not setup at the slow and
hold at the fast corner only.

``scripts/ir_sum.py`` reads the drop at the tiles from the top run's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` at the rows of the tile
instances, which ``power/instances.tsv`` names, and fails if there are none.
On top_route_3's whole sign-off run it gave VDD 0.400% + 3.110% = 3.510% and
VSS 0.412% + 2.678% = 3.090%, both over 3.0%.

``scripts/scan_shift.sh jizera_iqc`` passed on top_route_3's final
database: all 40 chains returned their pattern in a run of 50 minutes. The
netlists leave out cells without connections (fillers and taps, about 2
million at the top), without which an earlier run had not ended after 50
minutes.
