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

![routed top](runs/top_route_12.png)

The routed top (run top_route_12): the eight tiles in a row, the spine with
the SRAMs and the tap accumulators between T3 and T4, the input column at
the west edge, the output column at the east edge and the clock trunk in the
south band.

## Status

The design is **not signed off**. What stands, with the run that gave it:

- Function: the RTL, reference model and testbench are complete and pass
  bit-exact. The RTL was frozen at commit `b51c5b4` (the specification's RTL
  freeze section) and changed since only at commit `4ab4411`, which mends
  the register port's DONE state and `STATUS[2]`; each mend has a bench test
  that failed before it.
- Tile: routed to GDS; its whole `signoff run` gives SIGNOFF PASS
  (tile_route_4, rebuilt from an empty build folder at commit `f3bbbbe`
  with the same figures; its whole run at commit `c867fbd` gives SIGNOFF
  PASS again, 27 passed, recorded in `runs/signoff.csv`).
- Top: top_route_12 (record `runs/top_route_12.rst`), built from synthesis
  at commit `f3bbbbe` and routed with no violation, then repaired on its
  extracted parasitics by the ECO at the head of main: Vt swaps for setup
  at SS (`flow/eco.tcl`), then `flow/eco_vt.tcl`, which times each corner
  in a session of its own and moves 40 cells to their RVT twins, 22 clock
  buffers of the input column for port skew at SS and 18 data-path cells
  for hold at FF, with no wire changed. Its whole `signoff run`
  (at commit `c867fbd`, recorded in `runs/signoff.csv`) ended with SIGNOFF
  FAIL: 28 checks pass, among them slack (setup +5.7 ps at SS, hold +3.1 ps
  at FF), clocks, routing, drc and lvs; electrical is open on the pending
  list (3 pins over the slew limit at SS, on three long east-west nets in
  the south band that need a repeater each, and so the router again); and
  levels fails, because the tile's own run folder had been emptied by a
  start of the tile's run that was stopped, so the top's run found no tile
  run on the same GDS and counted the tiles' power by their Liberty views
  alone. After the tile's whole run was made again at the same commit (SIGNOFF
  PASS), `signoff run signoff/jizera_iqc.toml --only power,ir,levels`
  (its own folder) passes all three: levels finds a tile run that passes on
  the same GDS, the slice takes 379.1 mW at TT with each tile at the
  32.59 mW of its own run, and the static IR drop is 1.28% (VDD) and 1.36%
  (VSS) at worst, within 2.4%. The whole run was not made again, so its
  recorded verdict and its power figure (118.4 mW, in `runs/signoff.csv`)
  stand as they were.
- The project's flat timing over both netlists and SPEF files misses
  setup at SS in the functional mode by 13.8 ps (TNS -85.7 ps, 18 of 71,054
  endpoints), the worst from `link_in_data[30]` to `link_out_data[30]`;
  every other mode and corner meets setup and hold (hold at FF +3.3 ps).
  The sign-off command times the top on the tile's Liberty views and
  counts port budgets from the mean clock arrival at the top's own
  registers (595.9 ps at SS in flat timing); flat timing counts them from the mean over
  the tiles' registers too (614.1 ps), which takes 18.2 ps from each input
  path, and the failing endpoints are on the 650 ps budget of the link
  input.
- The project's check of the top's Liberty views against flat timing
  (`scripts/check_top_views.py`) fails on the scan ports alone: 9 of 42
  items, `scan_in[27]`'s setup and hold up to 23.7 ps and `scan_out`'s
  clock-to-output up to 11.4 ps from flat timing, against 5 ps (not
  traced). The project's other checks on top_route_12 pass: the scan shift
  of both levels, the IR sum, the four-state run, the figures, the loop
  latency and the routed floorplan checks of both levels.
- `make signoff-checks` (`scripts/run_signoff.sh`) did not complete on
  this machine: with all its lanes at once, the kernel's out-of-memory
  killer stopped the top's sign-off run (13.5 GB in that process). The
  same checks were then run by hand, the top's sign-off run beside two
  lanes of the project's checks, and the tile's run after them; the
  script itself was not changed.

The top's clock runs on a trunk: a root buffer at the pin, a tap for the
spine and a chain to each edge column, with the tiles and the band registers
on the chain (the floorplan document, Clocking). The output collectors,
the delay lines' write registers and the sample repeaters are placed by
script (the floorplan document), M2 to M5 are closed over the tiles and in
the channels, so that long north-south wires cross on M7, and the ECO
changes no wire.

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
| top clock tree, SS, routed | tiles balanced to the tile's internal latency | the top's registers 548.8 to 633.2 ps (mean 595.9 ps), the tiles' 560.4 to 701.3 ps (mean 619.7 ps) in flat timing after the ECO | top_route_12 |
| top clock-pin slew at TT, routed | at most 60 ps | 55.0 ps at the top's registers, 42.5 ps at the tiles', 45.4 ps at the SRAMs (flat timing) | top_route_12 |
| top setup at SS at global route | met | -1.2 ps after repair | top_route_12 |
| top hold at global route | met | +14.9 ps after the hold session (2,751 hold buffers, 1,254 of them on 566 scan inputs and 99 SRAM inputs) | top_route_12 |
| top global route | no overflow | 0 overflow, 18.2% of the resources | top_route_12 |
| top detailed route | no violations | 0 violations after 5 passes (18,090, 2,854, 2,064, 9, 0), 2 h 15 min on 14 threads, peak 41.7 GB | top_route_12 |
| top setup at SS, routed and extracted | met | +5.7 ps in the top's own timing after the ECO (+5.7 ps in the whole sign-off run, on `step_shift[0]` to a tap accumulator in the whole sign-off run); in flat timing -13.8 ps, TNS -85.7 ps, 18 of 71,054 endpoints, on the link input (Status) | top_route_12 |
| top hold, routed and extracted | met | +3.1 ps at FF, +9.0 ps at TT, +16.1 ps at SS in the top's own timing after the ECO (+3.1 ps at FF in the whole sign-off run, on `link_in_data[7]` in the whole sign-off run); +3.3 ps at FF in flat timing | top_route_12 |
| top slew, routed and extracted | within Liberty's and the SDC's limits | 3 pins over 0.32 ns at SS (2 at TT and FF), worst 0.3525 ns, at the far ends of three east-west nets of 145 to 175 um in the south band (on the pending list) | top_route_12 (whole run) |
| top clocks check (clock-pin slew at TT, port skew) | pass | passes: clock-pin slew at TT at most 54.97 ps; port skew at most 47.1 ps at SS, 26.4 ps at TT and 17.5 ps at FF for `core_clk`, 0 of 791 port registers over 50 ps, after the Vt ECO moved the input column later (before it: 56.1 ps at SS, 110 over) | top_route_12 (whole run) |
| top register sites, routed | 90% within 1 um | 99.1% (634 of 640, `scripts/check_figures.py`) | top_route_12 |
| top channels, routed | at most 12 um, buffers only | 4.00 to 4.16 um, no logic in them (`scripts/check_top_floorplan.tcl` passes on the final database) | top_route_12 |
| top sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL: 28 pass; electrical open (3 slew pins); levels fails (no tile run on record when the top's run read it, Status) | top_route_12 (commit c867fbd) |
| top DRC beyond the stock classes | none | none on the 414 of 2,070 windows that the deck ran on; 387,931 markers in the 17 stock classes | top_route_12 (whole run) |
| top LVS | clean | no short and no open of 116,544 nets; every n-well reaches a tap; every port labelled | top_route_12 (whole run) |
| top power | measured | 379.1 mW at TT for the slice on the bench's workload, of which the macros 303.3 mW (the eight tiles 260.7 mW, 32.59 mW each from the tile's own run, and the SRAMs) and the top's cells 75.8 mW (`--only power,ir,levels` after the tile's run; the whole run, which found no tile run, gave 118.4 mW) | top_route_12 (whole run) |
| top IR drop | at most 2.4% (3% a rail with the tile) | VDD 1.28%, VSS 1.36% at worst, 1.107% and 1.057% at the tiles; with the tile's own drop, 1.507% and 1.469% (`scripts/ir_sum.py` passes on the `--only power,ir,levels` run) | top_route_12 (whole run) |
| top scan shift, routed | every chain returns its pattern | 40 of 40 chains (`scripts/scan_shift.sh jizera_iqc` passes) | top_route_12 |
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
