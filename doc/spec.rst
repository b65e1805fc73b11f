Firozabad-TOA specification
===========================

Firozabad-TOA is the super-resolution time-of-arrival engine of a Wi-Fi positioning SoC, built in ASAP7 for a
1 GHz core clock. SoCs of the earlier grade run the same layout at 900 MHz. It takes channel state information
(CSI) from the channel estimator, forms a spatially smoothed covariance matrix, diagonalizes it with a cyclic
Jacobi eigensolver, scans delay bins against the signal subspace and reports the earliest path as one 64-bit
result word. The solver sits on its own rail (VDD_SR), which the PMIC switches off between ranging bursts.

The block has two levels. ``toa_top`` is always on and holds capture, registers, the power sequencer, the result
register and the isolation clamps. ``toa_solver`` is a hardened partition on VDD_SR. Everything seen at the
ports of ``toa_top`` (ports, protocols, registers, resets and their lengths, the result word) is specified in
the interface specification. The arithmetic of the solver phases is specified in "Jacobi eigensolver, pivot unit
and lane array" and in "Solver phases: covariance, subspace select, scan and detection".

Data flow
---------

The estimator sends 128 beats a measurement, 64 tones of training field 0 and then 64 of field 1. Each 96-bit
beat carries one tone from all four receive chains. Capture writes chain c into its own two-port SRAM
(``u_csi_mem0`` to ``u_csi_mem3``), two tones a word, into one of two buffer halves. When the last beat of a
measurement is accepted, the solver takes that half and runs five phases in order on one shared complex
multiply-accumulate array. Capture fills the other half meanwhile. The result passes the clamps into the
always-on result register and leaves with an interrupt, on the east edge of the base layout and on the north
edge, over the east column, of the landscape derivative.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Phase
     - Work
     - SRAMs used
   * - Covariance
     - Forward-backward smoothed 16 x 16 covariance over 8 sequences (4 chains x 2 fields) of 49 subarrays,
       block-normalized and packed. V is set to identity.
     - capture (read), covariance, eigenvector
   * - Jacobi
     - 4 cyclic-by-rows sweeps of 120 rotations, angles from the CORDIC pivot unit
     - covariance, eigenvector
   * - Subspace select
     - The ``d`` largest diagonal entries (``d`` = 1 to 4, from a register)
     - covariance (column copies), eigenvector
   * - Scan
     - 256 coarse bins, then 64 fine bins at 1/16 spacing around the earliest qualifying coarse peak
     - covariance (the copied columns), eigenvector, scan
   * - Detect
     - Earliest qualifying coarse peak, fine peak, three-point parabolic interpolation, result word
     - scan

The covariance is computed with the first row summed directly and the other entries by the diagonal recursion
R[i+1][j+1] = R[i][j] + x[49+i] x*[49+j] - x[i] x*[j], summed over the 8 sequences. The recursion is exact in
integer arithmetic, so the model and the RTL agree bit for bit. The direct sum of every entry would take about
13,300 cycles and break the budget.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The interface specification defines the latency, from the acceptance of a measurement's last beat to its
``res_valid``, and its limit of 30,000 ``clk`` cycles for every measurement. The data flow keeps every
measurement within one solve time of its last beat.

- The first 127 beats of a measurement fill the free half while the solver works on the other.
- The 128th beat is held off by ``csi_ready`` until the solver can take its half. It is accepted in the cycle
  in which the solver starts, so a measurement never waits in a full buffer.
- ``csi_ready`` can therefore stay low on a final beat for up to one solve time.

The testbench's sustained workload measures this latency over every measurement and prints the largest value.

Numeric formats and rounding
----------------------------

We keep every step in integers, so that the reference model is the arithmetic of the RTL. The table below
summarizes the formats at the unit boundaries. The solver documents give each shift, rounding and saturation.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Quantity
     - Format
   * - CSI sample
     - 12-bit two's complement I and Q. A capture word holds tone 2t in bits [23:0] as {Q, I} and tone 2t+1 in
       [47:24]. Bits [63:48] are zero. Word address in a half is field x 32 + tone / 2, and address bit 6
       selects the half.
   * - Covariance sums
     - Exact. F[i][j] = R[i][j] + conj(R[15-i][15-j]), without halving.
   * - Normalization
     - m is the largest of max(\|re\|, \|im\|) over the 136 upper entries, and s = max(0, bitlen(m) - 19).
       Each component is stored as (v + 2\ :sup:`s-1`) >>> s when s > 0. Stored values lie within
       -2\ :sup:`19` to 2\ :sup:`19` (rounding can reach the upper end), which leaves three guard bits for
       Jacobi growth. s is reported in the result word.
   * - Complex SRAM entry
     - {16'b0, im[23:0], re[23:0]}. Covariance entry {i, j} (i <= j) at bank (i + j) mod 2, address
       {i[3:0], j[3:1]}. V[i][j] at bank i mod 2, address {j[3:0], i[3:1]}.
   * - Eigenvectors
     - 24-bit components, 1.0 = 2\ :sup:`22`. V starts as identity.
   * - Coefficients
     - Rotation, phase and steering values are 18-bit signed, 1.0 = 2\ :sup:`16`. A rounded lane product is
       (S + 2\ :sup:`15`) >>> 16, saturated to 24 bits. Accumulation is exact in 48 bits.
   * - Scores
     - 32-bit unsigned, saturating. Two a scan SRAM word, even bin in [31:0]. Coarse bins at words 0 to 127,
       fine bins at words 128 to 159.

Delay grid
~~~~~~~~~~

Delays are phase steps on a circle of 4096 steps per tone. Coarse bin b (0 to 255) is step 16b. Around the
earliest qualifying coarse peak b0, fine bin k (0 to 63) is step 16(b0 - 2) + k, modulo 4096. Bins are
circular, so bin 255 neighbours bin 0. The result word reports the delay in 1/1024 of a coarse bin, with the
fine peak interpolated to 1/64 of a fine bin, as the interface specification gives. One coarse bin is 1/256 of the
unambiguous delay range, which is the inverse of the tone spacing.

Cycle budget
------------

The reference model carries a cycle model of each phase for 3, 4 and 5 lanes (``python3 -m model.cycles``). It
takes each phase from its unit model's own cycle function and keeps a budget for sequencing. The solver starts in
the cycle that accepts the last beat, so the total is the latency of a measurement.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - Phase
     - 3 lanes
     - 4 lanes
     - 5 lanes
     - Derivation
   * - Covariance
     - 4,483
     - 2,387
     - 2,387
     - A lane takes one chain, so 3 lanes need two passes and a fifth lane is idle
   * - Jacobi
     - 16,990
     - 16,630
     - 16,630
     - 480 rotations at 30 cycles, with column loads and write-backs at each row change
   * - Subspace select
     - 47
     - 47
     - 47
     - Diagonal reads, eigenvector cache load and pipeline
   * - Scan
     - 10,288
     - 5,168
     - 5,168
     - 320 bins of 16 cycles, a lane an eigenvector, so 3 lanes need two passes at d = 4
   * - Detect
     - 181
     - 181
     - 181
     - Coarse and fine peak search and a 7-bit restoring division
   * - Sequencing and margin
     - 600
     - 600
     - 600
     - Budget
   * - Total
     - 32,589
     - 25,013
     - 25,013
     - Limit 30,000

A rotation first multiplies column q of R and V by the phase factor that makes R[p][q] real, then applies the
real rotation, 90 lane-cycles in all. Its period is the longer of the pivot loop's 30 cycles and three cycles for
each of the column positions that a lane handles (10 at 3 lanes, 8 at 4 and 5). The pivot unit runs two CORDIC
micro-rotations a cycle to meet timing at the slow corner, and that sets the 30-cycle period. The schedule and
the pivot loop are given in "Jacobi eigensolver, pivot unit and lane array". The loop must stay within 32 cycles
from reading a rotation's pivot elements to its first rotated write.

The covariance and scan schedules give each lane one chain or one eigenvector, and the Jacobi period is set by the
pivot loop from 4 lanes on. So 5 lanes gain nothing and 3 lanes need two passes. We therefore take ``LANES`` = 4.
At 3 lanes the total is 32,589 and misses the limit.

Floorplan
---------

The die is a rectangle of aspect 1.6:1 with its long side on the west. The solver partition is sized first, at a
starting utilization of 53%, and the top is the smallest rectangle of that aspect whose north-east corner holds
it. The cell areas come from synthesis of the current RTL, with every flop counted at the size of its scan twin
(SDFH for DFFHQN). The floorplan scripts compute the same figures from the netlist they read. The outlines of
release 1.2, sized that way for its netlists, stand in ``flow/outline.tcl`` as frozen, and a netlist that would
need more at 53% stops the floorplan. Each level's configuration holds its die area as a goal.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Item
     - Value
     - Derivation
   * - Solver cells at scan flop size
     - 8,861 um\ :sup:`2`
     - 55,740 cells, 9,921 of them flops
   * - Solver SRAMs
     - 1,826 um\ :sup:`2`
     - 4 x 8.36 x 33.6 plus 16.72 x 42.0
   * - Solver area at 53%
     - 20,164 um\ :sup:`2`
     - SRAMs counted as utilized area
   * - Top margins across and up
     - 24.32, 19.32 um
     - West column 20, south band 15, 2.16 gap around the solver, two 1.08 die margins
   * - Solver partition
     - 106.704 x 190.080 um
     - (W - 24.32)(1.6 W - 19.32) = 20,164, snapped to 0.432 um across and 2.16 um up
   * - Top die
     - 131.328 x 211.680 um
     - Solver plus margins, height 1.6 times the width, snapped the same way (27,799.5 um\ :sup:`2`)
   * - Top cells at scan flop size
     - 539 um\ :sup:`2`
     - 3,391 cells, capture SRAMs 1,124 um\ :sup:`2` besides

Synthesis counts 59,131 cells in both levels (55,740 and 3,391), still above the 48,000 planned. Release 1.0 had
81,300, mostly in the Jacobi unit with its pivot unit and the covariance unit; release 1.2 took the solver from
77,767 to 55,740 cells with the same function (``runs/area_1_2.rst``), and the die followed. The solver's effective
utilization after snapping is 50.7%. The top's own logic fills only about 20% of the area around the solver,
because the solver sets the die. The corner of the solver sits on 0.432 um across and 2.16 um up, where sites,
rows and the M4 and M5 pin tracks of both levels meet.

Regions
~~~~~~~

- The west column (20 um wide, full height, VDD) holds the four capture SRAMs along the west edge, mirrored (MY)
  so that their pins face east, and the capture logic between them and the solver.
- The south band (15 um tall, east of the column, VDD) holds the registers, the power sequencer, the result
  register, the clamps and the solver's root clock gate.
- The solver partition sits in the north-east corner, with a 2.16 um channel around it for the clamps and
  boundary buffers. Its SRAMs stand at its east edge. The array sits in the middle with its CSI input muxes on
  its west side, where the capture read buses enter, and the pivot unit sits beside the covariance SRAMs.

Macros
~~~~~~

Macros keep orientation R0 or MY, so their pins stay on vertical edges on M4. Their blockages cover M1 to M4
only, so M5 to M7 route across them. The floorplan scripts find each macro by its master and instance name.

.. list-table::
   :header-rows: 1
   :widths: 30 12 28 30

   * - Instance
     - Orientation
     - Lower-left (um)
     - Coordinates
   * - ``u_csi_mem0`` to ``u_csi_mem3``
     - MY
     - (1.296, 15.12), (1.296, 62.64), (1.296, 112.32), (1.296, 159.84)
     - top die
   * - ``u_solver``
     - R0
     - (23.328, 19.44)
     - top die
   * - ``u_cov_mem0``, ``u_cov_mem1``
     - R0
     - (77.976, 47.52), (77.976, 81.12)
     - solver partition
   * - ``u_eig_mem0``, ``u_eig_mem1``
     - R0
     - (96.984, 47.52), (96.984, 81.12)
     - solver partition
   * - ``u_scan_mem``
     - R0
     - (88.56, 2.16)
     - solver partition

- The capture SRAMs are spread up the west edge at gaps of 14 to 17 um, chain 0 at the south end,
  each with its own CSI pins beside it.
- The scan SRAM stands in the solver's south-east corner with its pins facing the detector.
- The eigenvector pair stands against the solver's east edge, and the covariance pair west of it beyond a channel.
  Both stacks face west and stand on the scan SRAM.

Halos and channels follow from the pin counts. A regfile has 210 signal pins on its west edge, one every 0.16 um,
and the scan SRAM has 139.

- Pin sides keep 2.16 um (8 rows) free of cells, so the pins can fan out on M4 and drop in staggered vias before
  the first cell. Other sides keep 1.08 um (4 rows) for the vias of the M5 straps and the end taps.
- The eigenvector stack's pins face the back of the covariance stack. Each of its nets is lifted to M5 in the
  channel between the stacks, one track each, and carried west over the covariance stack on M6. So 210 M5 tracks
  at 0.048 um make the channel 10.08 um wide. Both SRAMs of the stack share it, because their pins lie at
  different heights.
- The covariance stack and the scan SRAM face the solver's logic directly and need no channel.
- Rows are cut out of every keep-out, so the taps and end caps land at the new row ends.
- The SRAM grids' halos end the core grid's M5 straps one halo above and below each SRAM, so the row whose rail
  lies on that line is cut too, beside the capture SRAMs in the top and across the regfile stacks in the solver.
  Its rail would have no via up over two strap pitches.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Edge
     - Pins
     - Placement
   * - West
     - ``csi_data``, ``csi_valid``, ``csi_first``, ``csi_ready``, ``clk``, ``rst_n`` (101)
     - Chain c's 24 bits beside ``u_csi_memc``. Controls, ``clk`` and ``rst_n`` between chains 1 and 2.
   * - South
     - APB, PMIC, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (103)
     - Along the south band
   * - East
     - ``res_*`` (67)
     - Lower east edge, beside the south band
   * - Solver west
     - ``csi_rd_*`` (263)
     - Facing the capture column
   * - Solver south
     - All other solver ports (121)
     - Facing the south band, west of the scan SRAM's pin halo

Pins on west and east edges use M4 and those on south edges M5. The west pins beside a capture SRAM have the
1.08 um die margin in which to rise above M4 and cross it.

Landscape derivative
~~~~~~~~~~~~~~~~~~~~

A derivative of release 1.4 fills an SoC slot of another shape: a rectangle of 2:1 with its long side south, the
channel estimator abutting the south edge. Its function, RTL, synthesis netlists and constraints are release
1.4's, and every target above holds on it except where this section gives its own. It is built with
``VARIANT=landscape`` from the same scripts, and its levels keep their names (``toa_top``, ``toa_solver``).

- Outline: at most 28,077.5 um\ :sup:`2` (53% starting utilization of the released synthesis, 27,799.5
  um\ :sup:`2`, plus 1% for the row and site grid), width twice the height within 2%. The die is 235.872 x 118.8
  um (28,021.6 um\ :sup:`2`, 1.985:1): 55 steps of 2.16 um up, and the width of the released area at 2:1 snapped
  up to the next 0.432 um step.
- Edges of the slot: CSI on the south edge (450 ps of input delay), the result and the interrupt on the north
  edge (500 ps of output delay), the APB and the PMIC handshake on the east edge (2.75 ns). The test ports stand
  with the APB on the east edge, ``clk`` and ``rst_n`` in the middle of the south edge.
- The capture SRAMs stand upright (R0 or MY), as in the base: turned flat, their M4 pins lie 24 nm from the ends
  of their own M4 supply bars, and the router reaches one pin in four cleanly. They stand in two facing pairs in a
  south band 35.64 um high, so the solver above them is 220.32 x 77.76 um and holds the released netlist at 62.6%
  starting utilization, not 53%; its floorplan stops above 63%.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Region
     - Extent (um)
     - Holds
   * - South band (VDD)
     - y 1.08 to 36.72, full width
     - ``u_csi_mem0`` and ``u_csi_mem1`` facing each other around a logic channel, ``u_csi_mem2`` and
       ``u_csi_mem3`` around another; capture, the CSI input registers, the read-port clamps, the solver's root
       clock gate, and toward the east the registers, power controller, statistics and PMIC logic
   * - Solver (VDD_SR)
     - x 1.296 to 221.616, y 38.88 to 116.64
     - ``u_solver``, R0
   * - East column (VDD)
     - x 223.776 to 234.792, y 36.72 to 117.72
     - APB and PMIC logic, the clamps of ``det_*`` and ``phase``, the result register and ``res_irq`` at its north
       end
   * - Channels
     - 2.16 um east of and under the solver
     - Clamps and buffers on the block's pins

.. list-table::
   :header-rows: 1
   :widths: 30 12 28 30

   * - Instance
     - Orientation
     - Lower-left (um)
     - Coordinates
   * - ``u_csi_mem0``, ``u_csi_mem2``
     - MY
     - (54.432, 2.16), (134.352, 2.16)
     - top die
   * - ``u_csi_mem1``, ``u_csi_mem3``
     - R0
     - (77.112, 2.16), (157.032, 2.16)
     - top die
   * - ``u_solver``
     - R0
     - (1.296, 38.88)
     - top die
   * - ``u_cov_mem0``, ``u_cov_mem1``
     - R0
     - (150.984, 8.64), (150.984, 42.24)
     - solver partition
   * - ``u_eig_mem0``, ``u_eig_mem1``
     - R0
     - (169.992, 8.64), (169.992, 42.24)
     - solver partition
   * - ``u_scan_mem``
     - R0
     - (202.176, 34.56)
     - solver partition

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Edge
     - Pins
     - Placement
   * - South
     - ``csi_*``, ``clk``, ``rst_n``
     - Chains 0 and 1 below the first pair's channel, 2 and 3 below the second's, controls, ``clk`` and
       ``rst_n`` between the pairs
   * - North
     - ``res_*`` (67)
     - Over the east column
   * - East
     - APB, PMIC, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Along the south band and the east column
   * - Solver south
     - ``csi_rd_*``, ``clk``
     - Each pair's read ports above its channel
   * - Solver east
     - ``det_*``, ``phase``, ``cfg_*``, ``job_start``, ``rst_n``, ``test_mode``, ``scan_*``
     - Results toward the result register at the column's north end, controls below

The grids are the base's. The bumps keep the 40 um pitch, and each region gets bumps of its own rail and of VSS
above it: the supply lattice has a row over the south band and a column over the east column, and VDD_SR and VSS
cover the solver (``scripts/bumps.py --variant landscape``).

Memory derivative
~~~~~~~~~~~~~~~~~

A derivative of release 1.6 serves an SoC whose deepest two-port cut is ``fakeregfile_64x64`` (1R1W, 8.36 x 28.0
um, 210 pins) and whose bin-store cut is ``fakeram7_256x32`` (1RW, 8.36 x 42.0 um). Its function, reference model,
testbench and every target above are the base's. It is built with ``VARIANT=rf64`` from its own memory wrappers
(``rtl/rf64/``) and its own synthesis, and its levels keep their names; its sign-off configurations are
``toa_solver_rf64`` and ``toa_top_rf64``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 12 32

   * - Cuts
     - Kind
     - Rail
     - Split of the base's SRAM
   * - ``u_csi_mem0.u_cut0`` to ``u_csi_mem3.u_cut1`` (8)
     - ``fakeregfile_64x64``
     - VDD
     - ``u_cut0`` buffer half 0, ``u_cut1`` half 1
   * - ``u_cov_mem0.u_cut0`` to ``u_cov_mem1.u_cut1`` (4)
     - ``fakeregfile_64x64``
     - VDD_SR
     - ``u_cut0`` addresses 0 to 63, ``u_cut1`` 64 to 127
   * - ``u_eig_mem0.u_cut0`` to ``u_eig_mem1.u_cut1`` (4)
     - ``fakeregfile_64x64``
     - VDD_SR
     - ``u_cut0`` addresses 0 to 63, ``u_cut1`` 64 to 127
   * - ``u_scan_mem.u_cut_low``, ``u_cut_high``
     - ``fakeram7_256x32``
     - VDD_SR
     - Bits 31:0 and 63:32 of every word

- Every cut has its own clock gate behind the base's SRAM gates and is clocked only in cycles that read or write
  it. A capture cut has one gate per port. The cut gates' test enables stay low, since no register is clocked
  behind them.
- A register that follows the address's top bit on every read selects the cut whose word the store returns, so
  the read selection adds a two-input multiplexer to each SRAM-to-array path and no cycle.
- Outline by the base's rule: the solver at 53% starting utilization of its own synthesis with its ten cuts, the
  top the smallest 1.6:1 rectangle that holds it, with a west column of 32.984 um for four facing capture pairs.
  The solver is 104.976 x 209.520 um and the top 143.424 x 231.120 um (33,148.2 um\ :sup:`2`, within the
  block's 34,378.01 um\ :sup:`2`). Both areas are goals of the derivative's configurations.
- The cuts' pin halos are 2.592 um (210 pins on 28 um). The edges, the pins, the grids and the bump lattices are
  the base's. Sixteen of the 18 cuts are clocked in the peak window, eight on each rail.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Enters
   * - ``clk``
     - 1.000 ns (``func``, ``off``; 1.111 ns in the 900 MHz grade), 10 ns (``shift``)
     - 30 ps, 8 ps
     - West edge, mid-height (base); south edge, between the SRAM pairs (landscape derivative)
   * - ``pclk``
     - 5.0 ns (``func``, ``off``), 10 ns (``shift``)
     - 150 ps, 8 ps
     - South edge (base); east edge, with the APB (landscape derivative)

``clk`` and ``pclk`` are asynchronous. Every crossing uses a two-flop synchronizer wrapper, a Gray or handshake
scheme, or a qualified data hold, and is bounded by a maximum delay that ignores clock latency.

Tree plan
~~~~~~~~~

- The top tree is short and on VDD. Its root drives the top's clock gates, the solver's root clock gate (placed
  in the south band next to the solver's clock pin) and the few ``clk`` registers that watch an input or a
  handshake in every cycle. The registers on port paths must stay within 5% of the period of their mean, so
  the branches behind the top's gates are balanced against the ungated registers by the tree builder itself.
  The tree is built on views of the solver without its clock insertion, so that the solver's pin is a plain
  sink and gets no credit for the block's own insertion, which its port budgets leave out.
- The root gate closes whenever the solver is idle. Inside the solver the unit gates and one leaf gate per SRAM
  pair sit high in the tree, all at one depth. Each unit gate is open in every phase that uses its unit (see the
  phase table), and each SRAM gate only in the cycles of those phases that read or write the pair. While the
  solver reset is asserted, or ``test_mode`` is high, every unit gate is open.
- Below the unit gates, every group of 8 or more register bits of the solver that holds its value on one
  enable takes its clock through a gate of its own, which synthesis puts in place of the group's hold
  multiplexers. An enable that a synchronous reset overrides opens the gate during the reset. The gates'
  test enables join ``test_mode`` after the floorplan, so shift clocks every register behind them.
- The solver registers its reset once, on the root of its tree, and every unit takes the registered reset.
  The reset input then reaches one register, and the fan-out into the units is a path of one clock inside the
  block.
- The tree and the datapath use LVT and RVT first and SLVT only where a path needs it, to stay within 25% SLVT.

Clock gating in the top
~~~~~~~~~~~~~~~~~~~~~~~

Idle power between the measurements of a burst comes mostly from clock pins that run without a load. So every
register group of the top that loads on an event takes ``clk`` through a gate of its own (``toa_clock_gate``),
directly off the root, and each port of the capture SRAMs runs only in the cycles that access it. A register
group whose registers reset synchronously keeps its gate open during the reset. ``test_mode`` opens every gate
through its test enable, for scan.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Gate
     - Clocks
     - Open when
   * - ``u_capture.u_beat_clock_gate``
     - Input register, beat data and position (103)
     - A beat is accepted
   * - ``u_capture.u_tone_clock_gate``
     - Even tones (96)
     - The input register holds an even beat
   * - ``u_capture.u_job_clock_gate``
     - Job half, configuration and sequence (45)
     - A job is taken, or ``rst_n``
   * - ``u_csi_write_clock_gate``
     - Write ports of the four capture SRAMs
     - The capture writes a word
   * - ``u_csi_read_clock_gate``
     - Read ports of the four capture SRAMs
     - The solver's ``csi_rd_en``, after its clamp
   * - ``u_result.u_word_clock_gate``
     - Result word (64)
     - A word is taken from the solver, or ``rst_n``
   * - ``u_stats.u_count_clock_gate``
     - Latency counter (25)
     - The last beat, a running count, or ``rst_n``
   * - ``u_stats.u_copy_clock_gate``
     - Last latency and phase counts (104)
     - A result is loaded, or ``rst_n``
   * - ``u_stats.g_phase[1..5].u_phase_clock_gate``
     - One phase counter each (16)
     - The sampled phase is that counter's, a job starts, or ``rst_n``
   * - ``u_regs.u_core.u_config_clock_gate``
     - Configuration copy (36)
     - A new configuration is copied, or either reset
   * - ``u_regs.u_core.u_snapshot_clock_gate``
     - Snapshot for the APB side (179)
     - A snapshot is taken, or ``presetn``
   * - ``u_regs.u_core.u_results_clock_gate``, ``u_dropped_clock_gate``, ``u_repeated_clock_gate``
     - One event counter each (16)
     - Its event, or ``rst_n``
   * - ``u_regs.u_core.u_latency_clock_gate``
     - Latency maximum (24)
     - The statistics update, or ``rst_n``
   * - ``u_power.u_core.u_sequence_clock_gate``
     - Power sequence on ``clk`` (14)
     - Unless the sequence waits in its down or active state for the request to change, or either reset

Every enable comes from ``clk`` registers, the clamped solver outputs or the CSI inputs in the cycle that they
are accepted, so it is timed as a path into the gate. While VDD_SR is off the read gate's enable is clamped to 0,
and every other enable comes from always-on registers that reset. The 41 ``clk`` registers left ungated (the
beat counter and job flags, the result valid flag, the synchronizers, the handshake acknowledges, the event flags
and the phase sample) watch an input or a handshake in every cycle.

Clock slew
~~~~~~~~~~

The slew at every pin of the clock trees of both levels must stay within 100 ps, for ``clk`` and ``pclk``, in
every mode and at every corner. Each mode's SDC sets it with ``set_max_transition -clock_path``. We took the limit
from three figures:

- A tenth of the ``clk`` period at SS is 111 ps, which is the most we allow a clock edge.
- Every clock pin is characterized well beyond that. The SS tables of the tree buffers, the clock gates (ICGx2)
  and the flops run from 5 to 320 ps, and those of the SRAM clock pins from 9 to 227 ps, so no clock pin is
  timed outside its table.
- The trees built without a limit reached 78.2 ps at SS (the input of a top leaf buffer behind a long wire) and
  69.4 ps in the solver. 100 ps leaves about 20 ps for ECO buffers and rerouting, where the 80 ps table point
  would leave under 2. The trees built against the limit reach 78.1 ps in the solver (a lane flop's clock pin)
  and 69.7 ps in the top.

Our own check (``make own-clock-slew``) reads the slew at every pin of the clock network on the final layout of
each level, at SS, TT and FF in every mode, and fails on any pin above the SDC's limit. The figures above come
from that check, on the layouts of the first pass and of the release.

The csi_rd round trip
~~~~~~~~~~~~~~~~~~~~~

The solver reads the capture SRAMs in a fixed two-cycle round trip. It launches ``csi_rd_addr`` from a flop at
edge t, the SRAM samples the address (with the half bit added in the top) at edge t + 1, and the solver captures
``csi_rd_data`` at edge t + 2. The capture SRAMs hang on the top tree and see the clock earlier than the solver's
registers, which sit behind the root gate and a unit gate. Call that insertion difference D. The read ports
take their clock through the read gate, whose delay comes out of D unless the tree adds it back on the
solver's side.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Leg
     - Time available at 1.000 ns
     - Notes
   * - Address
     - 1,000 - 30 - 55 - D ps, so 915 - D
     - Register launch, wire to the SRAMs (across the west column in the base, down the band's middle channel
       in the landscape derivative), half bit mux, SRAM setup of 50 ps plus 10%
   * - Data
     - 1,000 - 30 - 240 + D ps, so 730 + D, less the flop setup
     - SRAM clock to data of 218 ps plus 10%, wire to the input muxes

The data leg is the shorter one, and D moves time into it from the address leg. We budget D at 100 to 250 ps,
which leaves at least 665 ps for the address and 830 ps for the data. Useful skew on the capture SRAM clock pins
may be used to hold D in that range. The clock tree report gives the insertion at the SRAM clock pins and at the
array registers, and the solver's port budgets follow from the measured D.

Power domains and grid
----------------------

VDD_SR carries the array, pivot unit, Jacobi and steering logic, detector, sequencer and their five SRAMs, all
inside ``toa_solver``. VDD carries capture and its SRAMs, registers, power sequencer, result register, clamps and
the top of the clock tree. Both are at the same voltage, and there is no power switch on the die because the
PMIC switches the rail. ``upf/toa_top.upf`` describes both domains and names the RTL clamps as the isolation.

- Every solver output passes a clamp (``toa_clamp``) on the always-on isolation enable. Data and active-high
  controls clamp to 0, and no solver output is active low. The clamps are placed in the top, outside the
  solver's outline. In the base the read-port clamps stand in the west column and the result and phase clamps
  in the south band. In the landscape derivative the read-port clamps stand in the middle of the south band,
  under the solver's read pins, and the others in the east column beside the solver's east pins.
- The solver contains no always-on cell. Its clock enters through one clock gate in the top.
- The power sequencer runs on ``pclk`` and talks to the ``clk`` side through synchronized flags. The power-down
  and power-up sequences, the PMIC handshake and the solver reset length are in the interface specification.
- A job stopped by a power-down or by ``presetn`` is never lost silently. Its buffer half returns to pending,
  runs again after power-up with the configuration that was copied when it was first taken, and is counted.

Grid
~~~~

- Standard-cell rails run on M1 and M2 in both levels.
- Both levels add M5 and M6 straps at a 5.4 um pitch and M7 straps at 10.8 um over their own rows.
- Each SRAM gets M5 straps at 2.7 um across its M4 supply bars, joined to the M6 straps above.
- The solver's grid ends at M7, and its M7 straps are its supply pins.
- The top adds M8 and M9 straps at one common pitch over the whole die. VDD runs over the always-on regions,
  VDD_SR over the partition, where the straps land on its M7 pins, and VSS everywhere. The always-on VSS straps
  run in line with those over the solver.
- Each region is fed from its own rail's bumps on a 40 um grid over it, given to sign-off as the power sources.

IR budget
~~~~~~~~~

Static drop must stay within 3% per rail at 1.25 times peak power. Drop is linear in current, so the budget at
peak power is 2.4%. The top and the solver drops add, so we share it out as 1.6% in the top (bumps to the
solver's M7 pins) and 0.8% inside the solver, for VDD_SR and for VSS alike. Peak is covariance accumulation while
the next CSI arrives. Every SRAM whose clock pins toggle in that window counts as active at 4 mW. With the SRAM
gates of release 1.1 that is eight of the nine: the four capture SRAMs and the two covariance SRAMs are read and
written, and the eigenvector pair takes its identity writes, while the scan SRAM's clock is stopped. Sign-off runs its power window at the peak, and our own
script reports each rail's drop at 1.25 times that power and draws the IR map of every rail.

Resets and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Domain
     - Effect
   * - ``rst_n``
     - ``clk``
     - Capture, result, job control and the solver, which is reset with its gates open as at power-up. A running
       job is abandoned, and no job is offered until the solver is ready again.
   * - ``presetn``
     - ``pclk``
     - Registers and power sequencer. Its assertion first passes two ``clk`` flops, and at the next ``clk`` edge
       result sampling and job control stop while the isolation, the clock gate and the solver reset change.
       ``pmic_req`` changes only after the release.
   * - solver reset
     - ``clk``
     - Driven by the sequencer. Held while VDD_SR is off and for a fixed number of ``clk`` edges after.

Both resets are synchronized into both clocks, and either clears both halves of every crossing. The kit's scan
flops have no asynchronous reset, so registers outside the reset synchronizers use a synchronous reset from the
synchronizer output. The minimum length of each reset is given in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Use
   * - ``func``
     - Normal operation, both levels
   * - ``off``
     - VDD_SR down. The top is timed with the clamps active (case analysis on the gated isolation enable) and no
       paths out of the solver.
   * - ``shift``
     - Scan shift at 100 MHz on both clocks, with ``scan_en`` and ``test_mode`` at 1

Scan
----

We use mux-D scan with the kit's SDFH flops, swapped and stitched by our own script after the floorplan and the
first global placement. Each chain stays inside one power domain and one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Ports
     - Chain
     - Domain
   * - ``scan_in[0]``, ``scan_out[0]``
     - top ``clk``
     - VDD
   * - ``scan_in[1]``, ``scan_out[1]``
     - top ``pclk``
     - VDD
   * - ``scan_in[7:2]``, ``scan_out[7:2]``
     - solver chains 0 to 5
     - VDD_SR, ``clk``

``test_mode`` forces isolation inactive, ``pmic_req`` high, the solver reset released and every clock gate open
through its test enable, so the solver chains pass through the clamps. Scan ports stand in the RTL of both levels,
so the solver's LEF and RTL agree.

Verification plan
-----------------

The specification and the bit-exact reference model come before the RTL. The model writes the test inputs and
expected results into ``tests/cases``.

- The reference model (``python3 -m model.toa_model``) runs a measurement from its 128 beats to the result word
  and can return every intermediate result for unit benches. It composes the unit models of the solver phases.
- ``python3 -m model.cases`` writes the channel cases: one to four paths at several delays and SNRs with
  fixed seeds, full-scale and all-zero CSI, peaks at bins 0 and 255, thresholds at and just above the largest
  coarse score, and d from 1 to 4.
- ``python3 -m model.float_check`` compares the bit-exact result of each case with a floating-point MUSIC
  reference and with the true delay. The clean cases must land within a coarse bin of the true delay.
- ``python3 -m unittest discover -s tests/model`` tests the model itself, including that the committed cases
  match the model.
- Unit testbenches (``tests/unit``) compare each solver unit bit for bit with its unit model, among them the
  Jacobi bench on random Hermitian inputs over four sweeps.
- The self-checking top-level testbench is written from this specification and the interface specification,
  apart from the RTL. Its runs are a sustained workload that measures the latency and gives the activity for
  power, each reset alone and together in mid-traffic and at minimum length, power cycling of VDD_SR at random
  points of a job, and protocol error cases. Every result is checked against ``tests/cases``.
- A four-state simulation of the final netlist cycles VDD_SR off and on with the solver outputs forced unknown,
  once by POWER.on written 0 during a job and once by ``presetn`` alone during a job. No always-on flop or
  output may go unknown, the isolation enable and the clamps must follow the power sequence in every state, and
  each word, the repeated job's included, must be correct.
- A scan shift simulation runs through every chain. Equivalence is proved between the RTL and the last netlist
  of each flow.
- Sign-off checks both levels. Our own scripts cover flat timing across both levels, the SLVT share, the pivot
  loop, idle power on the netlists, IR drop at 1.25 times peak on every rail with its maps, the clock-pin slew
  against the SDC's limit, the pivot unit's power-up states and the read-back of the hand-off views.

Each finding of the design review has its test or run, listed in the design review table.
