Integration notes
=================

Firozabad-TOA is delivered as one hard block, ``toa_top``, with the solver inside it as a hardened partition
(``u_solver``) on its own rail. The SoC sees a single always-on block on VDD with a second supply, VDD_SR, that
only the PMIC switches. These notes list what the SoC has to provide and how it brings the block up and down.
Port timing, the register map and the exact sequences are specified in the interface specification, and the
numbers are not repeated here.

Block structure
---------------

The block contains, from west to east:

- four capture SRAMs (``u_csi_mem0`` to ``u_csi_mem3``) along the west edge with the capture and job control
  logic (``u_capture``) beside them,
- the solver partition (``u_solver``) in the north-east, with its five SRAMs and the multiply-accumulate array,
- a south band with the APB registers (``u_regs``), the power sequencer (``u_power``), the result register
  (``u_result``), the statistics counters (``u_stats``), the isolation clamps (``u_clamp_*``) and the solver's
  root clock gate (``u_solver_clock_gate``).

Everything outside ``u_solver`` is on VDD. The solver contains no always-on cell and needs no VDD.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Supply
     - Region
     - Notes
   * - ``VDD``
     - top, always on
     - Must be up whenever any clock or reset of the block is active.
   * - ``VDD_SR``
     - solver partition
     - Switched off die by the PMIC under ``pmic_req`` and ``pmic_ack``. It runs at the same voltage as VDD
       and needs no level shifters.
   * - ``VSS``
     - everywhere
     - Common ground.

Each rail is fed from its own bumps on a 40 um grid over its region, on M8 and M9. The SoC grid must not run
VDD over the solver partition or VDD_SR over the always-on regions. ``upf/toa_top.upf`` gives the two domains,
the supplies and the isolation strategy for the SoC's own power intent.

Clocks
------

- ``clk`` (900 MHz) enters on the west edge, next to the channel estimator that drives the CSI port. It clocks
  capture, the capture SRAMs, the result register and the clock gate of the solver.
- ``pclk`` (200 MHz) enters on the south edge with the APB. It is asynchronous to ``clk``, and every crossing
  inside the block is synchronized.

The SoC may stop ``clk`` between bursts, because the power sequencer runs on ``pclk``. Note that any step of a
power sequence that acts on the solver (its reset, clock gate and isolation) waits for ``clk`` edges. A
power-up or power-down does not complete while ``clk`` is stopped. APB reads of the statistics registers and
writes of the configuration also wait for ``clk``, since they are copied across the crossing.

The solver's clock is gated inside the block. The root gate closes whenever no job is running, and the SoC need
not gate ``clk`` to meet the idle power target.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Clock
     - What the SoC must do
   * - ``rst_n``
     - ``clk``
     - Assert at power-on and whenever the datapath must be cleared. Asserted asynchronously, released inside
       the block through synchronizers in both clocks. Both clocks must run for the release to take effect.
   * - ``presetn``
     - ``pclk``
     - Assert at power-on together with ``rst_n``. It may also be asserted alone, for example when the APB
       subsystem is reset, without losing a measurement.

Both resets must be held for at least the minimum lengths given in the interface specification, which count
edges of both clocks. At SoC power-on both must be asserted until VDD and both clocks are stable.

A reset of one domain alone has these effects, seen from the SoC:

- ``rst_n`` alone discards every buffered measurement and any running job, and restarts the sequence numbers.
  The register settings are kept. The solver is reset again with its clocks running before the next job.
- ``presetn`` alone returns the registers to their reset values. The solver is powered down and up again, and a
  job that was running is repeated once the solver is back, with the configuration it was taken with. The
  repeat is counted in the REPEATED register.

Power sequence
--------------

VDD_SR is off after SoC power-on. The block raises ``pmic_req`` by itself once ``presetn`` is released, because
the POWER register resets to on. The PMIC must behave as follows:

- It turns VDD_SR on when ``pmic_req`` rises and raises ``pmic_ack`` once the rail is within its tolerance.
- It may turn VDD_SR off when ``pmic_req`` falls, and lowers ``pmic_ack`` no later than the rail starts to fall.
- ``pmic_ack`` may answer after any delay. The block waits for ``pmic_ack`` to be low before it raises
  ``pmic_req``, so a late ``pmic_ack`` from an earlier cycle is never taken as an answer.

``pmic_ack`` is synchronized inside the block and needs no timing relation to ``pclk``.

Seen from software, a ranging burst runs as follows:

1. Write CONFIG (``d``) and THRESHOLD, if they differ from the last burst.
2. Set POWER.on (it is set after reset). STATUS shows the sequencer state, and IRQ_STATUS.power is set when
   the solver is ready. No job is started before that, but capture keeps accepting CSI, and the last beat of a
   measurement is held until the solver can take it.
3. Stream measurements. Each result arrives on the result port with its sequence number, and the result
   interrupt may be enabled.
4. Clear POWER.on at the end of the burst. A running job finishes and its result is delivered first, then the
   solver is isolated, its clock is stopped, its reset is asserted and ``pmic_req`` falls. IRQ_STATUS.power is
   set again when the sequence is complete.

A power-down waits for the result of the running job to enter the result register. If the result port is held
off with ``res_ready`` low and the register already holds a word, the power-down waits for it.

Isolation
---------

Every solver output passes an AND clamp in the top before it reaches always-on logic:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Clamp
     - Width
     - Solver output
   * - ``u_clamp_csi_rd_en``
     - 1
     - capture SRAM read enable
   * - ``u_clamp_csi_rd_addr``
     - 6
     - capture SRAM read address
   * - ``u_clamp_det_valid``
     - 1
     - result valid
   * - ``u_clamp_det_data``
     - 64
     - result word
   * - ``u_clamp_phase``
     - 3
     - phase, for the statistics counters
   * - ``u_clamp_scan_out``
     - 6
     - solver scan chains

The clamps are driven by one buffer, ``u_iso_gate``, whose output is the gated isolation enable (1 = clamped).
The sequencer asserts it before the solver's clock stops and releases it only after the solver reset has ended,
so no unknown value from an unpowered or unreset solver reaches the always-on logic. The UPF names these clamps
as the isolation of the solver's outputs, and implementation must insert no further isolation cells. The
solver's inputs are driven from VDD at the same voltage and need no isolation.

Scan and test
-------------

The block has eight mux-D scan chains, shifted at 100 MHz with ``scan_en`` and ``test_mode`` high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Chain
   * - ``scan_in[0]``, ``scan_out[0]``
     - top, ``clk``
   * - ``scan_in[1]``, ``scan_out[1]``
     - top, ``pclk``
   * - ``scan_in[7:2]``, ``scan_out[7:2]``
     - solver chains 0 to 5, ``clk``

``test_mode`` forces the isolation inactive, ``pmic_req`` high, the solver reset released and every clock gate
open. The SoC's test controller must therefore keep ``test_mode`` high for the whole scan session, and the PMIC
must keep VDD_SR on while ``pmic_req`` is high. ``test_mode`` must be low in functional operation.

Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Neighbour
     - Edge
     - What the block needs
   * - Channel estimator
     - west
     - Abuts the block and drives the CSI port from registers. It must hold a beat while ``csi_ready`` is low,
       which on the last beat of a measurement lasts up to one solve time, or longer while VDD_SR is off. It
       must mark the first beat of every measurement with ``csi_first``.
   * - Result consumer
     - east
     - Takes ``res_data`` with ``res_valid`` and ``res_ready``. While it holds ``res_ready`` low, at most one
       further result waits in the solver, and CSI is then held off at the next last beat.
   * - APB and interrupt controller
     - south
     - APB on ``pclk``. ``res_irq`` is a level on ``clk`` and needs a synchronizer on the controller's side
       when that runs on another clock.
   * - PMIC
     - south
     - The four-phase ``pmic_req`` and ``pmic_ack`` handshake above.
   * - Test controller
     - south
     - ``test_mode``, ``scan_en`` and the scan ports, timed at 100 MHz.

Framing errors in the CSI stream are handled inside the block. A measurement cut short by ``csi_first`` is
dropped, and beats that arrive without ``csi_first`` after a complete measurement are discarded. Each case is
counted once in the DROPPED register and may raise an interrupt. The estimator does not need to be reset after
one.
