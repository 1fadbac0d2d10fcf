==================================================
tile_route_3: pin-edge keep-out, routing fails
==================================================

A rebuild of the tile with M4 and M6 kept clear for 0.6 um along its north
and south edges during global and detailed routing, so that the tile's own
wires would join each M5 pin from inside and leave the pin's outer end free
for the top (``top_cts_1`` found tile pins without an access point). Every
stage up to detailed routing gave the databases of ``tile_route_2``.

What the tools said
===================

::

    Completing 100% with 9565 violations.        (first pass)
    Completing 100% with 3899 violations.        (first optimization)
    Completing 100% with 3078 violations.        (15th optimization)
    Completing 100% with 3265 violations.        (17th optimization)

The last report listed 1,800 ``Rect Only`` markers on M5, 570 shorts and 450
cut shorts between the keep-out and vias to M6, 147 metal spacing and 107
cut spacing markers, all at the pins of the two edges::

    violation type: Short
        srcs: obstruction:  obstruction:  net:in_xi[9]
        bbox = (5.0170, 0.0640) - (5.0860, 0.0960) on Layer M6

Diagnosis
=========

The router's pin access still lands a via on each pin, which the keep-out
forbids, and the M5 jogs it then makes break the rectangle-only rule. The
run was stopped after 33 minutes of detailed routing. The tile's database,
views and sign-off stay those of ``tile_route_2``.

Fix
===

The keep-out is taken out. The tile's abstract is rewritten instead
(``scripts/abstract_pins.py``): near each pin the bloated obstructions give
way to exact shapes, and the pin's own M5 extension and the via landing over
it on M6 or M4 become part of the pin, so that the top can join the pin
where the tile's wire already does.
