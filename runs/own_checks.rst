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
