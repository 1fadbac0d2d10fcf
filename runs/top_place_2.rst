==================================================
top_place_2: edge registers held by fences, failed
==================================================

Two attempts to keep the input, output and link registers where the
floorplan puts them, after ``top_place_1`` showed that plain regions are
ignored. Neither reached a placed database.

Fences as region groups
=======================

The registers were added to a group of each region, and the channels were
given hard blockages. Global placement stopped at once::

    [INFO GPL-0033] ---- Initialize Nesterov Region: west_column
    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density -0.0200.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The placer computes a negative free area for each of the three regions, so
it cannot place a group inside them. The legalizer alone does honour the
groups (a trial on the ``top_place_1`` database moved every register into
its column), but it also keeps every other cell out of a fence.

Edge registers placed by script
===============================

The input and output registers of each rail, and the 64-bit link data
registers, were then placed by the register script in bit-ordered columns,
like the tap accumulators, and left out of the register-site figure. They
are fixed during global placement and released before repair. Global
placement finished, at a worse slack than before repair in
``top_place_1``::

    worst slack max -1325.3
    tns max -39473.6

Legalization after ``repair_design`` then failed on 8 repair buffers::

    [INFO DPL-0034] Detailed placement failed on the following 8 instances:
    [INFO DPL-0035]  wire26153
    [INFO DPL-0035]  place19092
    [ERROR DPL-0036] Detailed placement failed.

Repair puts buffers along the net, some of them over a tile. With the
channels hard, the nearest row lay beyond the legalizer's reach of 500 sites
across and 100 rows up (27 um each way) from the middle of a tile, which is
86 um wide.

Fix
===

The edge registers stay scripted, and the channels are soft blockages again,
so that repair buffers land in the channel rows (``top_place_3``). Whether
logic still leaks into a channel is checked on that run.
