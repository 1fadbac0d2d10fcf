# Jizera-IQC

Jizera-IQC is one slice of the receive DSP's blind IQ-imbalance and skew
compensator of a 32 GBd dual-polarization coherent receiver, hardened in ASAP7
at 1.0 GHz. Each cycle it takes 8 samples on each of four rails, delays every
rail by a programmable fraction of a sample with a cubic Lagrange Farrow
interpolator, filters the rails with a widely linear real 4x4 FIR and returns
8 samples a rail. In the master slice a tap unit adapts the FIR by the
constant-modulus criterion and a skew unit moves each rail's delay. Slave
slices take taps and delays over the coefficient link.

The design has two levels: eight instances of the hardened tile `iqc_tile`
(one output position on all four rails) under the top `jizera_iqc`, which
holds the adaptation datapath, four delay-line SRAMs, the log SRAM, the link
and the register port.

![placed tile](runs/tile_place_2.png)

The placed tile (run tile_place_2): the scripted Farrow and FIR pipeline
registers stand in bit-ordered columns, samples enter at the south edge and
coefficients at the north edge.

## Status

The design is **not signed off**. The RTL, reference model and testbench are
complete and pass bit-exact, and the RTL is frozen at commit `b51c5b4` (see
the specification's RTL freeze section). The tile, rebuilt on the shared
flow and the corrected abstract at commit `7d6eb81`, is routed to GDS and
its whole `signoff run` gives SIGNOFF PASS (run tile_route_4). The top is
not closed. top_route_6 rebuilt the top from synthesis on tile_route_4 at
one commit (`66690c7`, whose flow every stage hashes to), and its whole
`signoff run` (at commit `c901a6a`) ended
with SIGNOFF FAIL: 24 checks pass, drc and clocks fail, and routing, lvs,
slack and electrical are open on the pending list. top_route_7 rebuilt the
top from its floorplan at commit `21f48fd`. Its whole `signoff run` (at commit
`d1d0796`, recorded in `runs/signoff.csv`) ended with SIGNOFF FAIL, but
routing, drc, lvs and clocks fail only on the top_route_6 rows of the
pending list that it read, which are removed now. Slack (hold at TT and FF)
and electrical stay open.

The top's clock runs on a trunk: a root buffer at the pin, a tap for the
spine and a chain to each edge column, with the tiles and the band registers
on the chain (the floorplan document, Clocking). The output collectors and
the delay lines' write registers are placed by script (the floorplan
document, Collectors and write registers), and the ECO repairs by Vt swaps
alone, which leave every wire. top_route_7 (commit `21f48fd`) placed the
tiles on the top's M5 tracks, which left the detailed route with no
violation, and clocked the output column later. Setup at SS has missed in
four routed attempts: -104.5 ps with the stock tree (top_route_3), -64.9 ps
on the trunk (top_route_5), -85.0 ps in flat timing with the placed
registers and the Vt ECO (top_route_6), and -81.9 ps in flat timing
(top_route_7), which passes in the top's own timing on the tile's views at
+5.2 ps. What
limited it there was the tap broadcast into the tiles: the tile's view sets
no slew limit on its inputs, so nets whose loads were all tile inputs kept
up to 1.45 ns of slew, which flat timing charges to the tile's first cells.
Hold misses by up to 5.2 ps at FF on scan shift paths with no SLVT cell to
swap, which only added cells, and so routing again, can mend.

The flow at the head of main builds top_route_9 (commit `cacc79b`, with the
final stage of `9272b53`; the record `runs/top_route_9.rst`): the sample
repeaters placed by script under the middle of each half, M2 to M4 closed
over each tile's whole outline to both routers, and hold buffers on scan
shift paths whose clocks share little of the tree. Setup at SS went from
-54.0 to +0.2 ps at global route. Routed, after the Vt ECO, it went from
-20.2 to -13.9 ps (TNS -16.7 ps) in the top's own timing, where 4 of 21,046
endpoints fail in its whole `signoff run`, and from -37.9 to -17.5 ps (TNS
-255.2 ps) in flat timing (failing endpoints in flat timing not counted by
that run). Hold at FF went from -5.2 to -1.0 ps. The routed slew misses went
from 22 to 42: with the tiles closed, long north-south wires now run
unbuffered down the 4 um channels beside T0 and T7, and one of them carries
the worst setup path. One clock net, to the core reset synchroniser, left
the clock layers and has 147.0 ps of slew at TT. Its whole `signoff run` (at commit
`7f3d60f`, recorded in `runs/signoff.csv`) ended with SIGNOFF FAIL: 27
checks pass, including lvs, drc, routing and ir; clocks fails on that net;
slack and electrical are open. Its figures are below where marked top_route_9; the others
are top_route_7's or earlier, as marked.

The latest top, top_route_12 (record `runs/top_route_12.rst`), carries the
RTL of the register port and `STATUS[2]` mends on top_route_11's flow. It
routed with no violation, and its routed report gives setup +5.7 ps at SS
and hold -5.0 ps at FF in the top's own timing after a 16-cell Vt ECO, with
3 pins over the slew limit at SS and clock-pin slew at most 59.4 ps. Its
flat timing and sign-off run have not been made, so the sign-off rows below
and the pending list still give top_route_9's figures. The committed views
under `views/jizera_iqc/` are top_route_12's.

The flow at the head of main (commit `faabdfa`'s flow) builds top_route_11
(record `runs/top_route_11.rst`): the global route closes M5 over the
tiles and M2 to M5 in the channels, so that the long north-south wires
between the bands cross on M7, splits the two clock leaves that reached
over 80 um from their drivers, and gives the SRAMs' inputs the shift
paths' hold margin. Its global route meets setup at SS (+0.2 ps) and hold
(+7.4 ps) with no pin over the slew limit on the global route's
parasitics. Its first start lost its machine in the detailed route; the
second, from an empty build folder at commit `b84ebe8`, rebuilt the tile
(whose whole `signoff run` passes again) and the top from synthesis and
repeated the global route figure for figure. Its detailed route was
stopped in its second iteration at the end of the working session (first
pass 24,971 violations, as in the first start), so no routed figure of
top_route_11 exists and the routed rows below stay top_route_9's.

The project's own checks across the hierarchy (flat timing in sta over both
netlists and SPEF files at each corner and mode, the IR sum of both levels
against their shares of 3% a rail, the floorplan and scan checks on the
final database, and the check of the top's Liberty against flat timing)
were seen to fail on bad inputs (`runs/own_checks.rst`).

| target | specification | measured | run |
|---|---|---|---|
| throughput | 8 samples a rail a cycle | 8 | bench `test=workload` |
| latency, input to output port | at most 16 cycles | 13 | bench `test=workload` |
| adaptation loop latency | at most 12 cycles | 10 | `scripts/loop_latency.sh` |
| bit-exact against the model | every output, every cycle | 10 of 10 runs pass | `signoff run --only bench` |
| mutants | 26 of 30, 14 of 20 control | top 29 of 30, 20 of 20 with the skew-log check and the drift run (survivor 21 judged equivalent at the ports, `runs/mutant_tests.rst`); tile passes | `signoff run --only mutants` |
| coverage | 90% lines and branches | pass at both levels | `signoff run --only coverage` |
| tile setup at SS, placed | WNS no worse than -50 ps | +113 ps | tile_place_2 |
| tile hold, placed | met | +10 ps at FF | tile_place_2 |
| tile SLVT share | at most 35% | 20.5% | tile_place_2 |
| tile register sites | 90% within 1 um | 100% (placed) | tile_place_2 |
| tile outline | 1:2, die at most 14,840 um2 | 86.13 x 172.26 um, 14,837 um2 | tile_place_2 |
| tile cells | at most 84,000 (1.5 x 56,000), about 63,000 planned | 63,309 | first_synthesis |
| tile utilization | 58% routed | 55.2% placed | tile_place_2 |
| tile after routing | setup and hold met, no router violations | +94.2 ps at SS, +9.7 ps hold at FF, 0 violations | tile_route_4 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed, 6 not applicable) | tile_route_4 (commit 7d6eb81; rebuilt from synthesis at b84ebe8, same figures, SIGNOFF PASS again) |
| tile IR drop | at most 0.6% (of 3% a rail with the top) | 0.40% (VDD) and 0.41% (VSS) at 32.6 mW | tile_route_4 |
| top setup at SS, placed | WNS no worse than -50 ps | +0.8 ps, TNS 0, with the SRAMs on the M4 tracks (top_route_3); -200.9 ps before (top_route_2) | top_route_3 |
| top hold, placed | met | +9.5 ps | top_route_3 |
| top SLVT share | at most 35% | 13.6% | top_place_8 |
| top accumulator sites | 90% within 1 um | 100% (placed) | top_place_8 |
| top channels | at most 12 um, buffers only | 4.16 um, no cell in a channel | top_place_7 |
| top outline | 4:1, die at most 201,900 um2 | 898.56 x 224.64 um, 201,853 um2 | top_route_2 |
| top cells | at most 132,000 (1.5 x 88,000 planned) | 87,612 | top_place_8 |
| tile layout and timing sign-off | every check | placement, grid, routing, drc, lvs, parasitics, slack, clocks, electrical, power and ir pass | tile_route_1 |
| tile clock slew at registers, TT | at most 60 ps | 42.5 ps | tile_route_4 |
| tile routed utilization | 58% | 57.8% | tile_route_4 |
| top clock tree, SS | tiles balanced to the tile's internal latency | on the trunk: group means 607.6 to 682.8 ps after the tree; routed, the top's registers 510.8 to 614.4 ps (mean 576.3 ps) and the tiles' 602.6 ps mean in flat timing | top_route_6 |
| top clock-pin slew at TT, flat | at most 60 ps | 50.6 ps at the top's registers, 42.5 ps at the tiles', 45.5 ps at the SRAMs | top_route_6 |
| top setup at SS at global route | met | -42.5 ps, TNS -115.7 ps (top_route_6: -73.8 ps, TNS -162.4 ps) | top_route_7 |
| top hold at global route | met | +9.6 ps after 772 hold buffers | top_route_7 |
| top global route | no overflow | 0 overflow, 14.8% of the resources | top_route_3 |
| top detailed route | no violations | 0 violations after 4 iterations, 1 h 19 min, peak 41.1 GB (top_route_6: 7 at the tile pins, 2 h 1 min) | top_route_7 |
| top setup at SS, routed and extracted | met | -81.9 ps, TNS -3,564.5 ps in flat timing, on the tap broadcast into the tiles (+5.2 ps in the top's own timing on the tile's views) after the Vt-only ECO; attempts before: -104.5 ps (top_route_3), -64.9 ps (top_route_5), -85.0 ps (top_route_6) | top_route_7 |
| top hold, routed and extracted | met | -5.2 ps at FF, -2.6 ps at TT, +2.2 ps at SS (scan shift paths in the regressor) | top_route_7 |
| top setup at SS at global route, flow at head | met | +0.2 ps, with no pin over the slew limit on the global route's parasitics (top_route_9: +0.2 ps with 9 pins over it) | top_route_11 (second start, commit b84ebe8) |
| top hold at global route, flow at head | met | +7.4 ps after 1,488 hold buffers, 1,466 of them on 661 scan inputs and 109 SRAM inputs (top_route_9: +7.7 ps after 1,348) | top_route_11 (second start, commit b84ebe8) |
| top setup at SS, routed and extracted, flow at head | met | -13.9 ps, TNS -16.7 ps in the top's own timing after the Vt-only ECO (97 swaps), with 4 of 21,046 endpoints failing in the whole sign-off run and the worst at `repeater_yq[91]` after a 176.5 um M3 wire down the channel between T0 and T1. In flat timing -17.5 ps, TNS -255.2 ps, failing endpoints in flat timing not counted by that run (top_route_8: -20.2 ps own, -37.9 ps flat) | top_route_9 |
| top hold, routed and extracted, flow at head | met | -1.0 ps at FF at the log SRAM's `ren_in`, +6.4 ps at TT, +12.4 ps at SS in the top's own timing (top_route_8: -5.2 ps at FF on a scan shift path) | top_route_9 |
| top slew, routed, flow at head | within Liberty's limits | 42 pins at SS (35 at TT, 34 at FF) in the routed report, at the ends of unbuffered wires of about 175 um down the channels beside T0 and T7 (top_route_8: 22) | top_route_9 |
| top clock-pin slew at TT, routed, flow at head | at most 60 ps | 147.0 ps at the core reset synchroniser, whose clock net runs 118 um on M3 (the routed report gives the worst register only) | top_route_9 |
| top clocks check (clock-pin slew at TT, port skew) | pass | fails: 17 of 8,176 clock pins over 60 ps at TT, worst 146.96 ps at the core reset synchroniser (top_route_7: every item passed) | top_route_9 (whole run) |
| top register sites, routed | 90% within 1 um | 99.8% (639 of 640, `scripts/check_figures.py`) | top_route_7 |
| top channels, routed | at most 12 um, buffers only | 4.00 to 4.16 um, no logic in them (`scripts/check_top_floorplan.tcl` passes on the final database) | top_route_7 |
| top sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL: 27 pass; clocks fails (one clock net off the clock layers, 146.96 ps at TT); slack and electrical open (top_route_7, commit d1d0796: 24 pass) | top_route_9 (commit 7f3d60f) |
| top DRC beyond the stock classes | none | none on the 414 of 2,070 windows that the deck ran on (top_route_6: 1 V5 spacing marker at a tile pin) | top_route_7 (whole run) |
| top LVS | clean | no short and no open (whole sign-off run; top_route_6 had 1 short through the router's M7 shorts at the tile pins) | top_route_7 |
| top slew, routed and extracted | within Liberty's and the SDC's limits | 17 pins over 0.32 ns at SS, worst 0.474 ns, on long nets across the row (top_route_6: 25) | top_route_7 (whole run) |
| top power | measured | power check passes: 376.06 mW at TT for the slice, of which the top's cells 72.73 mW, the SRAMs 27.63 mW and the eight tiles 260.70 mW (32.59 mW each, from the tile's own run) | top_route_6 (whole run) |
| top IR drop | at most 2.4% (3% a rail with the tile) | VDD 1.34%, VSS 1.35% worst, 1.106% and 1.054% at the tiles, with each tile at the 32.59 mW of its own run; with the tile's, 1.506% and 1.467% (`scripts/ir_sum.py` passes) | top_route_7 (whole run) |
| top scan shift, routed | every chain returns its pattern | 40 of 40 chains (`scripts/scan_shift.sh jizera_iqc` passes) | top_route_7 |
| top early sign-off | lock, placement, constrained, exceptions, sdc | all five pass | top_route_1 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file; `rtl/farrow_weights.sv` is generated by `scripts/gen_farrow_weights.py` |
| `model/` | the bit-exact, cycle-exact reference model |
| `tb/` | the top-level testbench and the loop-latency harness |
| `sim/` | simulation models of the two SRAM macros with the LEF's pins |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the settings of each level |
| `scripts/` | report and check scripts of the project's own |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | specification, interface, floorplan and clocking, integration notes, review table |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs, on PATH: `signoff` (the sign-off command; nothing is
signed off without its SIGNOFF PASS), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, Python 3, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read in place.

## Use

    make tile-gpl          # tile through global placement (the CI target)
    make tile-place        # tile placed, with its reports
    make top-place         # top placed with the tile's views
    make top-bumps         # the modelled bump sites as the top's power sources
    make top-final         # top routed, repaired on its extracted parasitics (flow/eco.tcl), filled, streamed, extracted, views for the chip
    make top-views-copy RUN=top_route_N   # copy the top's LEF and Liberty files to views/jizera_iqc for the release
    make top-routed-paths  # picture of the worst setup and hold paths over the floorplan
    scripts/drop_map.py build/signoff/jizera_iqc VDD drop.png   # static IR drop map of a sign-off run
    make signoff           # both levels to GDS, sign-off and the project's checks (hours)
    make signoff-checks    # sign-off and the project's checks on the built levels, side by side (scripts/run_signoff.sh)
    bash .ci/run           # the CI run: function checks, tile placement, early sign-off

`signoff run signoff/jizera_iqc.toml --only design,bench` runs the testbench
(ten runs, about 25 s of simulation). Each stage of the flow writes a database
under `build/LEVEL/` and reruns only when the content of its inputs changes.
