=========================
Jizera-IQC design review
=========================

The plan was reviewed by reading it against the requirements, working
concrete cases through it and recomputing its budgets. Every finding was
fixed in the plan, and each has a test or run that covers it. R1 to R14 come
from the first review of the plan, and S1 to S5 from a second review of the
revised plan. Names of the form ``test=NAME`` are runs of the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 34 21

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The five history samples of a rail word are the newest samples of the
       neighbouring slice, not samples of this slice's previous word. A delay
       line that kept only the 8 new samples gave the regressor samples 56
       positions too old at positions 0 to ``TAPS+1``, so the gradient was
       wrong.
     - serious
     - Each word writes the window of its adapted position ``p`` into the
       delay lines, with the delay code and the valid bit. ``p`` counts valid
       input words modulo 8.
     - ``test=workload``, bit-exact at every ``p`` with the accumulators
       compared
   * - R2
     - Reading the delay line once the error was known (loop cycle 4) put the
       regressor output at cycle 9 and the new taps in the tiles at cycle 14,
       beyond the 12-cycle bound.
     - serious
     - The delay line is read at loop cycle 0, 8 cycles after its write, and
       the regressor runs beside the error path. New taps reach the tiles at
       loop cycle 10.
     - ``scripts/loop_latency.sh``
   * - R3
     - ``mu`` changed at the coefficient load while ``mu^2`` and ``mu^3``
       followed 2 to 4 cycles later. After each delay change the tiles mixed
       old and new powers (up to about 7 LSB off), and no single delay
       applied to a word.
     - serious
     - The three Farrow weights come from one table indexed by the delay code
       and are registered together, so they change at one edge. The delay
       code that the tiles apply to a word is stored with it in the delay
       line.
     - ``test=skew``, in master and slave
   * - R4
     - A host read of the log can meet the write of the same address, the two
       32-bit halves of a word are read tens of cycles apart, and a full dump
       (6 to 13 us) outlasts the 4.1 us in which the log is rewritten. Entries
       are torn.
     - serious
     - ``LOG_FREEZE`` stops logging after the snapshot in progress, and
       ``LOG_POINTER`` is readable. A read of the word being written is made a
       cycle later and returns the new word. Reading a lower half latches the
       upper half.
     - ``test=log``
   * - R5
     - At ``TAPS`` = 1 every tap centroid is 0 and the skew unit has no error
       signal, yet the sizing rule could choose it. The rule also expected one
       ``TAPS`` to meet both cell estimates, although the top grows with
       ``TAPS`` as the tile does.
     - serious
     - ``TAPS`` is 2 or 3 only, and is set at 2. The top's planned size is
       corrected from synthesis, and no function is cut.
     - ``test=workload``, cell counts in ``runs/``
   * - R6
     - A bank behind a clock gate that stays closed in reset keeps its start
       value. The master bit stayed unknown (or 1 from an all-ones start),
       ``link_out_valid`` was unknown, and the slave word counter, the update
       counter, the log pointer and the ``mu`` powers were left the same way.
     - serious
     - Each gate whose bank holds reset state is also enabled while its domain
       is in reset. The weight register follows the delay code at every
       edge.
     - four-state Icarus run, ``test=resets``
   * - R7
     - A reset of one domain alone broke the register handshake. A cfg reset
       left the core's copy of the request set (a write to address 0 that no
       one made), a stale acknowledge completed the next request at once, and
       a core reset during a read tore its data. The 3-cycle reset implied by
       the two-flop synchronizers cleared none of this.
     - serious
     - Four-phase handshake. Either reset clears both halves, ``reg_ack``
       stays low while either domain is in reset, the core read-data register
       has no reset, and each reset lasts at least 32 ns.
     - ``test=resets``, ``test=transfer_resets``, ``test=registers``
   * - R8
     - Link snapshots could be spliced. A master switched to slave in
       mid-snapshot forwards the new master's words, and with the right phase
       the slaves see indices 0 to 7 in order and apply half of each. A slave
       set to master sent stale accumulators to its tiles at once.
     - serious
     - A snapshot applies only after indices 0 to 7 in 8 consecutive valid
       cycles. Index 0 restarts it, and a gap or a wrong index drops it.
       ``link_out`` changes source only when the word counter wraps, and a
       master latches its snapshot then. Entering master mode loads the
       accumulators from the applied set.
     - ``test=link``, ``test=modes``
   * - R9
     - The top's logic is about 30,000 cells, not 18,000, and did not fit a
       56 um spine together with the five SRAMs, which also need two columns.
     - serious
     - The spine is 84 um wide and the die 628.5 x 157.1 um, derived in
       *Jizera-IQC floorplan, clocking and power*. The top's planned size is
       corrected after synthesis.
     - cell counts in ``runs/``, placed-floorplan check
   * - R10
     - An average tile cell of 0.13 um2 cannot be reached with about 4,500
       scan flip-flops of 0.36 um2, so a 56 x 112 um core would run at 67%
       instead of 58%.
     - serious
     - The tile core is 60.5 x 122.0 um, from an average of 0.15 um2, and is
       derived again from the first synthesis.
     - placed-floorplan check (utilization)
   * - R11
     - One top chain of about 7,300 flip-flops would set the shift time at
       73 us, against 11 us for the tile chains.
     - minor
     - The top has 7 core-domain chains and one cfg-domain chain, each of at
       most about 1,200 flip-flops.
     - placed-floorplan check (chains)
   * - R12
     - At ``TAPS`` = 3 the tap bus is 513 wires, more than a 12 um north band
       carries on M4 and M6.
     - minor
     - The north band is sized from ``160*TAPS + 33`` wires.
     - global-route congestion of the top
   * - R13
     - Tile ports (``coef_load``, ``in_valid``) drove clock-gate enables
       directly, against the rule that every port is registered at the pin,
       and the gating check took the port budget.
     - minor
     - No port drives a gate enable. The top raises ``coef_load`` a cycle
       ahead of the data, and the tile registers it before it enables the
       gate.
     - tile port-budget timing report
   * - R14
     - Repeater registers on the far tiles only would put the tiles a cycle
       apart. The Newton step had no defined range, overflow or zero-energy
       case, and the handshake phases were undefined.
     - minor
     - A repeater stage goes to every tile alike and is charged to the loop
       table. The specification defines the step, clamps the delay to 0 to
       255 and skips the step at zero energy. The handshake is four-phase.
     - ``test=workload``, ``test=skew``, ``test=registers``
   * - S1
     - After a core reset every slice is a slave and no snapshot has been
       applied. With an applied set that reset to zero, the first master would
       start from all-zero taps, every update would be zero and the skew unit
       would skip each step for zero energy, so adaptation could not start.
     - serious
     - The applied set resets to the pass-through set. ``APPLY_INITIAL``
       copies the initial taps and delays into the applied set, and in a
       master also into the accumulators and delays. The host writes it
       before it sets ``MASTER``.
     - ``test=modes``, first master after reset from the initial taps
   * - S2
     - When the master role moves, a slice leaving master would fall back to
       an old snapshot, and a slice entering master would keep old delays and
       send a jump to every slice.
     - serious
     - Leaving master loads the applied set from the adapted taps and delays.
       Entering master loads the accumulators and the skew unit's delays from
       the applied set.
     - ``test=modes``
   * - S3
     - The top's IR-drop analysis would count the tiles as macros without
       power and see only the top's cells and the SRAMs.
     - serious
     - Each tile instance draws the power of the tile's own sustained-workload
       run at its supply pins, which is how sign-off counts a hardened block
       by default. Sign-off only notes a tile run without power, so the IR
       sum fails when any of the eight tile instances has no power, or other
       power than the tile run's, in either rail's analysis of the top.
     - static IR drop of the top, ``scripts/ir_sum.py`` (seen to fail on
       bad inputs by ``tests/ir_sum/ir_sum_test.py``)
   * - S4
     - The 320 ps left inside the block for a link output had no room for
       clock insertion delay. With the tree balanced to the farthest tile, the
       link output registers would clock late and break the budget after
       clock tree synthesis, although placement with ideal clocks showed
       slack.
     - serious
     - Ports are timed with propagated clocks, and their budgets count from
       the mean clock arrival at the port registers, as sign-off measures
       them. The link registers sit on the spine's tap at that mean arrival.
       A sibling slice built alike clocks its link registers at the same
       insertion delay, so the delays cancel on a hop between slices as long
       as the chip brings ``core_clk`` to the slices' pins at equal arrival,
       which the integration notes ask for. The early branch first planned
       here is not built (floorplan document, Link registers).
     - top timing with propagated clocks at SS (link port slack, clock
       arrival at the link registers), in the top's sign-off and in flat
       timing
   * - S5
     - When the host keeps ``reg_req`` high after ``reg_ack``, a core reset
       could make the port repeat an acknowledged write, or carry out one
       that was never requested.
     - serious
     - The cfg-domain controller keeps its state through a core reset and
       takes a new request only after ``reg_req`` has been low (WAIT_LOW).
       A normal completion waits only for the core's acknowledge to fall
       (DRAIN), so a host may raise its next request at once. The host holds
       ``reg_req`` low during a cfg reset.
     - ``test=transfer_resets``, core reset with ``reg_req`` held after
       ``reg_ack``

Stages added after placement of the top
=======================================

Placement of the top showed four single-cycle paths that cross the 875 um
die and fail 1.0 GHz at SS. Each was cut by a register stage in the top's
RTL, and the run records named below show the paths before the change.

The delay lines' write word was selected from the capture register by the
adapted position and taken to the SRAM pins in the same cycle. In
``top_place_7`` it was the worst path, at -243.6 ps to ``wdata_in[26]`` of
delay line 3 (-195.8 ps in ``top_place_3``, where the select went west to the
window multiplexers and the word came back east). The word is now registered
in the spine and written one edge later, and the SRAM's read lag drops from 8
to 7 edges, so the regressor reads every word at the same edge as before.

The synchronous core reset went from the synchronizer's output flip-flop to
every register of the top and the ``rst_n`` pins of all eight tiles in one
cycle. In ``top_place_5`` it was the worst path, at -374.7 ps to the reset
gate of ``out_yi[38]`` in the east column, after 10 buffers across the die.
Each region now takes its own registered copy of ``core_reset_n``: one for
each tile, one for each edge column and three for the spine. The copies are
kept apart in synthesis, and every core register is reset one cycle later
than before, while the cfg domain still synchronizes ``core_reset_n`` itself.

The tiles read their windows straight from the input register in the west
column, and T7 is about 780 um from it. In ``top_place_7`` the path to
``u_tile_7/in_yq[22]`` had -113.0 ps of slack (-37.6 ps to ``in_yi[13]`` in
``top_place_3``). Two sample repeaters now stand between the input register
and the tiles, one for each half of the row, and each holds only the samples
of its four tiles and a copy of the valid bit. The delay lines' write
register takes the delay code at the repeaters' edge, which replaces the
separate delay-code register, and the SRAM's read lag goes back to 8. The
port-to-port latency grows from 11 to 12 cycles. The adaptation loop stays at
10 cycles, and the first word to use a tap update is still the one captured
4 edges before the update, so for the same input words the taps adapt as
before, one cycle later.

The output register stands in the east column, about 860 um from T0, and
took the tiles' outputs in one cycle. In ``top_place_7`` the path to
``out_yi[33]`` had -123.3 ps of slack. Two output collectors now stand
between the tiles and the output register, one for each half of the row,
and the port-to-port latency grows from 12 to 13 cycles. The adaptation's
error path reads the collectors instead of the output register. They hold
each word from the edge at which the output register took it before, and
they stand nearer the spine, so the loop stays at 10 cycles and its timing
relative to the sample pipeline is unchanged.
