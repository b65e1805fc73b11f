Interface specification
=======================

Seen from its ports, ``toa_top`` takes measurements of channel state information as a stream of beats on
``clk`` and returns one 64-bit result word for each, with an interrupt. It is configured and observed over APB
on ``pclk``, and it asks the PMIC for the solver rail VDD_SR with a level handshake. This note gives everything
that a testbench needs at those ports. The arithmetic inside the solver is specified in the Firozabad-TOA
specification and in the notes "Jacobi eigensolver, pivot unit and lane array" and "Solver phases: covariance,
subspace select, scan and detection". The expected result words come from the reference model.

Every port is sampled and driven on the rising edge of its clock. In this note "edge" means a rising edge, and a
transfer on a valid/ready or APB interface happens at the edge at which all its qualifying signals are sampled high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - Core clock, 1.000 ns (1.111 ns in the 900 MHz grade)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released through a synchronizer
   * - ``csi_valid``
     - in
     - ``clk``
     - A beat is offered
   * - ``csi_first``
     - in
     - ``clk``
     - The offered beat is the first of a measurement
   * - ``csi_data[95:0]``
     - in
     - ``clk``
     - One tone of all four receive chains
   * - ``csi_ready``
     - out
     - ``clk``
     - The offered beat is accepted at the next edge
   * - ``res_valid``
     - out
     - ``clk``
     - A result word is held
   * - ``res_data[63:0]``
     - out
     - ``clk``
     - Result word, stable while ``res_valid`` is high
   * - ``res_ready``
     - in
     - ``clk``
     - The result word is taken at the next edge
   * - ``res_irq``
     - out
     - ``clk``
     - Interrupt, active high level
   * - ``pclk``
     - in
     -
     - APB clock, 5.0 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low. Asserted asynchronously, released through a synchronizer
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     - ``pclk``
     - APB requester signals
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - ``pclk``
     - APB completer signals. ``prdata`` and ``pslverr`` come from flops, and ``pready`` from a flop through a
       gate with the synchronized resets
   * - ``pmic_req``
     - out
     - ``pclk``
     - Request for the VDD_SR rail, level
   * - ``pmic_ack``
     - in
     - async
     - The rail is up, level. Synchronized inside
   * - ``test_mode``
     - in
     - static
     - Scan test mode. Must be 0 in functional operation
   * - ``scan_en``
     - in
     - static
     - Scan shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - see `Test mode`_
     - Scan chains

CSI input
---------

A beat carries one tone from all four receive chains. Chain c (0 to 3) has its I sample in bits [24c+11:24c] and
its Q sample in bits [24c+23:24c+12], both 12-bit two's complement. A measurement is 128 beats: the 64 tones of
training field 0 in tone order, then the 64 tones of field 1. ``csi_first`` is high on beat 0 and low on the
others. ``csi_first`` and ``csi_data`` are only looked at in a cycle with ``csi_valid`` high, and ``csi_valid``
may fall between any two beats.

Capture fills one half of the capture SRAMs while the solver works on the other. In the memory derivative each
half is a cut of its own, ``u_csi_memC.u_cut0`` for half 0 and ``u_cut1`` for half 1 of chain C. Whenever the block is out of
reset, ``csi_ready`` is high for beats in positions 0 to 126 and for beats outside a measurement. A beat in
position 127 is held with ``csi_ready`` low until the solver can take the measurement, which needs all of these:

- the solver is available, from step 5 of a power-up until step 1 of the next power-down (see `Power
  sequence`_), and the configuration has been copied since the last reset (see `Configuration`_),
- the solver holds no earlier job, so the word of every earlier measurement has entered the result register,
- no forced-off job waits to run again (see `Forced off`_).

The beat is accepted at the first edge at which all three hold, and its job is taken at that edge. While the
solver stays available, that is the edge at which the previous measurement's ``res_valid`` is first sampled
high, or the first edge of the offer when the solver holds no job.

The hold lasts at most one solve time, that is less than the latency of the previous measurement and so at most
30,000 cycles (see `Latency`_), when both of these hold for the whole time that the final beat is offered:

- the solver stays available, with no power-down and no reset,
- the previous measurement's word enters the result register as soon as the solver has finished it, because
  ``res_ready`` has taken every earlier word by then (as it does when held high).

Otherwise no limit applies. While VDD_SR is off or being powered up or down, and after ``presetn`` alone, the
beat waits until a power-up has completed and any forced-off job has run. While ``res_ready`` holds an earlier
word in the result register, the previous measurement's word waits in the solver, and the beat waits until that
word has entered the register. Note that the hold is decided by the position only, so a beat with ``csi_first``
high offered in position 127 waits in the same way.

Framing errors
~~~~~~~~~~~~~~

A measurement that does not arrive as exactly 128 beats is dropped, counted once in DROPPED and flagged in
IRQ_STATUS. No job and no result word come from it.

- ``csi_first`` in the middle of a measurement (positions 1 to 127): the partial measurement is dropped, and the
  beat starts a new measurement as its beat 0. A short measurement is this case. It stays open, with no
  timeout, until the next ``csi_first``.
- Beats without ``csi_first`` after a complete measurement, or after reset before the first ``csi_first``: they
  are accepted and discarded. A run of such beats, up to the next ``csi_first``, counts as one drop, at its
  first beat.

The sequence number in the result word counts measurements whose 128th beat was accepted. Dropped measurements
do not advance it.

Result output
-------------

The result register takes a word from the solver only while it is empty. ``res_valid`` goes high at the edge at
which the register takes the word and stays high, with ``res_data`` stable, up to and including the first edge at
which ``res_ready`` is sampled high. The register cannot take a new word at that edge, so two words are at least
one cycle apart with ``res_valid`` low between them. A word that the solver finishes while the register is full
waits in the solver, and the solver takes no new job until the register has taken it.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [17:0]
     - ``toa``, the first-path delay in 1/1024 of a coarse bin, ((16(b0 - 2) + k) x 64 + frac) mod 2\ :sup:`18`
   * - [25:18]
     - ``b0``, coarse bin of the earliest qualifying coarse peak
   * - [31:26]
     - ``k``, fine bin index of the fine peak
   * - [34:32]
     - ``d`` used by the job
   * - [35]
     - ``found``, 1 when a qualifying peak was found
   * - [39:36]
     - Sequence number of the measurement, modulo 16. The first measurement after ``rst_n`` has 0
   * - [45:40]
     - Normalization shift s
   * - [63:46]
     - Peak fine score, bits [31:14]

``frac`` is the parabolic offset of the fine peak in 1/64 of a fine bin, signed and limited to -32 to 31. When no
qualifying peak is found, ``found`` is 0 and ``toa``, ``b0``, ``k`` and the peak score are 0. The reference model
gives every field of every expected word, apart from the sequence number, which the testbench counts itself.

Latency
~~~~~~~

If the 128th beat of a measurement is accepted at ``clk`` edge a, and ``res_valid`` is first sampled high with
its word at edge r, the latency of the measurement is r - a. A measurement whose job is forced off and repeated
(see `Forced off`_) keeps its original acceptance edge.

The latency must be at most 30,000 cycles at 4 lanes for every measurement whose job is not forced off and whose
word finds the result register empty when the solver has finished it, back-to-back bursts included. That latency
is the solve time. A word that waits in the solver behind a full result register, and a repeated job, take
longer, with no limit.

APB registers
-------------

The registers follow APB with wait states and error responses. A transfer starts with a setup cycle (``psel``
high, ``penable`` low) and completes at the first edge of the access phase with ``pready`` high, where
``pslverr`` gives the response. Requester signals must stay stable until then, as APB requires. Most transfers
complete in their first access cycle, and three kinds wait:

- A read of a statistics register (LATENCY_LAST to REPEATED) waits until the ``clk`` side has sampled every
  statistics value after the setup phase, so it returns values no older than the transfer. It takes at most 20
  wait states with both clocks at their nominal periods.
- A write of CONFIG or THRESHOLD without an error response waits until the ``clk`` side has loaded the new
  value, at most 12 wait states. A job taken after the write completes uses the new value.
- A transfer during ``presetn``, and in the first two ``pclk`` cycles after its release, waits until the
  register block is out of reset and then completes with its normal effect, so a write made across the reset
  replaces the reset value. The two kinds above also wait while ``rst_n`` is asserted, with ``pready`` low from
  the assertion, and while ``clk`` is stopped if the ``clk`` side has not yet sampled or loaded. Their limits of
  20 and 12 wait states apply once the setup phase begins 8 or more ``pclk`` cycles after the release of
  ``rst_n``.

An error response (``pslverr`` high) changes nothing and returns ``prdata`` 0. It is given for an address with
``paddr[1:0]`` not 0, an address that the register table does not list, a write to a read-only register, and a
write of CONFIG with a ``d`` field outside 1 to 4. Reserved bits read as 0 and are ignored on write. A write
returns ``prdata`` 0.

.. list-table::
   :header-rows: 1
   :widths: 9 18 9 46 18

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - CONFIG
     - RW
     - [2:0] ``d``, signal subspace size, 1 to 4
     - 1 (``presetn``)
   * - 0x004
     - THRESHOLD
     - RW
     - [31:0] detection threshold on the 32-bit unsigned score
     - 0 (``presetn``)
   * - 0x008
     - STATUS
     - RO
     - [2:0] sequencer state, [3] solver ready, [4] the sequencer's request (``pmic_req`` outside test mode),
       [5] ``pmic_ack`` after its synchronizer
     - Follows the sequencer
   * - 0x00C
     - POWER
     - RW
     - [0] ``on``: 1 keeps VDD_SR up and the solver available, 0 powers it down
     - 1 (``presetn``)
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - [0] result, [1] dropped, [2] repeated, [3] power. Writing 1 clears a bit
     - 0 (either reset)
   * - 0x014
     - IRQ_ENABLE
     - RW
     - [3:0], one enable for each bit of IRQ_STATUS
     - 0 (``presetn``)
   * - 0x020
     - LATENCY_LAST
     - RO
     - [23:0] latency of the last result word, saturating
     - 0 (``rst_n``)
   * - 0x024
     - LATENCY_MAX
     - RO
     - [23:0] largest latency since ``rst_n``, saturating
     - 0 (``rst_n``)
   * - 0x030
     - CYCLES_COV
     - RO
     - [15:0] cycles of the last job in the covariance phase
     - 0 (``rst_n``)
   * - 0x034
     - CYCLES_JACOBI
     - RO
     - [15:0] cycles of the last job in the Jacobi phase
     - 0 (``rst_n``)
   * - 0x038
     - CYCLES_SELECT
     - RO
     - [15:0] cycles of the last job in subspace select
     - 0 (``rst_n``)
   * - 0x03C
     - CYCLES_SCAN
     - RO
     - [15:0] cycles of the last job in the scan phase
     - 0 (``rst_n``)
   * - 0x040
     - CYCLES_DETECT
     - RO
     - [15:0] cycles of the last job in the detect phase
     - 0 (``rst_n``)
   * - 0x050
     - RESULTS
     - RO
     - [15:0] result words taken from the solver, modulo 2\ :sup:`16`
     - 0 (``rst_n``)
   * - 0x054
     - DROPPED
     - RO
     - [15:0] measurements dropped for framing errors, modulo 2\ :sup:`16`
     - 0 (``rst_n``)
   * - 0x058
     - REPEATED
     - RO
     - [15:0] forced-off jobs started again, modulo 2\ :sup:`16`
     - 0 (``rst_n``)

The "last job" values change one edge after the result register takes a word, so they describe the job of the
newest word. A phase's count includes every cycle in which the solver reported that phase, so the five counts
of a job add up to less than its latency. CYCLES_JACOBI counts the cycles of its start and done pulses, so it
reads 16,631 at 4 lanes. The counts do not saturate, since no phase comes near 2\ :sup:`16` cycles. For a job
that was forced off and repeated, the counts are those of its final run.

The sequencer states are 0 off, 1 waiting for ``pmic_ack`` to be low, 2 waiting for ``pmic_ack`` to be high,
3 up and 4 going down. Solver ready is 1 in state 3 once the solver has been reset and released, and can still
read 1 in the first ``pclk`` cycle of state 4.

Configuration
~~~~~~~~~~~~~

A job takes its own copy of ``d`` and THRESHOLD when it starts, and keeps it to its result, also when it is
forced off and repeated. A job taken while a CONFIG or THRESHOLD write is in its wait states uses either the old
or the new value, so software should write the configuration between measurements it wants to separate. The two
registers are loaded in separate transfers, so a job can see a new CONFIG with the old THRESHOLD between them.

After either reset the ``clk`` side holds the reset values until the registers have been copied across once, and
no job starts before that. The copy needs no write.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - An event and a write of 1 to its IRQ_STATUS bit in the same ``pclk`` cycle
     - The bit stays set
   * - A counted event and the sampling of a statistics read in the same ``clk`` cycle
     - The read does not include it, and the next one does. Its IRQ_STATUS bit is set by the next sample
   * - The load of a CONFIG or THRESHOLD write at the edge after the acceptance of a 128th beat, where the job
       copies its configuration
     - The job takes the old value
   * - POWER.on written 0 during a power-up
     - Before ``pmic_req`` rises, the power-up stops. After it rose, the sequencer waits for ``pmic_ack`` and,
       if POWER.on is still 0, lowers ``pmic_req`` without starting the solver. Once the solver steps have
       begun, the power-up completes and the power-down follows
   * - POWER.on written 1 during a power-down
     - The power-down completes and a power-up follows
   * - A power-down and a running job
     - The job runs to its result first (step 2 of the power-down)
   * - A power-down and a measurement being captured
     - Capture continues, and the final beat waits as `CSI input`_ gives
   * - Two APB writes to one register
     - The later one wins. Transfers complete in order, one at a time

Interrupts
----------

``res_irq`` is high while any bit of IRQ_STATUS is set together with its IRQ_ENABLE bit. It is the output of a
synchronizer on ``clk`` and follows a change of IRQ_STATUS or IRQ_ENABLE within two ``pclk`` cycles plus three
``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bit
     - Name
     - Set when
   * - 0
     - result
     - The result register takes a word from the solver (counted in the first cycle of ``res_valid``)
   * - 1
     - dropped
     - A measurement is dropped for a framing error
   * - 2
     - repeated
     - A forced-off job starts again
   * - 3
     - power
     - A power-up completes (solver ready) or a power-down completes (``pmic_req`` falls). A power-up that
       POWER.on 0 ends without starting the solver sets no bit. After ``rst_n`` alone the solver is reset
       again, and the bit is set once more when it is ready

An event of the ``clk`` side sets its bit within 16 ``pclk`` cycles. Every event sets its bit, also when events
come faster than that, apart from those around a reset that `Resets`_ lists, and a bit set by several events is
cleared by one write.

Power sequence
--------------

The solver rail VDD_SR is switched by the PMIC. The sequencer runs on ``pclk`` and drives the solver's reset,
isolation and root clock gate on ``clk`` through a request and acknowledge pair. While the solver is off,
its outputs are clamped to 0 and the result register takes nothing from them.

Power-up starts when POWER.on is 1 and the sequencer is off, which includes the release of both resets at
power-on, since POWER.on resets to 1.

1. Wait until ``pmic_ack``, after its synchronizer, is 0, so ``pmic_req`` rises only after ``pmic_ack`` has been
   sampled low at two successive ``pclk`` edges. A late acknowledge of the last power-down is never taken as an
   answer.
2. Raise ``pmic_req`` and wait until ``pmic_ack`` is 1. The PMIC may take any time.
3. On ``clk``, open the solver's root clock gate with the isolation and the solver reset asserted. Every unit
   clock gate inside the solver is open while its reset is asserted. The SRAM gates open only on a read or a
   write, and the reset holds every SRAM enable low. In the memory derivative this holds for the gate of every
   cut (``u_cov_mem0.u_cut0`` to ``u_eig_mem1.u_cut1``, ``u_scan_mem.u_cut_low`` and ``u_cut_high``).
4. Release the solver reset at the 18th ``clk`` edge after the gate opens. The solver registers its reset at
   its own edge, so its units follow the pin one edge later, and every unit sees at least 16 clocked edges in
   reset.
5. Release the isolation at the next edge, and make the solver available at the edge after. Jobs may start
   from then on.
6. STATUS shows solver ready.

Power-down starts when POWER.on is 0 and the solver is up and ready.

1. No new job starts.
2. Wait until the running job, if any, has handed its result to the result register. If the register is full
   this waits for ``res_ready``.
3. Make the solver unavailable, so the result register samples nothing more from it.
4. Assert the isolation at the next ``clk`` edge, and at the edge after, close the root clock gate and assert
   the solver reset.
5. Lower ``pmic_req``. The sequencer does not wait for ``pmic_ack`` to fall.

With both clocks at their nominal periods, STATUS shows the solver ready within 16 ``pclk`` cycles after
``pmic_ack`` rises, and ``pmic_req`` falls within 8 ``pclk`` cycles after the solver becomes unavailable. Both
sequences need ``clk`` running for their steps on the solver, and a stopped ``clk`` holds them at that step, so a
power-down with ``clk`` stopped stays in state 4 with ``pmic_req`` high until ``clk`` runs again. ``pmic_req``
stays low in state 1, so a PMIC that keeps ``pmic_ack`` high holds the sequencer there.

The result of every measurement equals the reference model's word whatever state the solver's registers and
SRAMs held when VDD_SR came up, the first measurement after a power-up included. In the memory derivative that
includes the registers that select the cut of each store's last read, which are not reset.

Forced off
~~~~~~~~~~

``presetn`` alone is a forced power-down. The isolation, clock gate and solver reset change at the first ``clk``
edge after ``presetn`` has passed two ``clk`` flops (the third edge after its assertion). After that edge job
control starts no job, and the result register takes nothing from the solver. A job that was running, or whose
result was still in the solver, returns to pending. ``pmic_req`` keeps its value during the reset and falls
after the release, once the ``clk`` side reports the solver shut. STATUS shows state 4 until then, also when the
solver was already off. The sequencer then powers the solver up again, and the pending job runs first. No
measurement is lost.

Resets
------

Both resets are asserted asynchronously and released through synchronizers in each clock that they clear. Each
must be held low across at least 3 edges of ``clk`` and 3 edges of ``pclk``, with both clocks running. That
covers the two synchronizer stages of the other clock and the synchronous clear of every register behind them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears capture, job control, the result register, the sequence number and every statistics register.
       A running or pending job and any measurement being captured are lost without a count. ``csi_ready``
       falls as ``rst_n`` is asserted and ``res_valid`` at the first ``clk`` edge of the reset. The solver reset
       is asserted at once (the solver's units take it at the next ``clk`` edge) and the isolation at the first
       ``clk`` edge, and after the release the solver is
       reset again for the same 18 edges as at power-up before any job. STATUS shows the solver ready within 20
       ``pclk`` cycles of the release, with both clocks at their nominal periods. ``pmic_req`` and the APB
       registers keep their values. IRQ_STATUS and the solver ready bit of STATUS read 0 from the assertion.
   * - ``presetn`` alone
     - Returns CONFIG, THRESHOLD, POWER and the IRQ registers to their reset values. ``pready`` is low during the
       reset. The solver is forced off as above and powered up again. Capture, the result register, the
       sequence number and the statistics keep running, and no measurement is lost.
   * - Both
     - Power-on reset. Everything is cleared, ``pmic_req`` falls at the first ``pclk`` edge of the reset, and
       after the release the solver is powered up. A reset asserted before the other's release has passed its
       two ``pclk`` synchronizer flops also acts as both, so ``pmic_req`` falls.

The two halves of every crossing between the clocks are cleared by either reset, so no event, interrupt or
command appears on one side that the other never sent, and none is replayed after a reset. An event of the
``clk`` side that comes before the release of a reset, or at the first ``clk`` edge after the release of
``presetn``, sets no IRQ_STATUS bit, although a counter that the reset does not clear still counts it. An event
at the second edge may set its bit, and one from the third edge on does. A drop comes at the edge that accepts
the beat that makes it.

After a release, the first edges of each port behave as follows. ``csi_ready`` rises within 3 ``clk`` edges of
the release of ``rst_n``, and a beat offered earlier simply waits. An APB transfer in the first cycles after
``presetn`` waits as `APB registers`_ gives. A statistics read started in the first cycle after the release of
``rst_n`` waits and returns the cleared values. ``res_valid`` is low until a new word.

Test mode
---------

``test_mode`` high forces the isolation inactive, ``pmic_req`` high, the solver reset released and every clock gate
open, so the scan chains pass through the clamps and VDD_SR stays up for the whole scan session. ``scan_en``
selects shifting. The shift mode runs both clocks at 100 MHz. Function is not specified while ``test_mode`` is high.
While ``test_mode`` is 0, every ``scan_out`` bit is 0.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Chain
     - Clock
     - Contents
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - Top registers on ``clk``
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``pclk``
     - Registers and sequencer on ``pclk``
   * - ``scan_in[7:2]``, ``scan_out[7:2]``
     - ``clk``
     - Solver chains 0 to 5
