=========================================================
tile_route_4: the tile rebuilt on the corrected abstract
=========================================================

The tile rebuilt from synthesis at commit 7d6eb81 (``make LEVEL=iqc_tile
THREADS=8 final``), with the flow that the top now shares: electrical
repair after legalization and setup repair last at global route, the ECO
stage that writes its database before it extracts, and views written one
corner a session without the SDC's output load. Its abstract comes from the
mended ``scripts/abstract_pins.py``, in which every pin shape lies on its own
net. RTL and constraints are those of tile_route_2.

The first start stopped at global route, since ``flow/global_route.tcl``
reads ``SLEW_MARGIN`` and ``CAP_MARGIN`` and only the top's settings gave
them::

    Error: global_route.tcl, 66 can't read "::env(SLEW_MARGIN)": no such variable

The tile now sets both to 0%, as its repair ran before.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - tile_route_2
     - tile_route_4
   * - hold buffers at global route
     - not read
     - 882 (546 endpoints, -6.8 ps to +15.4 ps)
   * - detailed route
     - 0 violations
     - 0 violations after 5 optimization passes, 268,100 um, 19.1 GB peak
   * - setup at SS, extracted
     - +89.6 ps
     - +94.2 ps
   * - hold at FF, extracted
     - +8.0 ps
     - +9.7 ps
   * - clock slew at the registers, TT
     - 43.1 ps
     - 42.5 ps
   * - clock latency at FF, mean (skew)
     - not read
     - 171.3 ps (68.1 ps)
   * - IR drop, VDD and VSS
     - 0.41%
     - 0.40% and 0.41%, against 0.6%
   * - cells and taps, utilization
     - not read
     - 71,611, 57.8% of the core

Sign-off
========

``signoff run signoff/iqc_tile.toml`` (signoff 1.6d, whole run, 07:51 to
08:03)::

    SIGNOFF PASS iqc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Among the items: setup +94.2 ps at SS (``out_valid``), hold +20.9 ps at TT
and +36.9 ps at SS, clock slew 42.5 ps at TT, port skew 37.4 ps at SS
against 50 ps, IR drop 0.40% (VDD) and 0.41% (VSS) against 0.6%, no DRC
marker beyond the 9,941 in the 11 rules that stock blocks break too, on 36
of the die's 162 windows, and LVS clean. The mutants check passes with five
survivors that it lists (a Farrow compressor bit, the tile's reset register
held at 1, the weight load held at 1, and the reset term of the coefficient
and weight enables).

The tile's flat hold inside the top is not measured on this layout yet: the
routed top of top_route_5 carries tile_route_2's layout (its record).

Rebuilt at commit b84ebe8
-------------------------

On a new machine with an empty build folder, ``make LEVEL=iqc_tile
THREADS=8 final`` at commit b84ebe8 (the flow that top_route_11 uses,
with the global route scripts changed since 7d6eb81) rebuilt the tile from
synthesis to GDS and views in about 1 h 27 min (18:31 to 19:58). The
routed report gives the figures above: setup +94.2 ps at SS, hold +36.9 ps
at SS, +20.9 ps at TT and +9.7 ps at FF. A whole ``signoff run
signoff/iqc_tile.toml -j 5`` on that build (signoff 1.6d, 19:58 to
20:35)::

    SIGNOFF PASS iqc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures line: 63,309 cells from synthesis, cell area 8,343.3 um2,
wire length 268,100 um, power 32.587 mW, setup slack 94.2 ps and hold
slack 9.7 ps on 13,496 timed endpoints. The run was made without
``--record``, so ``runs/signoff.csv`` keeps the earlier tile figures
(cell area 8,343.74 um2).

Layout
======

.. image:: tile_route_4.png

The final database (``scripts/layout_picture.tcl``): Farrow registers at the south
edge, the FIR products in their columns and the coefficient registers at
the north edge. The 60 flops of the rounded sums (``g_sum[i].u_round.sum``)
are not in a column: the register script looks for ``g_sum[i].u_sum.pipe_*``
and matches none of them, so they are placed with the rest of the logic,
and the register-site figure (2,408 of 2,408) leaves them out.
