=====================
Jizera-IQC interface
=====================

This document gives what is seen at the ports and registers of the top
``jizera_iqc`` and of the tile ``iqc_tile``. The arithmetic and the sample
pipeline are in the *Jizera-IQC specification*. Values are given at
``TAPS`` = 2.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - sample and adaptation clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 250 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core-domain reset, active low, at least 32 ns
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - cfg-domain reset, active low, at least 32 ns
   * - ``in_valid``
     - in
     - 1
     - core
     - west
     - input word valid
   * - ``in_xi``, ``in_xq``, ``in_yi``, ``in_yq``
     - in
     - 104
     - core
     - west
     - 13 samples of 8 bits, sample ``s`` in bits ``[8s+7:8s]``
   * - ``out_valid``
     - out
     - 1
     - core
     - east
     - output word valid
   * - ``out_xi``, ``out_xq``, ``out_yi``, ``out_yq``
     - out
     - 64
     - core
     - east
     - 8 samples of 8 bits, position ``k`` in bits ``[8k+7:8k]``
   * - ``link_in_valid``, ``link_in_index``, ``link_in_data``
     - in
     - 1, 4, 64
     - core
     - north
     - coefficient link from the previous slice
   * - ``link_out_valid``, ``link_out_index``, ``link_out_data``
     - out
     - 1, 4, 64
     - core
     - north
     - coefficient link to the next slice
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - cfg
     - south
     - register request and its direction (1 = write)
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - cfg
     - south
     - register address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - cfg
     - south
     - acknowledge and read data
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     -
     - south
     - scan chains: bits ``4t+c`` are chain ``c`` of tile ``t``, bits 32 to 38
       the top's core-domain chains, bit 39 its cfg-domain chain

``link_in_index`` and ``link_out_index`` carry the word index in bits
``[2:0]``. Bit 3 of ``link_in_index`` is ignored, and bit 3 of
``link_out_index`` is always 0, in forwarded words too.

Samples
-------

A word is taken when ``in_valid`` is high at a rising edge of ``core_clk``.
Its output appears with ``out_valid`` high exactly 13 cycles later. Words may
come in any pattern of gaps and bursts; there is no backpressure. While
``out_valid`` is low the ``out_*`` rails hold the last valid word, and they
are 0 after a core reset until the first valid word arrives. Input words are
ignored while the core domain is in reset.

Coefficient link
----------------

Every slice registers ``link_in_*`` at each edge. A master sends its own
snapshot continuously with ``link_out_valid`` high, word index 0 to 7 in
turn. A slave forwards ``link_in_*`` to ``link_out_*`` one cycle later. The
source of ``link_out`` is chosen at the edge where the word counter wraps to
0, so it changes only at a snapshot boundary. The counter runs from the core
reset in every slice, so slices are not aligned with each other, and a
forwarded stream can reach ``link_out`` at any index.

In detail, with ``c`` the word counter before an edge (0 after reset, then
incremented by 1 modulo 8 at every edge):

- When ``c`` = 7, the source flag loads ``master_active``, and a master
  latches the snapshot of its broadcast source.
- If the source for the next word is own (the new flag when ``c`` = 7, else
  the flag), ``link_out`` loads valid 1, index ``c+1`` modulo 8 and that word
  of the latched snapshot.
- Otherwise ``link_out`` loads ``link_in_*`` as sampled at that edge, with
  index bit 3 cleared.
- During a core reset ``link_out_valid``, ``link_out_index`` and
  ``link_out_data`` are 0.

A snapshot is applied when the registered ``link_in`` shows 8 valid words
with indices 0 to 7 in 8 consecutive cycles. The applied set loads at the
edge that takes registered word 7, and only if ``master_active`` was clear
before that edge. A word with index 0 always starts a new snapshot; a cycle
without valid, an index other than the next one, or a core reset drops the
partial one.

Register port
=============

The host holds ``reg_req`` and its fields stable from the rise of ``reg_req``
until ``reg_ack`` rises, then lowers ``reg_req``, and ``reg_ack`` falls after
that. A cfg reset is the one exception (Requests and resets). One request
is in flight at a time. ``reg_rdata`` is loaded when ``reg_ack`` rises (with
0 after a write) and holds until the next acknowledged transfer.

The handshake is built as follows; the reference model follows the same
register-level structure, so its timing is exact.

.. list-table:: cfg-domain controller (every ``cfg_clk`` edge)
   :header-rows: 1

   * - state
     - action
   * - any, cfg reset
     - state IDLE, internal request 0, ``reg_ack`` 0, ``reg_rdata`` 0
   * - IDLE
     - if ``reg_req`` and the core domain is not in reset: capture
       ``reg_write``, ``reg_addr`` and ``reg_wdata``, raise the internal
       request, go to BUSY
   * - BUSY
     - if the synchronized core acknowledge is high and the core domain is
       not in reset: load ``reg_rdata`` from the core's read data, raise
       ``reg_ack``, lower the internal request, go to DONE
   * - DONE
     - if ``reg_req`` is low: lower ``reg_ack``, go to DRAIN; else if the
       core domain is in reset: lower ``reg_ack``, go to WAIT_LOW
   * - WAIT_LOW
     - if ``reg_req`` is low: go to DRAIN
   * - DRAIN
     - if the synchronized acknowledge is low and the core domain is not in
       reset: go to IDLE

.. list-table:: core-domain controller (every ``core_clk`` edge)
   :header-rows: 1

   * - state
     - action
   * - any, core reset or synchronized cfg reset
     - state IDLE, acknowledge 0
   * - IDLE
     - if the synchronized request is high: copy the captured fields into the
       core domain, go to EXEC
   * - EXEC
     - execute the access at this edge (below) and raise the acknowledge, go
       to ACK; a read of the log's lower half goes to LOG_WAIT instead, or
       stays in EXEC for one more cycle when the log writes that word at this
       edge
   * - LOG_WAIT
     - load the read data with the lower half of the SRAM output and the
       upper-half register with its upper half, raise the acknowledge, go to
       ACK
   * - ACK
     - if the synchronized request is low: lower the acknowledge, go to IDLE

"The core domain is in reset" is the core's synchronized reset, synchronized
again by two ``cfg_clk`` flip-flops. The core's read data register has no
reset, so a reset never changes the data of an acknowledge that is in flight.
The request and acknowledge each cross through two flip-flops.

Requests and resets
-------------------

- A request made while the core domain is in reset waits in IDLE and is
  taken after the reset.
- A request taken before a core reset and not yet acknowledged stays in BUSY
  and is executed after the reset. A write can then take effect twice, and
  the second time is the one that holds after the reset.
- An acknowledged request is never executed again. The controller takes a
  new request only after ``reg_req`` has been low. If it sees a core reset
  in DONE while ``reg_req`` is still high, it waits in WAIT_LOW until
  ``reg_req`` falls.
- A host may raise its next request as soon as it sees ``reg_ack`` low. The
  controller holds it in DRAIN until the core domain is out of reset and the
  core's acknowledge has returned low, then takes it.
- A cfg reset clears both halves and aborts a transfer in progress, whose
  request may or may not have been executed. The host lowers ``reg_req`` as
  it asserts ``cfg_rst_n`` and holds it low until ``cfg_rst_n`` rises.

Registers
=========

Addresses are word addresses. Unlisted addresses read 0 and ignore writes,
and writes to read-only registers are ignored. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``CONTROL``
     - rw
     - 0
     - [0] ``MASTER``, [1] ``ADAPT``, [2] ``SKEW``, [3] ``LOG_FREEZE``
   * - 0x0001
     - ``COMMAND``
     - w
     - 0
     - [0] ``APPLY_INITIAL``: write 1 to load the initial set; reads 0
   * - 0x0002
     - ``RADIUS``
     - rw
     - 0
     - [15:0] constant-modulus radius ``R``, unsigned
   * - 0x0003
     - ``SHIFTS``
     - rw
     - 0
     - [3:0] ``ERROR_SHIFT``, [7:4] ``STEP_SHIFT``, [10:8] ``SKEW_SHIFT``
   * - 0x0004
     - ``STATUS``
     - r
     - 0
     - [0] ``master_active``, [1] link source is own, [2] a link snapshot
       has loaded the applied set since reset (one that loses to
       ``APPLY_INITIAL`` on its edge does not set it), [15:8] skew steps
       completed modulo 256, counted at edge ``U+129`` with ``SKEW`` set or
       clear
   * - 0x0005
     - ``LOG_POINTER``
     - r
     - 0
     - [3:0] slot that the next log snapshot goes to
   * - 0x0008 + ``j``
     - ``CURRENT_DELAY[j]``
     - r
     - 128
     - [7:0] delay of rail ``j`` in the broadcast source
   * - 0x0010 + ``j``
     - ``INITIAL_DELAY[j]``
     - rw
     - 128
     - [7:0] initial delay of rail ``j``
   * - 0x0020 + ``n``
     - ``INITIAL_TAP[n]``
     - rw
     - pass-through
     - [9:0] initial tap ``n = (4*i + j)*TAPS + t``; 256 where ``i = j``
       and ``t`` = 0, else 0
   * - 0x0100 + ``2w + h``
     - ``LOG[w]``
     - r
     - not reset
     - ``h`` = 0: bits [31:0] of log word ``w`` (0 to 127), and latches bits
       [63:32]; ``h`` = 1: the latched bits [63:32]

Log word ``w`` is word ``w mod 8`` of the snapshot in slot ``w / 8``, in the
link's snapshot layout. The log is not reset, so a slot reads unknown data
until it has been written. The upper-half register is not reset, so an
upper-half read before any lower-half read returns unknown data.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - host writes ``INITIAL_TAP`` or ``INITIAL_DELAY`` while the tap or skew
       unit updates
     - no conflict: the initial set is separate from the master state and
       takes effect only through ``APPLY_INITIAL``
   * - ``APPLY_INITIAL`` on the edge of a tap update or skew step
     - the load wins and the update or step of that edge is lost, but a lost
       step still counts in ``STATUS[15:8]`` and is logged with the loaded
       delays
   * - ``APPLY_INITIAL``, leaving master mode and a link snapshot on one edge
     - the command wins, then leaving master mode, then the snapshot
   * - ``CONTROL.MASTER`` cleared
     - at the next edge ``master_active`` falls and the applied set loads the
       master's taps and delays, so the tiles keep the values in use
   * - ``CONTROL.MASTER`` set
     - at the next edge ``master_active`` rises and the accumulators and
       delays load the applied set, so adaptation continues from the values
       in use
   * - mode change in the middle of a snapshot
     - the link source changes only when the word counter wraps; a receiver
       drops any snapshot whose indices break off
   * - log read of the word written in the same cycle
     - made one cycle later, returns the new word
   * - log read one cycle before the write of that word
     - returns the old word
   * - lower and upper half of a log word read far apart
     - the upper half comes from the register latched at the lower half's
       read, so the two halves are of one write
   * - full log dump while adapting
     - set ``LOG_FREEZE`` first; logging stops after the snapshot in progress
       (at most 137 cycles after the freeze is written), and
       ``LOG_POINTER`` then stays
   * - request during a reset
     - see Requests and resets

Initialisation
--------------

After a core reset every slice is a slave and broadcasts the pass-through
set. To start adaptation with chosen taps, the host writes the
``INITIAL_TAP`` and ``INITIAL_DELAY`` registers, writes ``APPLY_INITIAL``,
then sets ``CONTROL.MASTER`` and ``CONTROL.ADAPT`` (and ``SKEW``) in the
master slice. The initial taps are then in use in that slice's tiles, and the
master starts adapting from them.

Tile ports
==========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     - south
     - clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - south
     - window valid
   * - ``in_xi``, ``in_xq``, ``in_yi``, ``in_yq``
     - in
     - 40
     - south
     - window sample ``w`` in bits ``[8w+7:8w]``
   * - ``out_valid``
     - out
     - 1
     - south
     - output valid
   * - ``out_xi``, ``out_xq``, ``out_yi``, ``out_yq``
     - out
     - 8
     - south
     - one output sample per rail
   * - ``coef_load``
     - in
     - 1
     - north
     - raised one cycle ahead of new coefficients
   * - ``coef_taps``
     - in
     - 320
     - north
     - tap ``n`` in bits ``[10n+9:10n]``
   * - ``coef_delay``
     - in
     - 32
     - north
     - delay of rail ``j`` in bits ``[8j+7:8j]``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - south
     - scan

Every tile port is registered at the pin. The tile output follows its input
by 8 edges.
