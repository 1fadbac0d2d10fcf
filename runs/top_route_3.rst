==================================================
top_route_3: the top with the SRAMs on the M4 tracks
==================================================

The top rebuilt from its floorplan with the SRAM origins on the 2.16 um
grid counted from the die's origin (``top_route_2``'s fix),
``make LEVEL=jizera_iqc THREADS=8 final``. It was started at the end of a
working session and stopped with it, in the global route stage. The next
session took it on from the tree's database (commit 3c2afda for the
global route and later stages).

Floorplan
=========

::

    u_adaptation.u_delay_lines.g_line\[0\].u_delay_line.u_macro MY at 379.836 166.320
    u_adaptation.u_delay_lines.g_line\[1\].u_delay_line.u_macro MY at 379.836 103.680
    u_log.u_log_memory.u_macro MY at 379.836 38.880
    u_adaptation.u_delay_lines.g_line\[2\].u_delay_line.u_macro R0 at 510.516 166.320
    u_adaptation.u_delay_lines.g_line\[3\].u_delay_line.u_macro R0 at 510.516 103.680

Every origin is a whole number of 48 nm M4 track pitches, so the SRAM pins
lie on the tracks. Die, spine and channels are as in ``top_route_2``.

Placement
=========

From the placement stage's log (the placement report script is run by
``make top-place``, not by ``make top-final``, so it was not run)::

    [INFO RSZ-0032] Inserted 556 hold buffers.
    worst slack max 0.8
    tns max 0.0
    worst slack min 9.5

against -200.9 ps (TNS -406.0 ps) in ``top_route_2``, whose worst
endpoints were delay line 2's write registers. The SRAMs moved by up to
1.62 um, and the placement around them with them.

Clock tree
==========

::

    clock core_clk before padding: group means 510.5 to 732.8 ps; registers 510.5 to 733.6 ps, mean 670.8 ps, 8098 pins
    target group mean 732.2 ps (259 groups)
    one pad adds 35.0 ps at SS
    clock core_clk after padding: 160 pads; group means 698.4 to 730.8 ps; registers 688.7 to 739.5 ps, mean 710.0 ps, 8098 pins
    register tree at SS: mean latency 714.5 ps at 8098 pins; tile internal latency 284.4 ps; tile pin target 430.1 ps
    u_tile_0: clock pin at 438.4 ps at SS, target 430.1 ps, 4 pad buffers
    u_tile_3: clock pin at 444.9 ps at SS, target 430.1 ps, 7 pad buffers
    worst slack max -145.5
    worst slack min -251.7

After repair (placement parasitics)::

    [INFO RSZ-0032] Inserted 125 hold buffers.
    worst slack max -46.6
    tns max -595.7
    worst slack min -137.4

Hold repair stopped at -138.6 ps on a scan input of delay line 0's write
register, with 125 buffers. The tile pins arrive 6 to 15 ps after their
target, since the trunk's chain alone reaches past it and pads only add
delay.

Global route
============

Three attempts on the tree's database, each restarted once its cause was
read:

1. The stage as it stood (setup and hold repair in one session, then the
   router's incremental mode for what the legalizer moved, as in
   ``top_route_2``), with hold repair now at the top too: setup repair
   ended at -95.6 ps, and hold repair, at 1,534 endpoints, had not ended
   its first iteration 17 minutes later. It was stopped.

   A probe on ``top_route_2``'s globally routed database, in a session of
   its own, opened the router's incremental mode and repaired hold at a
   margin of 0 ps: 2.5 minutes, 1,147 buffers, -125.3 ps to -4.7 ps,
   setup unchanged at -88.8 ps.
2. Both repairs inside the incremental mode, in one session: the
   incremental end stopped the stage::

       [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

   A full global route from scratch, tried on ``top_route_2``'s database
   in place of the incremental one, took setup from -88.8 to -325.7 ps
   and hold from -125.3 to -159.2 ps: the clock nets took other routes
   than the ones the tree was padded on. So routes are never redone from
   scratch after the padding.
3. The stage now in the flow: the first session routes, pads the tree,
   repairs setup outside the incremental mode, legalizes and routes what
   moved, as in ``top_route_2``, and writes its database
   (``flow/global_route.tcl``); a second session reads it with its routes,
   repairs hold inside the incremental mode and routes what the repair and
   the legalizer changed (``flow/global_route_hold.tcl``).

The first global route had no overflow::

    Total         17517349       2596895           14.82%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1676987 um
    worst slack max -265.6
    worst slack min -84.4

Padding on the global route's parasitics::

    clock core_clk before padding: group means 740.2 to 856.1 ps; registers 740.2 to 933.6 ps, mean 780.0 ps, 8116 pins
    clock core_clk after padding: 119 pads; group means 810.6 to 849.7 ps; registers 801.6 to 927.3 ps, mean 823.5 ps, 8116 pins

Setup repair and the first session's end::

    final |     186 |    1026 |       91 |      6 |    84 |    +0.0% | -108.931 |   -73446.7 |    -1070.0 |     23 | u_adaptation.u_error_unit.g_power\[1\].quadrature\[4\]$_DFF_P_/D
    worst slack max -111.4
    tns max -2050.3
    worst slack min -68.1

Hold repair in the second session::

    [INFO RSZ-0046] Found 1910 endpoints with hold violations.
        final |       0 |     510 |            0 |    +0.2% |  -5.821 | -53.567 | link_out_data[59]$_SDFF_PN0_/D
    [INFO RSZ-0032] Inserted 510 hold buffers.
    worst slack max -111.3
    tns max -2965.3
    worst slack min -5.8

The hold buffers cost no worst slack but 915 ps of setup TNS. The hold
misses left are on the link's input paths into ``link_out_data``, whose
registers sit on the late register tree (pending ``jizera_iqc:clocks``).
The globally routed database, read by a probe (the stage's parasitics)::

    115 setup violators (worst slack, endpoints, start -> end)
    -111.3    13 u_adaptation.read_position[*]$_DFF_P_/QN -> u_adaptation.u_error_unit.g_power[*].quadrature[*]$_DFF_P_/D
    -101.5     2 capture_yi[*]$_DFF_P_/QN -> u_adaptation.u_delay_lines.g_line[*].u_delay_line.write_data[*]$_DFF_P_/D
     -80.9    26 capture_yq[*]$_DFF_P_/QN -> u_adaptation.u_delay_lines.g_line[*].u_delay_line.write_data[*]$_DFF_P_/D
     -78.8     9 u_adaptation.read_position[*]$_DFF_P_/QN -> u_adaptation.u_error_unit.g_power[*].in_phase[*]$_DFF_P_/D
     -62.8    38 link_in_data[*] -> link_out_data[*]$_SDFF_PN0_/D
     -42.3     7 u_adaptation.u_delay_lines.position[*]$_SDFF_PN0_/QN -> u_adaptation.u_delay_lines.g_line[*].u_delay_line.write_data[*]$_DFF_P_/D
     -26.2     8 link_in_data[*] -> u_coefficient_link.received_data[*]$_DFF_P_/D
     -10.7     2 u_tile_0/out_yi[*] -> collected_yi[*]$_DFF_P_/D
    17 hold violators, all link_in_* -> link_out_*, worst -5.8 ps

The link ports' paths carry both the hold buffers and setup misses: their
registers sit on the late register tree (pending ``jizera_iqc:clocks``).

Detailed route, first attempt
=============================

Pin access found every SRAM pin this time. The router's first pass ended
at 27 minutes with 20,076 violations and 33 GB, and the stage stopped::

    Error: out_xi[50] 1 pin not visited #guides = 8
    ...
    [ERROR DRT-0206] checkConnectivity error.

Every one of the 257 east-edge output nets (``out_*``) had its port pin
not reached. Their M4 pins run from 898.32 to 898.56 um, and the router's
gcell grid ends at a whole number of gcells::

    [INFO DRT-0176] GCELLGRID X 0 DO 1576 STEP 570 ;

1,576 x 570 nm is 898.32 um, so each east pin lay wholly outside the grid
and its guides. The west pins (0 to 0.24 um) lie in the first gcell, the
north pins reach 0.18 um into the grid (224.58 um), and the tile's east
pins 0.18 um into its grid. Access points were found on both edges (a
probe listed five on M4 for each pin), so pin access alone did not show
it.

Second attempt: before routing, each such pin got a second shape on M4
reaching one pin depth (0.24 um) into the grid (257 pins). The first pass
ended the same way, at 28 minutes with 20,082 violations and the same 257
nets. The router's dump of ``out_valid`` shows why the pin stays
unconnected::

    frPathSeg: begin (897885 2076 ) end ( 898092 2076 ) layerNum 8
    frPathSeg: begin (898092 1971 ) end ( 898092 2076 ) layerNum 10
    frVia: at ( 898092 2076 )  VIA VIA45 DEFAULT
    frVia: at ( 898092 1971 )  VIA VIA34 DEFAULT

The route comes down on M5 (layer 10) to the pin's access point, which
sits at the pin's centre, 9 nm below the M4 track at 1.980 um, and the via
left there is a VIA34 (M3 to M4) where a VIA45 was needed. Every port has
its centre off its track::

    [WARNING DRT-0422] No routing tracks pass through the center of Term out_valid.

(980 such warnings, the west and north ports too; those nets routed.)

Third attempt (``flow/detail_route.tcl`` now): such a pin is drawn again,
one pin depth into the grid and centred on its layer's nearest track, as
wide as before, so the east pins now run from 898.08 to 898.56 um, 9 nm
higher than placed.

Third attempt::

    gcell grid ends at 898.32, 224.58 um; 257 port pins drawn again into it
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 20193 violations.
    [INFO DRT-0199]   Number of violations = 26829.
    [INFO DRT-0267] cpu time = 05:16:19, elapsed time = 00:24:25, memory = 32548.90 (MB), peak = 36178.39 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 90% with 7974 violations.
    [INFO DRT-0199]   Number of violations = 3405.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 10% with 3380 violations.

The first pass passed the router's connectivity check, so the east pins
are now reached. Of the 26,829 violations after it, 7,281 were M2
end-of-line keep-outs, 2,803 M2 shorts and 1,763 M3 spacing; the 1st
iteration (30 minutes) left 3,405. At the start of the 2nd iteration the
kernel killed the router for want of memory::

    Out of memory: Killed process 23929 (openroad.bin) total-vm:36097764kB, anon-rss:35407188kB

A CI check on a clean clone ran beside it at the time. The top's detailed
route peaks near 38 GB of the machine's 48, so nothing else of size may
run beside it. It is to be run again from the globally routed database,
which the build cache keeps when the machine is kept.

Fourth detailed route
=====================

The same stage and database as the third attempt, run alone on the
machine (``make LEVEL=jizera_iqc THREADS=8 build/jizera_iqc/routed.odb``,
14 router threads), from the kept globally routed database::

    [INFO DRT-0199]   Number of violations = 26829.
    [INFO DRT-0199]   Number of violations = 3405.
    [INFO DRT-0199]   Number of violations = 2452.
    [INFO DRT-0199]   Number of violations = 102.
    [INFO DRT-0199]   Number of violations = 1.
    ... (the same to the 60th iteration)
    [INFO DRT-0267] cpu time = 15:20:24, elapsed time = 01:16:12, memory = 33745.82 (MB), peak = 39348.06 (MB)
    Total wire length = 1486399 um.
    Total number of vias = 1147962.
    [INFO ANT-0002] Found 0 net violations.

The first two iterations repeat the third attempt's counts exactly, as a
run at a fixed thread count should. The one violation left
(``reports/route_drc.rpt``)::

    violation type: Short
        srcs: net:repeater_yq\[30\] net:VSS
        bbox = (262.1680, 30.4210) - (262.1760, 30.5710) on Layer M7

The router's wire of ``repeater_yq[30]`` shows what it is: from the net's
M2 trunk a path runs up through M3, M4 and M5 to M6 at (262.332, 30.544),
west on M6 to 262.160, up a VIA67 to a 96 nm M7 jog down to 30.448, and
down a VIA67 to M6 again, where nothing else of the net is. The jog and its
vias touch a VSS strap on M7 by 8 nm. The net's four pins are elsewhere;
the piece leads nowhere.

Routing ECO
===========

First trial (not committed): the ECO stage destroyed the net's wire and ran
the detailed router again on the routed database. The router took the
whole top again, keeping most routes::

    [INFO DRT-0199]   Number of violations = 1594.
    [INFO DRT-0199]   Number of violations = 1592.
    [INFO DRT-0267] cpu time = 05:38:57, elapsed time = 00:25:51, memory = 37455.04 (MB), peak = 40478.78 (MB)
    [ERROR DRT-1231] Pin u_adaptation.u_tap_unit.g_out\[0\].g_in\[0\].g_lag\[1\].gradient\[11\]$_DFF_P_/SI does not have access point

It stopped at the start of its 2nd iteration, after 55 minutes, with 1,592
violations.

The committed ECO (``flow/route_stub.tcl``, sourced by ``flow/eco.tcl``)
reads the router's report, and for each violation that names a signal net
drops that net's wire paths with metal of the violation's layer in its box,
then writes the wire again from the paths left. It refuses (an error) when
a dropped path carries a pin or a kept path branches from one. Writing a
wire again unchanged gave the same raw wire data on 228 sampled nets of the
top. On this database::

    routing ECO: the detailed route left 1 violations
    routing ECO: Short on M7 at 262168 30421 262176 30571: 3 of 76 paths of repeater_yq\[30\] removed
    routing ECO: 1 of 1 violations repaired

The M6 piece from (262.160, 30.544) to (262.332, 30.544) stays, as a stub of
the net. The sign-off routing, drc and lvs checks judge the result.

Routed timing
=============

From the ECO stage (extracted, before the fill), commit 9e63f1b::

    routed, extracted: setup -104.5 ps at SS, hold -26.6 ps
    tns max -1824.8
    timing missed on the routed database; ECO repair not enabled (ECO_REPAIR), database passed on

From ``make LEVEL=jizera_iqc routed-report`` on the final database and its
SPEF::

    ss: 121767 cells and taps, 134136 um2, utilization 66.9% of a 200641 um2 core
    ss: setup worst slack -104.5 ps, tns -1765.5 ps; hold worst slack -17.9 ps
    ss: clock latency at 8111 register pins 439.3 to 792.9 ps, mean 697.8 ps, skew 353.6 ps
    ss: clock slew at register pins at most 446.6 ps (u_adaptation.u_delay_lines.g_line[0].u_delay_line.write_data[15]$_DFF_P_/CLK)
    tt: setup worst slack 62.6 ps, tns 0.0 ps; hold worst slack -12.8 ps
    ff: setup worst slack 131.3 ps, tns 0.0 ps; hold worst slack -26.6 ps
    ff: clock latency at 8111 register pins 267.1 to 546.6 ps, mean 447.5 ps, skew 279.5 ps
    register sites: 638 of 640 pipeline registers (99.7%) within 1.0 um of their scripted sites in final.odb

The worst setup endpoints are the delay lines' write registers (lines 2 and
3, -104.5 to -84.6 ps at SS). The worst hold endpoints at SS are scan
inputs of the sample repeaters (``repeater_yq[104]``, -17.9 ps) and of the
delay lines' write registers.

GDS
===

The first GDS attempt stopped: the stage read neither the macros' LEFs nor
any macro layout::

    [ERROR] LEF Cell 'fakeregfile_64x64' has no matching GDS/OAS cell. Cell will be empty.
    [ERROR] LEF Cell 'fakeregfile_128x64' has no matching GDS/OAS cell. Cell will be empty.
    [ERROR] LEF Cell 'iqc_tile' has no matching GDS/OAS cell. Cell will be empty.

The GDS stage now reads the macros' LEFs, merges the tile's own GDS
(``build/iqc_tile/final.gds``) and lets the two SRAM cells, for which the
platform has no layout, stay empty by name; the sign-off treats them as
black boxes. KLayout also notes that it joined 17 router paths whose end
segment is shorter than half the wire's width; those notes are allowed and
the drc check judges the shapes::

    [WARNING] LEF Cell 'fakeregfile_64x64' ignored. Matches GDS_ALLOW_EMPTY.
    [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

Layout
======

.. image:: top_route_3.png

The final database (``scripts/layout_picture.tcl``), with the pipeline
registers in red: the eight tiles in their row, the spine between them with
the five SRAMs, the link and register-port logic in the north band and the
capture and collectors in the south band.

Sign-off run
============

``signoff run signoff/jizera_iqc.toml`` (signoff 1.6d, whole, patience 3)
on the final database and GDS of this run: eco, final and GDS stages at
commit 9e63f1b, whose routing ECO removed the jog above. It ran from
22:35; at 00:20 its routing check (the router's checker, region by
region) was still running, so the run has no verdict in this record. The
checks that had ended::

    PASS  lock, design, equiv, bench, coverage, crossings, rtl, gatesim, mutants,
          placement, power, corners, grid, constrained, exceptions, sdc, macros
    N/A   rebuilt, frozen, antenna
    OPEN  size         cells: 85967 cells (at most 54000), buffers and ties aside
    OPEN  slack        setup/func/SS -104.5 ps (75 endpoints); hold/func/FF -26.6 ps (355 endpoints);
                       hold SS -17.9 ps, TT -12.8 ps; pulse_width/func/SS -19.0 ps at a delay line's write register
    OPEN  clocks       port_skew/func/SS 57.1 ps at out_yq[35] (58 of 792 port registers);
                       slew/func/TT 401.42 ps at a delay line's write register (219 of 8176 pins)
    FAIL  structure    constant_output link_out_index[3]; unread_input: 47 (in_xi[0], in_xi[2], ...)
    FAIL  lvs          gds/wires 17; shorts 5; opens 1 (repeater_yq[30])
    FAIL  drc          gds/wires 17; six rules beyond the stock classes (below)
    FAIL  electrical   slew/func/SS 337 pins over 0.32 ns (collected_yi[6] D 1.099 ns);
                       capacitance 15 pins over 92.16 fF (place16942/Y 107.9 fF)
    FAIL  parasitics   repeater_yq[30] partial
    FAIL  ir           drop/VDD 5.29% at delay line 3's SRAM; drop/VSS 15.1% at wire23893 (243.432, 30.24)

The power check passes: the top's own instances sum to 100.6 mW in its
``power/instances.tsv``, each SRAM 5.5 mW, and each tile counts the 32.56 mW
of its own run (the run's note). Its power figure in ``report.json`` was not
read, as the run had not ended.

``link_out_index[3]`` is 0 by the interface and is now listed under
``[[allow]]``. The 47 unread inputs, the electrical misses (the tiles'
outputs into the collectors), the IR drop on the VSS rail at the tile row's
south edge and the clock slew at the delay lines have not been diagnosed.

Three findings of this run are the project's own faults, and were mended
in the flow after it, but not yet run:

- **Open on repeater_yq[30]** (lvs, opens): ``u_tile_2/in_yq[14] on M5 at
  262.176 30.360 um does not reach _130873_/Y``. The jog that the routing
  ECO removed was the net's landing on the tile pin, which the router's
  wire does not name. The ECO now also refuses a path that touches the box
  of any pin of its net, and on this routed database leaves the short
  (``a path to remove touches pin u_tile_2/in_yq[14]; left``). The same
  open is why the flat timing found two pins without parasitics
  (``_130873_/Y`` and ``u_tile_2/hold7088/A``).
- **17 wires missing from the GDS** (lvs and drc, gds/wires): they are the
  17 router paths that KLayout joined because their end segment, written
  with no extension, is shorter than half the wire's width, for example::

      - net29369 ( u_tap_broadcast.applied_taps\[49\]$_SDFF_PN0_ SI ) ( hold29377 Y ) + USE SIGNAL
        + ROUTED M1 ( 441045 176697 ) VIA12 ( 440040 * ) ( 440037 * 0 ) ;

  The GDS stage had been set to allow that note; it now stops on it again.
  How to write such a path so that the GDS keeps it is not yet found.
- **Five shorts** (lvs): ``VSS to net19745 to net19750 to net19753, net17881
  to net17882 to net17897, net17884 to net17899, net17627 to net17646,
  net17624 to net17625 to net17644``. The router's own last report had only
  the one M7 short. Their places were not read in this session, so it is
  not known whether they are the joined paths.

DRC beyond the stock classes (414 of 2,070 windows)::

    fail rule/V1.M2.EN.2: 79872 of 'enclosure of V1 by M2 on one side : 5nm' at (458.40, 165.59) ...
    fail rule/M3.S.6: 6139 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (452.04, 159.74) ...
    fail rule/M2.S.6: 797 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (452.04, 161.56) ...
    fail rule/V1.S.3: 23 of ...
    fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (460.00, 181.36) ...
    fail rule/M2.S.2: 1 of 'Min. spacing between two M2' ... at (455.14, 166.76)
    note: 208817 markers lie in 19 rules that stock blocks break too, and are not judged

The tile's own run (tile_route_2) has none of these rules beyond the stock
classes. The markers named first lie in the spine's north half (x 449 to
461 um); their cause was not diagnosed in this session.

Router patches lost in extraction
=================================

The V1.M2.EN.2, M2.S.6 and M3.S.6 markers and the 17 joined paths have one
cause. The ECO stage extracted the routed database in the same session in
which it then wrote ``eco.odb``, and OpenRCX orders every wire again as it
extracts, which drops the router's patches (the RECT pieces that fill a
metal's minimum area) from the wire. A probe counted 4,839 patches in the
first 3,000 nets of ``routed.odb`` and none in the same nets after
``extract_parasitics``; DEF written from ``routed.odb`` has 176,163 RECT
pieces, from ``eco.odb`` 3. Without its patch, the M2 of a V1 and V2 stack
is only the cut's 28 x 18 nm pad::

    19 VIA_VIA12 box (-36,-44;36,44) (458.388,165.58;458.406,165.602)
    21 VIA_VIA12 box (-36,-36;36,36) (458.388,165.582;458.406,165.6)
    20 VIA_VIA12 box (-56,-36;56,36) (458.383,165.582;458.411,165.6)
    20 VIA_VIA23 box (-56,-36;56,36) (458.383,165.582;458.411,165.6)

(KLayout's shapes at the first V1.M2.EN.2 marker in ``final.gds``, layer,
cell, box in database units and in um.) The tile's ECO stage had written its
database without extracting, so the tile kept its patches.

The ECO stage now writes the database first and extracts it with
``flow/extract.tcl`` in an OpenROAD session of its own (commit 0db4731).
Eco, final, GDS and SPEF were run again on the same routed database: the
final DEF has 177,145 RECT pieces and the GDS stage gave no note of a
joined path.

LVS shorts at the tiles' pins
=============================

The five shorts come from the tile's abstract. The sign-off LVS takes a
block's pin as all of the block's metal that is joined to what lies under
its LEF shapes, and ``scripts/abstract_pins.py`` had made pieces of other
nets' wires part of some pins. It measured a via landing after the
obstruction zones of the neighbouring pins had cut it, so a 1.07 um M4 wire
of ``coef_taps[246]``, cut by the zone of ``coef_taps[251]``, became a
0.077 um "landing" of ``coef_taps[250]``, and supply pins, whose zone is the
whole tile, took short pieces of signal wires under their stripes. Every pin
shape of the abstract was compared with the tile's DEF net by net (a probe
script, not kept in the repository): 45 pin shapes lay on another net's
metal. In the abstract that the top was routed against::

    coef_taps[250]  M4 RECT 66.984 172.032 67.061 172.056   end of coef_taps[246]'s wire
    coef_taps[188]  M4 RECT 51.144 172.032 51.293 172.056   end of coef_taps[183]'s wire
    VSS             M5 RECT 16.656 0.993 16.680 1.043       in_xi[36]'s wire (and 24 more)

Two of the shorts (VSS with the input nets, and ``coef_taps[246]`` with
``[250]``) exist only in how LVS reads the pins, since no top metal touches
the other net. The third is real metal: the router landed each tile's
``coef_taps[188]`` net on ``coef_taps[183]``'s wire (``NEW M4 ( 62076 202284
0 ) ( 62181 * )`` in tile 0), so in all eight tiles ``coef_taps[188]`` is
undriven and ``coef_taps[183]`` has two drivers. The report names at most
four nets a short, so the VSS short, which joins 72 top nets, looked small.

The script now measures the whole shape, lets only the pin whose own zone
holds it take a landing, and gives supply pins none, with a landing limit
of 0.25 um (commit 70d7a95). On the same inputs 1,178 shapes join 560 pins,
and every pin shape lies on its own net. The top has to be routed again on
the new abstract.

Second whole sign-off run
=========================

``signoff run signoff/jizera_iqc.toml -j 6`` again, on eco, final, GDS and
SPEF redone at commit 0db4731 from the same routed database, with the
unread inputs listed under ``[[allow]]``. A first start, beside three probe
sessions, was stopped by the kernel's out-of-memory killer (the sign-off
process held 19.7 GB); the run that finished began at 02:00 and took two
hours::

    SIGNOFF FAIL jizera_iqc (not signed off): 20 passed; failed: parasitics, record;
        open: size, routing, ir, drc, lvs, slack, clocks, electrical;
        not applicable: frozen, antenna, rebuilt, faults

    OPEN  routing   rules/Short/M7: 1, VSS and repeater_yq[30] at 262.172 30.496 um
    OPEN  drc       rule/M7.AUX.3: 2 of 'M7 may not bend' at (262.17, 30.42), (262.17, 30.57)
    OPEN  lvs       shorts: 5 (above); gds/wires and opens pass
    FAIL  parasitics  pending/*: nothing fails under the pending row jizera_iqc:parasitics
    ERROR record    runs/signoff.csv has no row for jizera_iqc

Structure, which failed in the first run, passes with 47 inputs listed (30
bits of each rail word's oldest sample, which only TAPS = 3 reads, 16 upper
bits of the register write data and ``link_in_index[3]``). The DRC is down
from 86,834 markers to the two at the M7 short, and the 17 wires are in the
GDS. Slack, clocks, electrical and ir give the figures of the first run
(table in the README). The parasitics row is taken off the pending list,
and the run's figures are written to ``runs/signoff.csv`` by a run with
``--record`` of the checks that give them.

The project's own checks
========================

Run on this run's final netlist, SPEF and database (the tile's from
tile_route_2), after the second eco, final and GDS::

    flat_timing func ss: FAIL (2 of 7 items)   setup -104.5 ps (TNS -2,988.6 ps), hold -17.9 ps
    flat_timing func ff: FAIL (1 of 7 items)   setup +132.3 ps, hold -27.5 ps (TNS -4,828.5 ps)
    flat_timing func tt: FAIL (4 of 12 items)  setup +45.1 ps, hold -11.4 ps; clock slew at TT
    flat_timing shift ss: FAIL (1 of 7 items)  setup +653.7 ps, hold -17.9 ps
    flat_timing shift ff: FAIL (1 of 7 items)  setup +724.7 ps, hold -27.5 ps (TNS -4,828.5 ps)
    flat_timing shift tt: FAIL (4 of 12 items) setup +700.0 ps, hold -11.4 ps; clock slew at TT
    scan_shift jizera_iqc: PASS               40 chains (32 tile chains of 826, seven of 1,156 to 1,157, one of 78)
    ir_sum: FAIL (2 of 2 items)               VDD 0.400% + 3.110% = 3.510%, VSS 0.412% + 2.678% = 3.090%, at most 3.0%

The parasitics item of the first pass, on the net that the routing ECO had
cut, now passes. The scan shift first ran on netlists with every filler and
tap cell (about 2 million at the top), and had not ended after 50 minutes;
cells without connections are now left out, and the top's run took 50
minutes. The IR sum adds each level's drop at the tile's place (the top's
worst is 5.286% and 15.147% elsewhere).

Flat clock figures (func, SS)::

    core_clk latency, top     8098 registers, 657.4 to 792.0 ps, mean 698.0 ps, skew 134.6 ps
    core_clk latency, tiles   26432 registers, 677.9 to 816.6 ps, mean 733.6 ps, skew 138.6 ps
    core_clk latency, all     34530 registers, 657.4 to 816.6 ps, mean 725.2 ps, skew 159.2 ps

At TT the clock slew misses its 60 ps limit at the top's registers
(401.4 ps at ``u_adaptation.u_delay_lines.g_line[0].u_delay_line.write_data[15]$_DFF_P_/CLK``),
its clock gates (94.9 ps at ``u_output_capture.u_output_gate.u_icg/CLK``)
and its SRAM clock pins (302.7 ps at delay line 1's ``wclk``); the tiles'
pins meet it (43.1 ps). The top's largest buffer-input slew is 174.7 ps at
``wire24956/A``, a buffer that the design repair put on a long wire. The
tree's cause was not read in this session.

The floorplan check on the final database (``make LEVEL=jizera_iqc
routed-check``) first counted the filler cells as logic in the channels and
stopped at a Tcl call that does not exist (``$wire getShapes``), which had
never run before a routed top. Both are mended (see the project's own
checks record). It then gives one failure: a delay line's write register
(``u_adaptation.u_delay_lines.g_line\[1\].u_delay_line.write_data\[20\]``)
lies in the channel beside the spine at 367.79 um. Channels are 4.00 to
4.16 um, the spine's utilization is 49.3% of its rows, every edge register
is in its column, all 8,176 flip-flops are scan flip-flops and stitched
(seven core_clk chains of 1,156 to 1,157 and one cfg_clk chain of 78).

Not checked
===========

- The ECO repair of timing on the routed database (ECO_REPAIR) was not run
  on this routed database.
- Port pins are still placed by the floorplan with their centres off their
  tracks (DRT-0422 for every port); only the east-edge pins outside the
  gcell grid are mended, in the route stage.
- The tile's own sign-off has not been run on the corrected abstract.
