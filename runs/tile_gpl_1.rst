==========================================
tile_gpl_1: scan_en timed at 1 GHz
==========================================

First run of ``iqc_tile`` through global placement on the committed RTL, at
1.0 GHz with the SS libraries, before timing repair.

Synthesis gave 63,309 cells, of which 3,304 are flip-flops, and 7,521 um2 of
cell area (LVT and SLVT at SS, Liberty areas). The floorplan counted
7,762 um2 for the scan netlist (LEF areas, every DFFHQNx1 taken as the
SDFHx1 that replaces it) and, with 12% growth at 58%, made a core of
86.67 x 174.42 um in a die of 87.75 x 175.50 um.

What the tools said
===================

After global placement, estimated parasitics, SS::

    worst slack max -143.6
    tns max -21885.1

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: g_out[3].g_in[3].g_lag[0].u_product.pipe_fir_product[20]$_DFF_P_
        27    32    32 v scan_en (in)
        25    46    77 v load_slew498/Y (BUFx16f_ASAP7_75t_L)
      ...  20 more BUFx16f and BUFx24 stages ...
        35    50  1049 v load_slew457/Y (BUFx24_ASAP7_75t_L)
              10  1059 v ...pipe_fir_product[20]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                 -144   slack (VIOLATED)

All 400 worst endpoints were SE pins of scan flip-flops. The floorplan check
also failed on this database, on 3,301 items::

    FAIL out_yi\[7\]$_SDFF_PN0_ has SE on net449
    FAIL chains hold 0 of 3304 scan flops

Diagnosis
=========

The flow mode of the SDC leaves ``scan_en`` free (no case analysis), so that
repair also sees the shift paths and the clock gates' test pins. It gave
``scan_en`` a whole functional cycle. Timing-driven global placement then
buffered the 3,300-pin net for slew as a chain of about 20 buffers, about
1 ns deep, and every SE pin failed setup at 1 GHz. The timing is an artefact:
``scan_en`` changes only between shift and capture, on the 100 MHz shift
clock, and each sign-off mode holds it constant.

The check failed because it compared SE and SI nets directly, while the
placer had buffered both.

Fix
===

In the flow mode only, the SDC times paths from ``scan_en`` over ten
functional cycles (a multicycle path of 10 for setup and 9 for hold), with
the reason written beside it. The check now traces SE, SI and scan outputs
back through buffers. Timing-driven placement also leaves its buffers without
supplies, so ``global_connect`` follows it; the supply check caught 2,616
open supply pins on the first attempt.

.. list-table::
   :header-rows: 1

   * - figure (SS, after global placement)
     - before
     - after (tile_place_1)
   * - worst setup slack
     - -143.6 ps
     - +149.6 ps
   * - total negative slack
     - -21,885 ps
     - 0
   * - worst endpoint
     - SE pins behind the ``scan_en`` chain
     - none failing

Not checked
===========

No clock tree and no routing. Slack rests on placement parasitics and ideal
clocks.
