=====================================
Tests for three surviving top mutants
=====================================

The top ``jizera_iqc`` is checked by a testbench that runs it beside the
cycle-exact reference model and compares every port in every cycle, with
the register port compared at each ``cfg_clk`` negedge. The mutants check of
the last whole sign-off run left three survivors of the fixed draw. Two of
them change what a host can see and now have a check each, and the third
was judged equivalent.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutation
     - answer
     - real RTL
     - mutated RTL
   * - 100 (control)
     - ``u_register_file.control_skew`` stuck at 1 as the condition of
       ``delays_next = stepped;`` (``rtl/skew_unit.sv:334``)
     - log check added to ``+test=skew +seed=3``
     - BENCH PASS
     - BENCH FAIL, 8 errors
   * - 105 (control)
     - the IDLE case match inverted in the logic of
       ``u_register_port_core.acknowledge`` (``rtl/register_port_core.sv:57``)
     - new run ``+test=drift +seed=11``
     - BENCH PASS
     - BENCH FAIL, 326 errors
   * - 21 (all)
     - ``u_log.u_log_memory.read`` stuck at 1 at ``ren_in``
       (``rtl/sram_2p_128x64.sv:11``)
     - none, equivalent at the ports
     - BENCH PASS
     - BENCH PASS on the log, skew, registers and drift runs

Each mutation was made by hand in a scratch copy of the RTL file under the
build folder, and the bench was built with Verilator from the committed
sources with only that file swapped. The scratch copies were not committed.

Survivor 100
============

The skew unit's delay register is clocked only for a load, a reset or a step
with ``CONTROL.SKEW`` set, so the mutant never moves the delays in use.
The logged copy of the delays is clocked at every step, however, and takes
``delays_next``. With ``CONTROL.SKEW`` clear the log must carry the delays
in use (Jizera-IQC specification, Skew unit and Log), and the mutant logs the
step's result instead. The skew test already ran a section with
``CONTROL.SKEW`` clear and delays 30, 220, 5 and 250, but it read only
``CURRENT_DELAY`` and ``LOG_POINTER``. It now reads the delay word of the
last complete log slot. The value is compared with the model by the
``reg_rdata`` check, and the model's value with the set's delays. In the
mutant, rail 0 steps into the clamp at 0 and rail 1 into the clamp at 255:

.. code-block:: text

   0.000 ns, core cycle 0: test skew, seed 3, core_clk 1.000 ns, cfg_clk 4.000 ns at phase 0.880 ns
   ERROR at 4478.880 ns, core cycle 4479: reg_rdata: dut 00000000fa05ff00, model 00000000fa05dc1e
   ERROR at 4482.880 ns, core cycle 4483: reg_rdata: dut 00000000fa05ff00, model 00000000fa05dc1e
   8 errors in skew
   BENCH FAIL

Survivor 105
============

The mutant inverts the IDLE match only in the multiplexer of the core
acknowledge, and the state register is untouched. In ACK the acknowledge then
holds when the synchronized request falls, and it clears at the next edge in
IDLE. The core acknowledge therefore falls one ``core_clk`` cycle late
(Jizera-IQC interface, Register port, core-domain controller).

Only the DRAIN state of the cfg controller can see this. With the internal
request falling at cfg edge ``C``, and the next core edge ``d`` core cycles
later (0 < ``d`` < 1), the core acknowledge falls at ``C + d + 2`` core
cycles, and at ``C + d + 3`` in the mutant. A difference reaches DRAIN only
when the cfg edge at ``C + T`` lies between the two, where ``T`` is the cfg
period in core cycles. At ``T`` = 4, which every earlier run used with a
fixed phase, no such edge exists, so no run at the nominal 4:1 ratio can
catch the mutant. Note that the mutant stays a real fault. A cfg clock even
slightly faster than four core cycles meets the window at some phase.

The new drift test sends 200 back-to-back register accesses (each request
raised in the first cfg cycle after ``reg_ack`` falls) with ``cfg_clk`` at
3.96 core periods, so that the cfg edges walk over every phase of
``core_clk`` and the window (``d`` of at least 0.96) is met. Edges of the two
clocks stay at least 10 ps apart. The run takes about 1 s. The real RTL
passes at seeds 1, 2, 3 and 11, and the mutant fails at each of them, first
at 216 ns to 660 ns. At seed 11:

.. code-block:: text

   0.000 ns, core cycle 0: test drift, seed 11, core_clk 1.000 ns, cfg_clk 3.960 ns at phase 0.880 ns
   ERROR at 660.220 ns, core cycle 660: reg_ack: dut 0000000000000000, model 0000000000000001
   ERROR at 664.180 ns, core cycle 664: reg_ack: dut 0000000000000001, model 0000000000000000
   326 errors in drift
   BENCH FAIL

The same scratch copy passes ``+test=registers +seed=6`` (back-to-back
traffic at 4:1), which agrees with the analysis above.

Survivor 21
===========

Holding the log SRAM's read enable at 1 changes nothing at the ports. The
macro output has exactly two loads, and both sample it only at the edge that
ends LOG_WAIT:

- ``read_data`` of the core register port loads ``log_lower_half`` only when
  ``log_latch`` is set, which is the LOG_WAIT state
  (``rtl/register_port_core.sv``, lines 47 and 114 to 116).
- ``upper_half`` of the log is clocked through a gate enabled by
  ``latch_upper``, which is the same ``log_latch`` (``rtl/log_unit.sv``,
  lines 91 to 100, and ``rtl/jizera_iqc.sv``, line 629).

Both take the output as it was before that edge, which is the word loaded at
the edge that left EXEC. LOG_WAIT is entered only from EXEC when
``log_conflict`` is low (``rtl/register_port_core.sv``, lines 62 to 67), and
at that edge ``read_enable = read_request & ~read_conflict`` is 1
(``rtl/log_unit.sv``, lines 75 and 76), so the real RTL reads the same
address at the same edge as the mutant. The address ``access_address[7:1]``
changes only at a take in IDLE (``rtl/register_port_core.sv``, lines 40 and
86 to 97). The extra reads of the mutant only reload the macro output in
cycles where nothing samples it. A conflicting read is refused in the real RTL
and made in the mutant, where it returns the old word, but the state then
stays in EXEC and the next edge reads the new word in both. The scratch copy
passed the log, skew, registers and drift runs. No test was added.

Sign-off
========

The drift run is listed in ``design.json`` as ``+test=drift +seed=11``, which
makes 11 runs. The lock check passed with the new list. The design, bench and
mutants checks were then run on these commits, with the configuration's own
draw.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - PASS, all 11 runs, 24 s of simulation together
   * - mutants, all modules
     - 29 of 30 caught, survivor 21 only (two proved equivalent and two set
       aside as before)
   * - mutants, control logic
     - 20 of 20 caught, 100 by ``test=skew,seed=3`` and 105 by
       ``test=drift,seed=11``

No other mutant changed its verdict. The netlist runs of the gatesim check
and the coverage check were not repeated.
