==========================================================
top_place_4: hard channel blockages, placement check fails
==========================================================

The changes of ``top_place_3``'s fix: all four delay lines in the west SRAM
column and the log in the east column, hard blockages over the channels,
and a legalizer reach of 200 um across and 100 um up. The run stopped at the
end of detailed placement, so no database was written.

What the tools said
===================

::

    worst slack max -1246.7                       (after global placement)
    tns max -150105.6
    [INFO RSZ-0094] Found 884 endpoints with setup violations.
           0* | ... | -578.846 | ... | u_adaptation.u_regressor.g_rail\[0\].g_lag\[0\].u_farrow.pipe_product_sum\[11\]$_DFF_P_/D
        final | ... | -374.574 | ... | out_yi\[38\]$_SDFF_PN0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 483 hold buffers.
    Total Placement Failures:          0
    [WARNING DPL-0004] Placed in rows check failed (9552).
    [ERROR DPL-0033] detailed placement checks failed.

Diagnosis
=========

The wider reach let the legalizer place every repair buffer. The placement
check then failed on the end caps and taps that stand in the channels' rows
under the hard blockages, which the check no longer counts as rows.

Global placement ended 680 ps worse than in ``top_place_3``, and repair
stopped at -375 ps with the output registers in the east column worst. The
delay lines moved at the same time, so this run alone does not separate the
two causes.

Fix
===

The channels return to soft blockages, with the delay lines kept in the west
column (``top_place_5``), which also settles which change cost the slack.
