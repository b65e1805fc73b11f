Integration notes
=================

Firozabad-TOA is delivered as one hard block, ``toa_top``, with the solver inside it as a hardened partition
(``u_solver``) on its own rail. The SoC sees a single always-on block on VDD with a second supply, VDD_SR, that
only the PMIC switches. Ports, registers and the exact sequences are specified in the interface specification.
We repeat here only what the SoC's floorplan, power grid, clock tree, timing and test need, and each figure
names the run that made it. The block comes in one layout for two speed grades: ``clk`` at 1 GHz, to which it is
signed off, and at 900 MHz, the grade of releases 1.0 to 1.2. Release 1.4 keeps release 1.3's outline, pins,
macro places and bumps (both LEFs identical) and adds spare cells. Release 1.8 changes the register block and lays
out the top again on the same outline, pins, macro places and bumps (the top's LEF is identical to release 1.4's),
with the solver's layout unchanged. Figures without a grade are those at 1 GHz, and each names its run: the spare
cells, the power by state, the leakage, the isolation count, the clock insertion and the slack at the ports come
from the release 1.8 run (commit 435caba), with the placement and pins from the release 1.3 run (commit b7152aa),
on the same outline and pins. Release 1.5 also adds a landscape derivative of the block for a 2:1 slot, in the
section Landscape derivative.

Placement and orientation
-------------------------

The die is 131.328 x 211.680 um (27,799.5 um\ :sup:`2`), a rectangle of aspect 1.61 with its long side on the
west. Release 1.2 sized it again at 53% starting utilization for its smaller netlists and froze it, 19% under
release 1.1's 146.016 x 235.440 um. Release 1.3 keeps it, and the final DEFs of the release 1.3 run (commit
b7152aa) have exactly this outline. It is placed in R0:

- The west edge faces the channel estimator, which abuts it and drives the CSI port.
- The east edge faces the result consumer. The result pins sit at its lower end, beside the south band.
- The south edge faces the APB bus, the interrupt controller, the PMIC and the test controller.
- The north edge has no pins.

Mirroring would move the CSI or the APB edge, and a quarter turn would run the M8 and M9 straps against their
preferred directions, so no other orientation is supported.

The block contains, from west to east:

- a west column (x up to 23.328 um) with the four capture SRAMs (``u_csi_mem0`` at the south end to
  ``u_csi_mem3``), mirrored so that their pins face east, and the capture and job control logic (``u_capture``)
  beside them,
- a south band (y up to 19.44 um) with the APB registers (``u_regs``), the power sequencer (``u_power``), the
  result register (``u_result``), the statistics counters (``u_stats``), the isolation clamps and the solver's
  root clock gate (``u_solver_clock_gate``),
- the solver partition (``u_solver``, 106.704 x 190.080 um at (23.328, 19.44) um) in the north-east corner, with
  its five SRAMs and the multiply-accumulate array.

These extents are those of the release 1.3 run's final DEFs (commit b7152aa), the same as release 1.2's. The
solver's own die is 106.704 x 190.080 um, and the top places it at (23.328, 19.44) um, which leaves a 1.296 um
margin on the east and 2.16 um on the north. The capture SRAMs' lower-left corners stand at x = 1.296 um and y =
15.12, 62.64, 112.32 and 159.84 um.

Everything outside ``u_solver`` is on VDD. The solver contains no always-on cell and needs no VDD. The block's
signals use M1 to M7 up to the die edge, and its grids use M8 and M9 over the whole die, so SoC wires are routed
around the block.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Neighbour
     - Edge
     - What the block needs
   * - Channel estimator
     - west
     - Abuts the block and drives the CSI port from registers. It must hold a beat while ``csi_ready`` is low,
       which on the last beat of a measurement lasts up to one solve time while the solver is up and results
       are taken, and longer otherwise (interface specification, CSI input). It must mark the first beat of
       every measurement with ``csi_first``.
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
     - The ``pmic_req`` and ``pmic_ack`` handshake (see `Power hookup`_).
   * - Test controller
     - south
     - ``test_mode``, ``scan_en`` and the scan ports, timed at 100 MHz.

Framing errors in the CSI stream are handled inside the block. A measurement cut short by ``csi_first`` is
dropped, and beats that arrive without ``csi_first`` after a complete measurement are discarded. Each case is
counted once in the DROPPED register and may raise an interrupt. The estimator does not need to be reset after
one.

Pins by edge
------------

Release 1.3 places every pin where release 1.2 put it (``flow/pins_toa_top.tcl``), and ``make views-pins`` found
both levels' LEFs of the release 1.3 run identical to release 1.2's, shape by shape. The tables below were read
from the final DEF of the release 1.2 run (``build/toa_top/6_final.def``, commit 65afcd4) by a query that groups
the pins by edge, port and layer. The same query reproduces release 1.1's tables exactly from that release's
final DEF. Positions are pin centres in um from the die's lower-left corner. West and east pins are on M4 and
south pins on M5, at least two tracks (0.096 um) apart and 2 um clear of the corners. The 271 signal pins are 101
on the west, 67 on the east and 103 on the south edge.

The pin placer follows the cells, so the pins moved from release 1.1 with the smaller die:

- The CSI data pins moved south by 3.3 to 19.9 um, least in chain 0 and most in chain 3, and the CSI controls,
  ``clk`` and ``rst_n`` by 10.4 um.
- The APB pins with ``prdata`` and ``pwdata``, the PMIC pins and ``test_mode`` moved west by 7.7 to 20.6 um.
- ``res_irq`` moved up by 1.0 um. The ``res_data`` bits keep the span of release 1.1 but changed order within
  it, by up to 5.9 um each. ``res_valid``, ``res_ready``, ``scan_in[0]`` and ``scan_out[1:0]`` did not move,
  and ``scan_en`` moved by 0.4 um.
- The other scan pins moved most: ``scan_in[1]`` from x = 143.82 to 2.12 um, beside ``scan_in[0]``,
  ``scan_in[7:2]`` east by 83.3 um, and ``scan_out[7:2]`` west by 40.5 to 43.1 um, in among the APB pins.

West edge, positions along y:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 30

   * - Ports
     - Dir
     - Layer
     - Count
     - Position (um)
   * - ``csi_data[23:0]`` (chain 0, beside ``u_csi_mem0``)
     - in
     - M4
     - 24
     - 24.88 to 33.32
   * - ``csi_data[47:24]`` (chain 1, beside ``u_csi_mem1``)
     - in
     - M4
     - 24
     - 69.71 to 81.13
   * - ``csi_first``, ``csi_ready``, ``csi_valid``, ``rst_n``, ``clk``
     - in, out
     - M4
     - 5
     - 97.36 to 97.74
   * - ``csi_data[71:48]`` (chain 2, beside ``u_csi_mem2``)
     - in
     - M4
     - 24
     - 119.34 to 130.96
   * - ``csi_data[95:72]`` (chain 3, beside ``u_csi_mem3``)
     - in
     - M4
     - 24
     - 166.76 to 177.32

East edge, positions along y:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 30

   * - Ports
     - Dir
     - Layer
     - Count
     - Position (um)
   * - ``res_irq``
     - out
     - M4
     - 1
     - 7.60
   * - ``res_valid``, ``res_ready``
     - out, in
     - M4
     - 2
     - 12.11, 12.20
   * - ``res_data[63:0]``
     - out
     - M4
     - 64
     - 12.30 to 18.35

South edge, positions along x:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 30

   * - Ports
     - Dir
     - Layer
     - Count
     - Position (um)
   * - ``scan_in[0]``, ``scan_in[1]``
     - in
     - M5
     - 2
     - 2.03, 2.12
   * - ``scan_out[1:0]``
     - out
     - M5
     - 2
     - 9.80, 9.90
   * - ``scan_en``
     - in
     - M5
     - 1
     - 25.36
   * - ``test_mode``
     - in
     - M5
     - 1
     - 60.97
   * - ``prdata[31:0]``
     - out
     - M5
     - 32
     - 64.04 to 83.72
   * - ``presetn``, ``paddr[11:0]``, ``pwrite``, ``psel``, ``penable``, ``pclk``
     - in
     - M5
     - 17
     - 65.00 to 73.45
   * - ``pready``, ``pslverr``
     - out
     - M5
     - 2
     - 69.04, 69.32
   * - ``pwdata[31:0]``
     - in
     - M5
     - 32
     - 71.53 to 83.05
   * - ``pmic_req``
     - out
     - M5
     - 1
     - 73.16
   * - ``pmic_ack``
     - in
     - M5
     - 1
     - 73.84
   * - ``scan_out[7:2]``
     - out
     - M5
     - 6
     - 80.46 to 83.15
   * - ``scan_in[7:2]``
     - in
     - M5
     - 6
     - 109.16 to 109.64

The APB, PMIC and ``prdata`` pins interleave between x = 64.04 and 83.72 um, with ``scan_out[7:2]`` among them at
the east end, and the exact position of every pin stands in the DEF and in the LEF abstract.

Power hookup
------------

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

Both supplies are 0.7 V nominal (the UPF's ON state). The block is timed at SS (0.63 V, 100 C), TT (0.70 V,
25 C) and FF (0.77 V, 0 C). There is no power switch on the die. ``upf/toa_top.upf`` gives the two domains, the
supplies, the power states and the isolation strategy for the SoC's own power intent.

Straps
~~~~~~

The block's top grid is on M8, whose straps run east to west, and M9, whose straps run north to south. The
straps are 1.6 um wide and 1.0 um apart. The figures below are those of the final DEF of the release 1.2 run
(commit 65afcd4), and release 1.3's grid is the same.

- Over the west column and the south band, VDD and VSS straps run at a 10.8 um pitch on both layers. Two M9
  straps of each rail run the full height of the west column (VDD at x = 3.728 and 14.528 um, VSS at 6.328 and
  17.128 um).
- Over the solver, M9 carries VDD_SR and VSS at 10.8 um (10 straps of each) and M8 carries them at 5.4 um (35
  VDD_SR straps), which the solver's peak current needed. These straps land on the solver's M7 supply pins.
- The always-on VSS straps run in line with those over the solver and are joined to them at the partition's
  edge, while VDD and VDD_SR straps keep a gap there.

The SoC's grid must not run VDD over the solver partition or VDD_SR over the always-on regions.

Bumps
~~~~~

Each rail is fed from its own bumps on a 40 um grid above its region, with 16 um square pads. VSS uses a grid of
the same pitch offset by 10 um across and 20 um up, so that the west column holds a column of each rail. The
bump centres below are those of ``scripts/bumps.py``, which we ran on the final DEF of the release 1.2 run (commit
65afcd4) and which gives exactly the power sources of ``signoff/toa_top.toml`` (104 VDD, 72 VDD_SR and 180 VSS
feed points, 2 um apart along every M9 strap of the rail under each pad). The smaller die holds 30 bumps against
release 1.1's 44.

.. list-table::
   :header-rows: 1
   :widths: 12 10 40 38

   * - Rail
     - Bumps
     - x (um)
     - y (um)
   * - ``VDD``
     - 7
     - 8 (west column), and 48, 88 (south band)
     - 14, 54, 94, 134, 174 at x = 8, and 14 elsewhere
   * - ``VDD_SR``
     - 8
     - 48, 88
     - 54, 94, 134, 174
   * - ``VSS``
     - 15
     - 18, 58, 98
     - 34, 74, 114, 154, 194

Each VDD pad of the west column lands on both full-height VDD straps (18 points), and the two on the south band
each on one of the band's short straps (7 points). Every VDD_SR pad lands on one strap (9 points), and the VSS
pads on one or two (9 or 18 points).

The IR drop limits of the specification are met on this map at 1 GHz, so the SoC's bumps must feed the block at
least as well. Our own check in the release 1.8 run (commit 435caba), at 1.25 times the 1 GHz peak and with every
clocked SRAM at 4 mW, reads 0.97% on VDD, 2.00% on VDD_SR and 1.48% on VSS from bump to cell through both levels,
against 3%. The top's part at the solver's M7 pins is 1.37% on VDD_SR and 0.81% on VSS, worst at the solver's east
edge, where the eigenvector and covariance SRAMs stand some 35 um east of the last VDD_SR bump column. The solver's
own part is 0.76% and 0.77%, and VSS reads 1.33% at the capture SRAMs. The solver's peak in that check is 37.1 mW
on VDD_SR before the factor, its SRAMs included (``runs/ir_solver_joints.rst``). Release 1.2's run, with the solver
as one load, read 0.97%, 1.39% and 2.10% at 900 MHz. The solver's sign-off in the release 1.8 run read 0.33% on
VDD_SR and 0.32% on VSS from its M7 pins, against 0.8%, at 23.5 mW over the peak window, and the top's sign-off
read 0.43% on VDD, 0.78% on VDD_SR and 0.65% on VSS from the bumps, against 1.6%, at 34.7 mW for both levels. Drop
outside the block, from the package to the bumps, is the SoC's.

Power by state
~~~~~~~~~~~~~~

The SoC's power budget can take the block's standard-cell power by rail and the SRAMs that each state keeps
clocked. We measured them in the release 1.8 run (commit 435caba, ``make own-power`` at 1 GHz and ``make own-
power-900`` at 900 MHz) on the final netlists of both levels with their extracted SPEF at the typical corner,
from activity dumps of netlist runs of the testbench: the peak window (the covariance phase of the workload's
second job, while the third measurement arrives), a slice of the Jacobi phase as long as the peak window from 8
us into it, the coarse scan of the same job, the idle window of the ``burst_idle`` run (VDD_SR up between two
measurements) and a window of the ``hold_power`` run with VDD_SR down and a final beat held. An SRAM whose clock
pins toggle in a window counts as active at the specification's 4 mW, and one whose clocks stand still at its
leakage. Every figure through the SRAM models is an estimate, since they have a typical view only and no power
tables, so the SRAM column is the specification's rule and not a measurement.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 11 11 11 11 12

   * - State
     - VDD, 1 GHz (mW)
     - VDD_SR, 1 GHz (mW)
     - Both, 1 GHz (mW)
     - VDD, 900 MHz (mW)
     - VDD_SR, 900 MHz (mW)
     - Both, 900 MHz (mW)
     - SRAMs active (at 4 mW each)
   * - Peak, covariance with capture
     - 0.844
     - 20.697
     - 21.542
     - 0.765
     - 18.639
     - 19.404
     - 8 of 9: four capture, two covariance, two eigenvector
   * - Jacobi phase
     - 0.325
     - 19.429
     - 19.754
     - 0.298
     - 17.231
     - 17.528
     - 4 of 9: two covariance, two eigenvector
   * - Coarse scan
     - 0.325
     - 17.082
     - 17.407
     - 0.298
     - 15.385
     - 15.682
     - 3 of 9: two eigenvector, scan
   * - Idle within a burst
     - 0.325
     - 0.114
     - 0.438
     - 0.297
     - 0.114
     - 0.411
     - none
   * - VDD_SR off
     - 0.225
     - (0.060)
     - 0.225
     - 0.208
     - (0.060)
     - 0.208
     - none

With VDD_SR off the rail draws nothing. The run's figure in brackets is the leakage that the timer gives the
unpowered solver cells and is left out of the sum. ``pclk`` ran at 200 MHz in every window, and ``clk`` at 1 GHz
or 900 MHz. The windows are the same cycles of the same runs at both clocks (the peak from 27,376 to 29,763 ns of
the workload run at 1 GHz), and the same SRAMs are clocked in each. Against release 1.4's layout the idle window
is 0.049 mW lower at 1 GHz, all of it on VDD and nearly all in the top's clock tree (0.140 mW against 0.187 mW),
whose builder used fewer large buffers on this layout (34 BUFx12f of 69 clock buffers, against 49 of 70). The
spare cells' leakage is 0.14 uW.

Leakage in the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every Liberty view carries the block's leakage at its corner: ``cell_leakage_power`` and one ``leakage_power``
group for each supply pin, with ``related_pg_pin`` VDD for the top's own cells and its four capture SRAMs, and
VDD_SR for the solver. The solver's views carry its figure alone, which equals the VDD_SR group of the top's
functional view of the same corner. Each figure is the timer's leakage of the final netlists with their SPEF, in
the view's mode with ``scan_en`` and ``test_mode`` at the mode's constants, summed by the rail that feeds each
instance. A comment beside it gives the split and names the commit of the run that made it. The groups have no
``when`` condition, since the leakage follows the state of the block's registers and not its pins, so a flow that
reads the UPF should leave the VDD_SR group out while that rail is off.

The figures below were made by ``make views`` in the release 1.8 run (commit 435caba):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - VDD, cells (uW)
     - VDD, SRAMs (uW)
     - VDD_SR, cells (uW)
     - VDD_SR, SRAMs (uW)
     - Functional view (uW)
     - Shift view (uW)
   * - SS
     - 13.457
     - 515.6
     - 649.322
     - 644.5
     - 1,822.879
     - 1,966.959
   * - TT
     - 1.025
     - 515.6
     - 90.106
     - 644.5
     - 1,251.231
     - 1,270.551
   * - FF
     - 0.624
     - 515.6
     - 56.630
     - 644.5
     - 1,217.354
     - 1,229.060

The shift views are higher because ``scan_en`` and ``test_mode`` are held at 1, which changes the state of the
scan flops and clock gates. Note that the nine SRAMs are counted at 128.9 uW each from their typical view at every
corner, which is 59% to 95% of each figure, so the leakage is an estimate until the real macros' views replace
them. The standard cells alone agree with the power by state: 0.001 mW on VDD and 0.090 mW on VDD_SR at TT, as
in the peak window. In the idle state the solver's cells leak 0.114 mW instead, because they sit in the idle run's
states with the clock stopped rather than at the timer's probabilities. A standby budget at TT should therefore
take the idle row above for the standard cells and add the SRAMs' leakage from this table.

The views carry no internal or switching power. The layout tool's timing model holds arcs, checks, loads and
limits only, and the tool has no command that writes a power group into a Liberty file. The SoC's power budget
takes the dynamic power from the power by state above.

Switching VDD_SR
~~~~~~~~~~~~~~~~

VDD_SR is off after SoC power-on. ``pmic_req`` is low during a power-on reset, and the block raises it by itself
once both resets are released, because POWER.on resets to 1. The PMIC must behave as follows:

- It turns VDD_SR on when ``pmic_req`` rises and raises ``pmic_ack`` once the rail is within its tolerance.
- It may turn VDD_SR off when ``pmic_req`` falls, and lowers ``pmic_ack`` no later than the rail starts to fall.
- It keeps VDD_SR on while ``pmic_req`` is high, which ``test_mode`` forces.

The handshake is a level pair on the south edge. ``pmic_req`` leaves a ``pclk`` flop through an OR with
``test_mode``, and ``pmic_ack`` passes two ``pclk`` flops, so ``pmic_ack`` needs no timing relation to ``pclk``
and may answer after any delay. The interface specification (Power sequence) gives the timing:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Block
   * - Before raising ``pmic_req``
     - Waits until ``pmic_ack`` has been sampled low at two successive ``pclk`` edges, so a late acknowledge of
       an earlier power-down is never taken as an answer
   * - ``pmic_ack`` rises
     - Resets the solver for 18 ``clk`` edges with its clock running, releases the isolation, and shows the
       solver ready in STATUS within 16 ``pclk`` cycles
   * - Power-down requested
     - Lowers ``pmic_req`` within 8 ``pclk`` cycles after the solver becomes unavailable, and does not wait for
       ``pmic_ack`` to fall
   * - ``presetn`` alone
     - Keeps ``pmic_req`` during the reset, lowers it after the release and then powers up again, so the PMIC
       sees a full off and on cycle

The SoC may stop ``clk`` between bursts, because the power sequencer runs on ``pclk``. Note that every step of
a power sequence that acts on the solver (its reset, clock gate and isolation) waits for ``clk`` edges, so a
power-up or power-down does not complete while ``clk`` is stopped. APB reads of the statistics registers and
writes of the configuration also wait for ``clk``, since they are copied across the crossing.

Seen from software, a ranging burst runs as follows:

1. Write CONFIG (``d``) and THRESHOLD, if they differ from the last burst.
2. Set POWER.on (it is set after reset). STATUS shows the sequencer state, and IRQ_STATUS.power is set when
   the solver is ready. No job is started before that, but capture keeps accepting CSI, and the last beat of a
   measurement is held until the solver can take it.
3. Stream measurements. Each result arrives on the result port with its sequence number, and the result
   interrupt may be enabled.
4. Clear POWER.on at the end of the burst. A running job finishes and its result enters the result register
   first, then the solver is isolated, its clock is stopped, its reset is asserted and ``pmic_req`` falls.
   IRQ_STATUS.power is set again when the sequence is complete.

If the result port is held off with ``res_ready`` low and the register already holds a word, the power-down
waits for it.

Isolation
---------

Every solver output passes an AND clamp in the top before it reaches always-on logic, so each is clamped to 0.
No solver output is active low.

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

The enable is the output of one buffer, ``u_iso_gate``, the gated isolation enable (1 = clamped). It comes from
the sequencer's isolation register on ``clk``, forced inactive by ``test_mode``. The sequencer asserts it before
the solver's clock stops and releases it only after the solver reset has ended, so no unknown value from an
unpowered or unreset solver reaches the always-on logic.

In the final layout of the release 1.8 run (commit 435caba) the enable reaches 72 AND cells, which a query of
the DEF found by following it from ``u_iso_gate`` through its buffers and inverters. Seven stand in the channel
west of the solver (cell origins at x 21.3 to 21.5 um, y 117.5 to 119.3 um), where the capture read enable and
address leave the partition, and 65 in the south band (x 70.2 to 106.1 um, y 16.2 to 18.1 um), beside the result
register. All of them are outside the solver's outline. The same run's power benches counted the final
netlists again: 72 cell inputs on the enable behind ``u_iso_gate``, and 77 cells that read the solver's outputs
directly, each of them an AND or NOR clamp, which the benches watch in every power state.

The UPF names these clamps as the isolation of the solver's outputs (clamp value 0, location parent, on the
signal ``isolate``), and implementation must insert no further isolation cells. The solver's inputs are driven
from VDD at the same voltage and need no isolation.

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

Each reset must be held low across at least 3 edges of ``clk`` and 3 edges of ``pclk``, with both clocks
running (interface specification, Resets). At SoC power-on both must be asserted until VDD and both clocks are
stable. The solver's own reset is driven by the sequencer and needs nothing from the SoC.

A reset of one domain alone has these effects, seen from the SoC:

- ``rst_n`` alone discards every buffered measurement and any running job, and restarts the sequence numbers.
  The register settings are kept. The solver is reset again with its clocks running before the next job.
- ``presetn`` alone returns the registers to their reset values. The solver is powered down and up again, and a
  job that was running is repeated once the solver is back, with the configuration it was taken with. The
  repeat is counted in the REPEATED register.

Clock insertion
---------------

``clk`` (1 GHz, or 900 MHz in the earlier grade) enters on the west edge at mid-height, next to the CSI controls.
Its tree drives the top's clock gates (one for each register group that loads on an event, and one for each port
of the capture SRAMs), the solver's root clock gate, which stands in the south band below the solver's clock pin,
and the 41 registers that watch an input or a handshake in every cycle. ``pclk`` (200 MHz) enters on the south
edge with the APB. The two clocks are asynchronous, and every crossing inside the block is synchronized. The
gates close whenever their registers or SRAM ports have nothing to load, and the root gate whenever no job is
running, so the SoC need not gate ``clk`` to meet the idle power target.

The SoC's tree should take each clock port as a sink with the insertion below. We measured it with ``make
clock-insertion`` on the final layout of the release 1.8 run (commit 435caba), in one timing session per corner:
the top's final netlist with its final SPEF, the kit's Liberty and the solver's Liberty view of that corner,
``constraints/toa_top_func.sdc``, and propagated clocks. The figures are the rise arrivals from each port to the
clock pins of the top's registers (859 on ``clk``, 107 on ``pclk``), without the SDC's 5% derates. Min is the
earliest early arrival, max the latest late arrival, and mean the mean over the pins of the midpoint between early
and late.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 14 14 38

   * - Clock
     - Corner
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - With the 5% derates, min and max (ps)
   * - ``clk``
     - SS
     - 215.8
     - 237.8
     - 262.7
     - 205.1, 275.8
   * - ``clk``
     - TT
     - 154.9
     - 169.0
     - 183.4
     - 147.2, 192.6
   * - ``clk``
     - FF
     - 120.8
     - 130.3
     - 141.2
     - 114.7, 148.3
   * - ``pclk``
     - SS
     - 63.1
     - 67.3
     - 72.2
     - 59.9, 75.8
   * - ``pclk``
     - TT
     - 44.4
     - 47.4
     - 50.8
     - 42.2, 53.4
   * - ``pclk``
     - FF
     - 34.1
     - 36.5
     - 39.1
     - 32.4, 41.1

The insertion does not depend on the grade. Release 1.4 read 225.9, 254.6 and 277.4 ps on ``clk`` at SS on the tree
that release 1.8's layout replaced, release 1.3 237.0, 267.5 and 288.6 ps, release 1.2 248.0, 277.3 and 312.7 ps,
release 1.1 229.4, 267.7 and 337.3 ps, and release 1.0, with no gates in the top, 181.5, 200.3 and 221.0 ps. Since
release 1.2 the tree builder balances the registers behind the top's gates against the 41 on the root, with no
buffer added after the tree, so the spread at SS fell from 108 ps to 65 ps (47 ps in release 1.8); sign-off holds
the registers on port paths within 5% of the period of their mean. The same sessions gave the arrival at the macro
clock pins, as midpoints without derates:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Capture SRAM read clocks, ``u_csi_mem0`` to ``u_csi_mem3``
     - 203.3 to 206.3
     - 140.4 to 143.7
     - 105.7 to 108.9
   * - Capture SRAM write clocks
     - 205.4 to 206.8
     - 142.1 to 143.7
     - 107.0 to 108.6
   * - Clock gates of the top and the solver's root gate, clock inputs
     - 82.2 to 180.5
     - 56.8 to 130.5
     - 42.6 to 102.1
   * - Solver ``clk`` pin
     - 122.7
     - 89.9
     - 71.3

The tree of the top takes the solver's pin as an ordinary sink, with no credit for the solver's own insertion
(the tree is built on views of the solver without their insertion arcs), and the solver's registers see the clock
later again. Those registers talk only to logic inside the top, through paths that the block's sign-off and the
flat timing of both levels cover (``runs/flat_timing.rst``), so the SoC needs only the top's figures.

Port budgets
------------

The constraints give every port a budget by mode. Each delay counts from the clock edge as it reaches the
register nearest the mean arrival of the top's own registers, not from the port. Sign-off finds that register
at each corner, and the hand-off SDCs name it.
So with the SoC's tree balanced to the mean insertion above, a neighbour's register on the same tree has the
budget from its own clock edge. Every input is driven by ``BUFx4_ASAP7_75t_R``, and every output sees 10 fF, or
20 fF on ``prdata``, ``pready``, ``pslverr`` and ``pmic_req``.

.. list-table::
   :header-rows: 1
   :widths: 34 9 29 28

   * - Ports
     - Clock
     - ``func`` and ``off``, max and min (ps)
     - ``shift``, max and min (ps)
   * - ``csi_valid``, ``csi_first``, ``csi_data`` in, ``csi_ready`` out
     - ``clk``
     - 450, 0
     - 2,750, 0
   * - ``res_ready`` in, ``res_valid``, ``res_data``, ``res_irq`` out
     - ``clk``
     - 500, 0
     - 2,750, 0
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``presetn`` in, ``prdata``, ``pready``,
       ``pslverr`` out
     - ``pclk``
     - 2,750, 0
     - 2,750, 0
   * - ``pmic_ack`` in, ``pmic_req`` out
     - ``pclk``
     - 2,750, 0
     - 2,750, 0
   * - ``scan_en``, ``scan_in[0]``, ``scan_in[7:2]`` in, ``scan_out[0]``, ``scan_out[7:2]`` out
     - ``clk``
     - 2,750, 0. Setup from ``scan_in`` is not timed
     - 2,750, 0
   * - ``scan_in[1]`` in, ``scan_out[1]`` out
     - ``pclk``
     - 2,750, 0
     - 2,750, 0

- The clocks run at 1,000 ps (``clk``, 1,111 ps in the 900 MHz grade) and 5,000 ps (``pclk``) in ``func`` and
  ``off``, and both at 10,000 ps in ``shift``. Their uncertainty is 30 ps for setup and 8 ps for hold on ``clk``,
  150 ps and 8 ps on ``pclk``.
- ``test_mode`` and ``scan_en`` are held at 0 by case analysis in ``func`` and ``off``, and at 1 in ``shift``. In
  the functional modes a scan input on ``clk`` reaches only unselected SI pins, so only its hold is timed.
- ``off`` is ``func`` with the gated isolation enable held asserted (case analysis on ``u_iso_gate/Y``), so no
  path leaves the solver.
- ``rst_n`` is bounded to 1,000 ps and ``presetn`` to 5,000 ps from the port, ignoring clock latency and with no
  hold check, because both are released through synchronizers. ``presetn`` also keeps the APB budget.
- Every crossing between ``clk`` and ``pclk`` inside the block is bounded to 1,000 ps with no hold check.

Slack at the ports
~~~~~~~~~~~~~~~~~~

We measured the slack of every group against its budget with ``make port-budgets`` on the final layouts of the
base's and the landscape derivative's release 1.8 runs (commits 435caba and 3fc217e), in one
timing session per mode and corner: the top's final netlist with its final SPEF, the kit's Liberty and the solver's
Liberty view of that corner, the mode's SDC, and propagated clocks. Setup is read at SS and hold at FF, with the
SDC's derates. Each figure is the worst slack over the paths from the group's inputs and to its outputs, and the
port where it lies is given in brackets. The derivative's layout is measured with ``make port-budgets
VARIANT=landscape``.

The base's budgets counted from these registers, the same that the hand-off SDCs of the release 1.8 run name. Arrivals
are rise arrivals with the SDC's derates, and the mean is that of the midpoints over the top's registers in the
same session (859 on ``clk``, 107 on ``pclk``):

.. list-table::
   :header-rows: 1
   :widths: 9 9 46 18 18

   * - Corner
     - Clock
     - Reference register, clock pin
     - Early and late (ps)
     - Mean of the registers (ps)
   * - SS
     - ``clk``
     - ``u_stats.phase_count[15]$_SDFF_PP0_/CLK``
     - 215.4, 259.6
     - 238.3
   * - SS
     - ``pclk``
     - ``u_regs.config_threshold[21]$_SDFFE_PP0P_/CLK``
     - 60.7, 74.2
     - 67.5
   * - FF
     - ``clk``
     - ``u_stats.latency[23]$_SDFFE_PP0P_/CLK``
     - 119.6, 141.2
     - 130.5
   * - FF
     - ``pclk``
     - ``u_regs.prdata[20]$_SDFFE_PP0P_/CLK``
     - 33.3, 39.9
     - 36.6

These are the registers of ``func`` and ``shift``. In ``off`` the ``clk`` budgets count from the same register at
SS and from ``u_capture.beat_data[58]$_DFF_P_/CLK`` at FF, whose midpoint lies within 0.1 ps of that above. Every
reference stands within 0.8 ps of the mean. On ``clk`` at SS the mean with the derates is 0.5 ps above that of the
clock insertion table, which is taken without them.

The derivative's budgets count from ``u_stats.latency_count[15]$_SDFFE_PP0P_/CLK`` at FF on ``clk`` (112.4,
131.8 ps; mean 122.1 ps), ``u_regs.u_config_sync.stage$_DFF_P_/CLK`` at FF on ``pclk`` (38.4, 45.2 ps; mean 41.8
ps), ``u_regs.u_core.repeated[5]$_SDFF_PP0_/CLK`` at SS on ``clk`` (210.2, 248.9 ps; mean 229.6 ps) and
``u_regs.prdata[9]$_SDFFE_PP0P_/CLK`` at SS on ``pclk`` (72.2, 86.3 ps; mean 79.2 ps).

Slack in ``func``, ``clk`` at 1,000 ps and ``pclk`` at 5,000 ps:

.. list-table::
   :header-rows: 1
   :widths: 20 21 19 21 19

   * - Ports
     - Setup at SS, base (ps)
     - Setup at SS, derivative (ps)
     - Hold at FF, base (ps)
     - Hold at FF, derivative (ps)
   * - CSI
     - +123.7 (``csi_first``)
     - +172.4 (``csi_first``)
     - +26.7 (``csi_valid``)
     - +18.5 (``csi_data[20]``)
   * - Results
     - +187.5 (``res_data[20]``)
     - +181.6 (``res_data[52]``)
     - +31.8 (``res_ready``)
     - +28.3 (``res_ready``)
   * - APB and ``presetn``
     - +1,194.4 (``paddr[6]``)
     - +1,198.5 (``paddr[6]``)
     - +21.3 (``pwdata[31]``)
     - +22.2 (``pwdata[23]``)
   * - PMIC
     - +1,868.7 (``pmic_req``)
     - +1,857.9 (``pmic_req``)
     - +29.9 (``pmic_ack``)
     - +33.7 (``pmic_ack``)
   * - Scan on ``clk``
     - not timed
     - not timed
     - +26.8 (``scan_in[0]``)
     - +31.6 (``scan_in[5]``)
   * - Scan on ``pclk``
     - +1,937.9 (``scan_in[1]``)
     - +1,938.6 (``scan_in[1]``)
     - +29.2 (``scan_in[1]``)
     - +26.1 (``scan_in[1]``)

Slack in ``shift``, both clocks at 10,000 ps:

.. list-table::
   :header-rows: 1
   :widths: 20 21 19 21 19

   * - Ports
     - Setup at SS, base (ps)
     - Setup at SS, derivative (ps)
     - Hold at FF, base (ps)
     - Hold at FF, derivative (ps)
   * - CSI
     - +6,823.7 (``csi_first``)
     - +6,872.4 (``csi_first``)
     - +26.7 (``csi_valid``)
     - +18.5 (``csi_data[20]``)
   * - Results
     - +6,937.5 (``res_data[20]``)
     - +6,931.6 (``res_data[52]``)
     - +31.8 (``res_ready``)
     - +28.3 (``res_ready``)
   * - APB and ``presetn``
     - +2,109.9 (``presetn``)
     - +2,087.1 (``presetn``)
     - +21.3 (``pwdata[31]``)
     - +22.2 (``pwdata[23]``)
   * - PMIC
     - +6,934.7 (``pmic_ack``)
     - +6,921.6 (``pmic_ack``)
     - +29.9 (``pmic_ack``)
     - +33.7 (``pmic_ack``)
   * - Scan on ``clk``
     - +6,588.0 (``scan_out[5]``)
     - +6,484.5 (``scan_out[4]``)
     - +26.8 (``scan_in[0]``)
     - +31.6 (``scan_in[5]``)
   * - Scan on ``pclk``
     - +6,759.6 (``scan_out[1]``)
     - +6,891.3 (``scan_out[1]``)
     - +29.2 (``scan_in[1]``)
     - +26.1 (``scan_in[1]``)

- ``off`` reads as ``func`` at every group, except hold at ``res_ready``: +32.4 ps in the base and +28.9 ps in the
  derivative.
- Outside ``shift`` every scan output is held low and ``scan_en`` is held by case analysis, so the ``clk`` scan
  group has only the hold of its inputs to time, and ``scan_out[1]`` is not timed. In ``shift``, ``pmic_req`` is
  held high by ``test_mode`` and is not timed.
- In ``shift`` the APB group's setup is that of ``presetn`` against its 5,000 ps bound from the port.
- The tightest port is ``pwdata[31]`` in the base, at +21.3 ps of hold in every mode, and ``csi_data[20]`` in the
  derivative, at +18.5 ps. The tops' sign-off in the same runs read a port skew of 17.1 ps and 13.2 ps at SS
  against the limit of 50 ps.

Scan chains
-----------

The block has eight mux-D chains, each inside one power domain and one clock domain. The lengths below are those
of the stitch step in the placement logs of both levels in the release 1.8 run (commit 435caba,
``build/toa_top/3_place.log``, ``build/toa_solver/3_place.log``), the same as that run's scan shift simulation
counted on the final netlists:

.. list-table::
   :header-rows: 1
   :widths: 30 24 12 14 20

   * - Ports
     - Chain
     - Clock
     - Domain
     - Flops
   * - ``scan_in[0]``, ``scan_out[0]``
     - top chain 0
     - ``clk``
     - VDD
     - 857
   * - ``scan_in[1]``, ``scan_out[1]``
     - top chain 1
     - ``pclk``
     - VDD
     - 103
   * - ``scan_in[6:2]``, ``scan_out[6:2]``
     - solver chains 0 to 4
     - ``clk``
     - VDD_SR
     - 1,654 each
   * - ``scan_in[7]``, ``scan_out[7]``
     - solver chain 5
     - ``clk``
     - VDD_SR
     - 1,649

- Shifting needs ``test_mode`` and ``scan_en`` at 1 and both clocks at 100 MHz. ``test_mode`` forces the
  isolation inactive, ``pmic_req`` high, the solver reset released and every clock gate open. The test
  controller must keep ``test_mode`` high for the whole scan session, and the PMIC must keep VDD_SR on while
  ``pmic_req`` is high. ``test_mode`` must be low in functional operation, where every ``scan_out`` bit is 0.
- The kit's scan flop has only QN, so a chain of odd length (chains 0, 1 and 7) returns the complement of what
  entered it.
- The six flops of the three reset synchronizers have an asynchronous clear and stand in no chain.
- The constraints time the shift only. No capture mode is constrained.

The scan shift simulation through all eight chains passed on the final netlists of both levels in the release
1.8 run. Every clock gate of both levels takes ``test_mode`` on its test enable, so the gated registers shift
with the rest. The SoC times its scan session from the top's shift views (see
`Hand-off views`_), whose setup and hold carry the SDC's 5% derates while their clock to output does not, so the
SoC applies its own derate there. The views hold for propagated clocks: with ideal clocks the timer moves the
model's clock by its clock-tree arcs.

Hand-off views
--------------

``make views`` builds the views of the final layouts into ``build/views/``, and ``make views-check`` reads each
one back (``runs/views.rst``). They are written at 1 GHz: the SDCs give ``clk`` at 1,000 ps, and every Liberty
view was timed from them. The 900 MHz grade uses the same files with ``clk`` at 1,111 ps in the SoC's own
constraints, since the views' delays and checks do not depend on the period; the port budgets are in ps and are
the same in both grades. They are:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``gds/toa_top.gds``, ``gds/toa_solver.gds``
     - The top with the solver merged in as the cell of its block, and the solver alone
   * - ``lef/toa_top.lef``, ``lef/toa_solver.lef``
     - The top's abstract, with signal pins on the outline, obstructions on M1 to M7, and the M8 and M9 straps
       of VDD, VDD_SR and VSS as supply pins; the solver's abstract for reference
   * - ``lib/toa_top_SS.lib``, ``_TT``, ``_FF``
     - The top's timing model in the functional mode at each corner, with arcs against ``clk`` and ``pclk`` and
       the leakage by rail; the solver's models beside them, with its leakage
   * - ``lib/toa_top_shift_SS.lib``, ``_TT``, ``_FF``
     - The top's timing model in the shift mode at each corner (``test_mode`` and ``scan_en`` at 1, both clocks at
       100 MHz), with setup and hold at every ``scan_in`` bit and clock to output at every ``scan_out`` bit on the
       chain's own clock. It is built on a shift-mode model of the solver, which is not handed off
   * - ``verilog/toa_top.v``, ``toa_top.pg.v``, ``toa_solver.v``, ``toa_solver.pg.v``
     - The final netlists of both levels, plain and with supply pins
   * - ``spef/toa_top.spef``, ``spef/toa_solver.spef``
     - The final extraction of each level, one file for every corner, because the kit's extraction rules hold a
       single RC model
   * - ``sdc/toa_top_func.sdc``, ``_off``, ``_shift``
     - The constraints of each mode as sign-off reads them, every exception with its reason, headed by the port
       reference registers of each corner
   * - ``upf/toa_top.upf``
     - The power intent of both domains
   * - ``MANIFEST``
     - The commit, whether the tree was clean, notes on what the views rest on, and the SHA-256 of every file

The SoC uses them as follows:

- The floorplan places the LEF abstract in R0 and connects the supply pins from the bumps above (see
  `Power hookup`_).
- The SoC's timing takes the top's Liberty of each corner for the block, and the shift view of each corner for
  the scan session. Its power flow reads the leakage of the functional views (see `Leakage in the Liberty
  views`_). For a flat check across the boundary, the
  two netlists are read with the top's SPEF and the solver's SPEF under ``u_solver``, as our flat timing does.
- A block-level timing session reads a mode's SDC after setting ``::view_corner`` to SS, TT or FF, which picks the
  reference registers of that corner. Without it the SDC takes SS.
- The SoC's power intent includes the UPF, whose isolation is the block's RTL clamps.
- The GDS merge takes the top's GDS, which already holds the solver. The nine SRAMs are kit abstracts without
  layout, so their cells (``fakeregfile_128x64``, ``fakeram_256x64``) hold no layout in either GDS and must be
  replaced by the real macros.
- LVS at the SoC takes the netlists with supply pins.

Spare cells
-----------

Both levels carry clusters of unused cells for a metal-only fix after tape-out. Each cluster holds one cell of
each kind below on three neighbouring rows, about 2.6 um wide, with every input on the cluster's own TIEHIx1
and every output open. Tying every input high holds the register's RESETN and SETN inactive and its clock
still. The spares are placed and fixed at the floorplan, before global placement, and are dont_touch through
every repair, so each stands at the end exactly where the floorplan put it. They are in the hand-off netlists
(``spare_<cluster>_<kind>``, tie nets ``spare_<cluster>_high``) and in no scan chain.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Kind
     - Cell
     - Use
   * - ``inv``, ``buf``
     - INVx1, BUFx3
     - Polarity, a select's complement, buffering and delay
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - NAND2x1, NOR2x1, AND2x2, OR2x2
     - A term added to or taken from an enable; AND2 is the top's clamp function
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - Two terms of an enable in one cell
   * - ``xor2``
     - XOR2x2
     - A compare bit or a conditional inversion
   * - ``ao22``
     - AO22x1
     - A two-input multiplexer with the spare inverter on its select (the kit has no multiplexer cell)
   * - ``dff``
     - DFFASRHQNx1
     - A new register; the kit's register with asynchronous reset and set, as in the reset synchronizers
   * - ``icg``
     - ICGx2
     - The design's clock gate, for a new gated register or group
   * - ``tie``
     - TIEHIx1
     - The cluster's tie, on the level's own rail

All are of the regular threshold flavour and of the sizes that the rest of the design uses most. Larger drives
are not offered, since a fix reaches a few loads within 20 um. No scan flop is offered, since a register
stitched into a chain by metal would change the chain's order and the test patterns, so an ECO register is
unscanned. The SDFH scan flop has no reset, and the design sets its registers through gates, which the
DFFASRHQNx1 with its reset and set tied and a spare gate on D does too. The top's spares are on VDD, outside
the solver's region, and the solver's on VDD_SR.

Figures of the release 1.8 run (commit 435caba, ``make spare-check``):

============================== ===================== =====================
Figure                         toa_top               toa_solver
============================== ===================== =====================
Clusters                       11                    56
Cells with ties                143                   728
Share of placed cells          2.40% (2.21% untied)  1.17% (1.08% untied)
Area                           19.41 um2             98.79 um2
Leakage at TT (state average)  23.0 nW               117.0 nW
Largest distance to a kind     18.68 um              15.18 um
============================== ===================== =====================

The distance is from the centre of any register or logic cell to the centre of the nearest spare of each kind.
The top's share is over its bound of 2%, as the open items say: its logic lies in a west column and a south band
330 um long, which takes 11 clusters. Of the 77 cells on the solver's outputs in the top, clamps among them, none
lies more than 16.19 um from a cluster. Clusters by the lower-left corner of their register, in um from each
level's own origin (the solver's origin is at (23.328, 19.44) um in the top):

- ``toa_top``: ``spare_00`` (11.934, 42.120), ``spare_01`` (11.934, 70.470), ``spare_02`` (10.854, 100.440), ``spare_03``
  (11.934, 162.270), ``spare_04`` (10.854, 194.940), ``spare_05`` (12.258, 14.580), ``spare_06`` (16.254,
  130.950), ``spare_07`` (35.262, 9.450), ``spare_08`` (61.236, 9.450), ``spare_09`` (88.236, 9.450), ``spare_10``
  (115.884, 9.450)
- ``toa_solver``: ``spare_00`` (7.884, 9.990), ``spare_01`` (7.884, 136.350), ``spare_02`` (8.856, 45.900), ``spare_03`` (8.856,
  117.180), ``spare_04`` (9.882, 27.000), ``spare_05`` (9.882, 82.620), ``spare_06`` (9.882, 181.170),
  ``spare_07`` (10.854, 63.720), ``spare_08`` (10.854, 151.740), ``spare_09`` (10.854, 167.400), ``spare_10``
  (11.880, 99.900), ``spare_11`` (22.842, 137.430), ``spare_12`` (23.868, 11.070), ``spare_13`` (26.136, 115.560),
  ``spare_14`` (26.136, 178.470), ``spare_15`` (27.864, 46.170), ``spare_16`` (27.864, 85.860), ``spare_17``
  (27.864, 158.760), ``spare_18`` (29.862, 27.540), ``spare_19`` (29.862, 65.880), ``spare_20`` (35.856, 101.520),
  ``spare_21`` (36.882, 143.100), ``spare_22`` (37.854, 122.310), ``spare_23`` (38.880, 177.390), ``spare_24``
  (40.878, 11.340), ``spare_25`` (44.874, 45.090), ``spare_26`` (46.872, 85.320), ``spare_27`` (46.872, 158.220),
  ``spare_28`` (47.844, 63.720), ``spare_29`` (48.816, 26.460), ``spare_30`` (51.840, 117.180), ``spare_31``
  (52.866, 177.660), ``spare_32`` (53.892, 139.320), ``spare_33`` (54.864, 100.980), ``spare_34`` (57.888, 9.720),
  ``spare_35`` (60.858, 43.200), ``spare_36`` (63.882, 24.570), ``spare_37`` (63.882, 81.810), ``spare_38``
  (63.882, 122.850), ``spare_39`` (63.882, 159.030), ``spare_40`` (64.854, 61.290), ``spare_41`` (66.852,
  178.740), ``spare_42`` (67.878, 102.870), ``spare_43`` (70.848, 141.750), ``spare_44`` (76.032, 9.180),
  ``spare_45`` (76.842, 162.000), ``spare_46`` (77.868, 42.930), ``spare_47`` (78.840, 24.570), ``spare_48``
  (78.840, 125.820), ``spare_49`` (80.892, 145.260), ``spare_50`` (80.892, 179.010), ``spare_51`` (94.878,
  45.360), ``spare_52`` (94.878, 162.270), ``spare_53`` (95.850, 125.550), ``spare_54`` (95.850, 144.720),
  ``spare_55`` (95.850, 179.550)

A fix uses them as ``make eco-rehearsal`` does (``runs/eco_rehearsal.rst``): it takes a spare's pins off its
tie, takes only a spare on its level's own rail (VDD in the top, VDD_SR in the solver), never reads a solver
output ahead of its clamp, clocks a new register from an ungated leaf, and changes only metal. Both levels' final
netlists then prove equal to the fixed RTL, register by register.

Landscape derivative
--------------------

Release 1.5 adds a derivative of the block for a slot of 2:1 with its long side south, the channel estimator
abutting the south edge. Its function, ports, registers, constraints, budgets, modes and sequences are the base's,
and every section above holds for it except for the figures below, which come from its release 1.8 run (commit
3fc217e, ``runs/release_1_8.rst``). ``make VARIANT=landscape views`` writes its hand-off views into
``build/views_landscape/``, with the same files and names as the base's.

- Outline: 235.872 x 118.8 um (28,021.6 um\ :sup:`2`), placed in R0. The solver partition is 220.32 x 77.76 um
  at (1.296, 38.88) on VDD_SR; the always-on region is the south band (y up to 36.72 um) with the four capture
  SRAMs standing in two facing pairs, and the east column (x from 223.776 um). The specification's Landscape
  derivative section gives every macro's place.
- Pins: ``csi_*`` on the south edge, each chain's bits under its SRAM pair, with ``clk``, ``rst_n`` and the CSI
  controls between the pairs near x 110 um; ``res_*`` on the north edge over the east column (x 224.5 to 234.8
  um); the APB, the PMIC handshake and the test ports on the east edge (y 33.0 to 53.2 um). The exact shapes are
  in ``lef/toa_top.lef`` of the derivative's views.
- Power: the same rails and grids. The SoC's bumps for it lie on a 40 um grid: VDD on a row over the band and a
  column over the east column (8 pads), VDD_SR over the solver (10), VSS on a lattice offset from the supply's
  (18), as ``signoff/toa_top_landscape.toml`` gives them. At 1.25 times the 1 GHz peak our own check reads 1.28%
  on VDD, 0.88% on VDD_SR and 1.94% on VSS, the VSS worst at a capture SRAM in the band (0.97% in the solver),
  and sign-off at the peak 0.55%, 0.23% and 0.58% at the top.
- Clock insertion (``make VARIANT=landscape clock-insertion``, as above): on ``clk`` at SS 208.6, 229.2 and
  243.2 ps (min, mean, max over the top's 859 registers, without derates), at TT 146.0, 160.5 and 171.2 ps, at FF
  109.2, 121.9 and 131.2 ps; on ``pclk`` at SS 75.4, 79.1 and 83.0 ps. The capture SRAMs' read clocks arrive at
  234.5 to 234.8 ps at SS and the solver's pin at 215.2 ps.
- Power by state at 1 GHz, on the final netlists: peak 21.535 mW, idle 0.441 mW (VDD 0.321, VDD_SR 0.120), VDD_SR
  off 0.302 mW; at 900 MHz peak 19.398 mW and idle 0.414 mW. No SRAM clock toggles in idle.
- Spare cells: 728 in the solver (56 clusters) and 234 in the top (18 clusters), with every kind within 13.69 um
  and 18.99 um of every register and logic cell; the top's share, 3.91%, is over the 2% asked for.
- Port slack: in the section Port budgets, beside the base's.

Memory derivative
-----------------

Release 1.7 adds a derivative of the block on 64-word register files: the SoC's memory compiler delivers 16
``fakeregfile_64x64`` and 2 ``fakeram7_256x32`` cuts in place of the base's 8 ``fakeregfile_128x64`` and one
``fakeram_256x64``. Its ports, registers, constraints' budgets, modes and sequences are the base's, and every
section above holds for it except for the figures below, which come from its release 1.8 run (commit f6029c6,
``runs/release_1_8.rst``). ``make VARIANT=rf64 views`` writes its hand-off views into ``build/views_rf64/``, with the
same files and names as the base's. Its UPF, ``upf/toa_top.upf`` among the views, ties the 18 cuts' supply pins to
their rails: the eight capture cuts to VDD and VSS, the solver's ten to VDD_SR and VSS.

- Outline: 143.424 x 231.120 um (33,148.2 um\ :sup:`2`), placed in R0. The solver partition is 104.976 x 209.520
  um at (37.152, 19.44) on VDD_SR. The always-on region is the west column (x up to 34.28 um), with the eight
  capture cuts in four facing pairs, and the south band (y up to 16.08 um). The specification's Memory derivative
  section and ``doc/rf64.rst`` give every macro's place.
- Pins: the base's, in order and place, with the east edge's ``res_*`` pins moved out to the wider die's edge at
  the same heights. The exact shapes are in ``lef/toa_top.lef`` of the derivative's views.
- Power: the same rails. The SoC's bumps lie on a 40 um grid: VDD over the column and the band (9 pads), VDD_SR over
  the solver (15), VSS on a lattice 7.4 um across and 20 um up from the supply's, with its last column over the
  solver's regfile cuts (20 pads), as ``signoff/toa_top_rf64.toml`` gives them. At 1.25 times the 1 GHz peak, with
  16 cuts clocked at 4 mW, our own check reads 1.93% on VDD (at ``u_csi_mem1.u_cut1``), 0.84% on VDD_SR and 1.42% on
  VSS, and sign-off at the peak 0.92%, 0.38% and 0.61% at the top.
- Clock insertion (``make VARIANT=rf64 clock-insertion``): on ``clk`` at SS 224.1, 250.6 and 272.6 ps (min, mean,
  max over the top's 863 registers, without derates), at FF 124.1, 135.5 and 147.2 ps; on ``pclk`` at SS 72.3, 76.2
  and 80.9 ps. The capture cuts' read clocks arrive at 209.1 to 215.1 ps at SS and 106.7 to 112.9 ps at FF, and the
  solver's pin at 189.2 and 105.5 ps.
- Power by state at 1 GHz, on the final netlists: peak 21.986 mW, idle 0.442 mW (VDD 0.326, VDD_SR 0.115), VDD_SR
  off 0.293 mW; at 900 MHz peak 19.804 mW and idle 0.414 mW. No cut's clock toggles in idle.
- Spare cells: 728 in the solver (56 clusters) and 169 in the top (13 clusters, one under the solver's control
  pins), with every kind within 15.39 um and 19.35 um of every register and logic cell; the top's share, 2.62%, is
  over the 2% asked for.
- GDS: the 18 cuts are kit abstracts without layout, so their cells hold no layout in either GDS and must be
  replaced by the real macros, as the base's.

Estimates
---------

Two kinds of figure in these notes and in the block's sign-off rest on models that are not final, and are
estimates:

- All nine SRAMs are kit abstracts with a typical-only Liberty view, which the constraints of both levels derate
  by 10%. Estimates are every timing path through them (the CSI writes into the capture SRAMs, the capture read
  round trip into the solver, every SRAM path inside the solver), the top's Liberty arcs that pass them, hold at
  FF (the typical view stands in there too), the insertion at the capture SRAM pins above, and every power and IR
  figure, in which each active SRAM is counted at the specification's 4 mW.
- The top sees the solver only through its abstract (its LEF and its Liberty at each corner, written from its
  final layout). Estimates are the top's own sign-off slack on paths into and out of ``u_solver``, the top's
  Liberty views, the load of the solver's clock pin in the insertion figures, and the top's IR drop in sign-off,
  where the solver is one load at its centre, at the solver's own sign-off power over the peak window (23.5 mW
  at 1 GHz in the release 1.3 run, 20.9 mW at 900 MHz in release 1.2). Our own IR check instead draws the
  solver's current at each joint of its M7 pins to the top's grid, as the solver's own run draws it. The flat
  timing of both netlists in the release 1.8 run (commit 435caba, our own check) read +31.5 ps of setup at SS
  at 1.000 ns and +142.5 ps at 1.111 ns, and +10.2 ps of hold at FF. It checks the boundary without the
  abstract, but still on the SRAM models.
- The power by state comes from netlist runs without cell delays, so glitch power is left out, and from
  windows of the testbench's own runs, so a workload with other spacing draws otherwise.

Open items
----------

These stand open in the README:

- The design is 58,881 cells at synthesis (55,631 and 3,250) against the plan's 48,000, mostly in the lanes'
  multipliers and the Jacobi and pivot units.
- Seven mutants of the solver's draw and five of the top's survive, none of them one that a test at the ports
  could show; the reasons are in ``runs/mutants.rst``.
- The Liberty views carry leakage by rail but no internal or switching power, which the layout tool's timing
  model cannot hold. The section Power by state gives the block's dynamic power instead.
- The top's spare cells are 2.40% of its placed cells, over the share of 1% to 2% that the spares were asked for,
  because 11 clusters are the fewest that reach every cell of its long column and band within 20 um.
  The derivative's top is at 3.91%, with 18 clusters along its band and column, and the memory derivative's at
  2.62%, with 13.
- An ECO register is unscanned: no scan flop is offered as a spare.
