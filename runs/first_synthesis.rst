================
First synthesis
================

``TAPS`` was chosen from the first synthesis of the tile at both allowed
values. The counts below come from a Yosys run with ``synth -flatten``,
``dfflibmap`` and ``abc`` on the LVT and SLVT SS Liberty files, before scan
replacement. ``TAPS`` = 2 brings the tile nearest the planned 28,000 cells, so
it was kept.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - tile cells
     - flip-flops
     - clock gates
     - cell area (um2)
   * - 2
     - 46,203
     - 3,296
     - 103
     - 5,196
   * - 3
     - 68,012
     - 4,760
     - 151
     - 7,638

At ``TAPS`` = 2 the eight Farrow interpolators take about 2,880 cells each
and the 32 FIR products about 605 each, so the multiplier arrays are about
nine tenths of the tile.

The project's synthesis script (``flow/synth.tcl``, ABC mapped for delay)
gives larger netlists, and these are the figures that the floorplans use:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flip-flops
     - cell area (um2)
   * - ``iqc_tile``
     - 63,309
     - 3,304
     - 7,521
   * - ``jizera_iqc`` (tiles as black boxes)
     - 86,224
     - 7,226
     - see the top's runs

The top repeats the tile's arithmetic in its regressor (eight Farrow
interpolators of about 2,900 cells each) and in the tap unit's 32 gradient
products, which with the accumulators come to about 33,000 cells. The top is
therefore well above the plan's 30,000 cells and above the 54,000 cells that
the sign-off size check allows for a planned size of 36,000. The miss is
listed in ``signoff/pending``. No function was cut and no logic was added to
reach a size.
