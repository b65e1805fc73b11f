Netlist simulations
===================

We simulate the layout's netlists of both levels together, with the top's netlist and the solver's netlist
linked in as ``u_solver``. The simulator runs them in four states without the cells' timing blocks. The kit
ships Verilog models for its RVT cells only, so ``scripts/sim/cell_models.py`` writes the LVT and SLVT cells as
copies of them. The SRAMs use the project's own models in ``rtl/macros/``, and the kit's ICG model stands for the
clock gates. Three make targets run the benches in ``tests/netlist/``, and each takes ``TOP_NETLIST`` and
``SOLVER_NETLIST`` (the placed netlists by default):

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Target
     - Bench
     - Passes when
   * - ``make scan-sim``
     - ``scan_shift_tb``
     - Every chain returns what entered it after exactly its length, from the reset state and from a random
       state, and ``pmic_req`` stays 1 through the shift
   * - ``make reset-x-sim``
     - ``reset_x_tb``
     - No control output is unknown from the release of the minimum resets on, through the power-up of VDD_SR
   * - ``make power-cycle-sim``
     - ``power_cycle_tb``
     - No always-on register or ``toa_top`` output becomes unknown, and both measurements equal the model

Each target fails when the simulation exits with an error or when its log has no pass line. The targets stand
in ``tools/sim.mk``.

Release 1.2 netlists
--------------------

The release 1.2 run's ``make signoff`` ran ``make scan-sim``, ``make reset-x-sim``, ``make power-cycle-sim`` and
``make pivot-start-sim`` on the final netlists of commit 65afcd4, which the same run had built from a clean checkout,
from about 00:18 to 00:25 UTC. All four pass. The solver's chains are shorter, and the power-cycle run uses the
check of the SRAM gates that release 1.2 rewrote (the release 1.2 closure record, section The power-cycle run's
SRAM gate check), which watches every reset of the solver, its three SRAM gate outputs and the nine SRAM clock
pins behind them::

    chain lengths: 857 102 1654 1654 1654 1654 1654 1651
        296.9 ns  power-on reset: 18 edges, SRAM clocks watched from edge 5, unknown clock changes before edge 1: 1
      27750.0 ns  result 0 (case 0) 0x40000b0994949532 matches the model, 24439 cycles after the last beat
      30216.4 ns  reset after power cycle 1: 18 edges, SRAM clocks watched from edge 5
      57371.4 ns  result 1 (case 4) 0x40028a1a8ca0a0c3 matches the model, 24439 cycles after the last beat
    always-on register and clock gate bits known at the end: 1007 of 1007
    solver resets watched: 2, SRAM clock edges after the first 4 of a reset: 0
    POWER CYCLE PASS

============================================ ============================== ==============================
Figure                                       Release 1.1                    Release 1.2
============================================ ============================== ==============================
Chain lengths, top                           857 and 102                    857 and 102
Chain lengths, solver                        five of 2,134, one of 2,133    five of 1,654, one of 1,651
Unknown before shift, reset state, top clk   0 of 857                       41 of 857
Unknown before shift, reset state, solver    1,690 to 2,092 a chain         1,376 to 1,628 a chain
Unknown before shift, random state           0 in every chain               0 in every chain
Resets released, STATUS                      14.3 ns, 0x3b                  14.3 ns, 0x3b
Solver registers and clock gates forced      12,811                         10,379
Always-on bits known at the end              1007 of 1007                   1007 of 1007
Latency of both results                      24,439 cycles                  24,439 cycles
Solver resets checked                        37 edges counted               2 resets of 18 edges
SRAM clock edges after edge 4 of a reset     0                              0
Pivot probe deposits                         19, ``BENCH PASS``             19, ``BENCH PASS``
============================================ ============================== ==============================

The release 1.1 figures come from that run's ``build/signoff_steps/scripts.log``, the release 1.2 ones from this
run's and from ``build/netlist_sim/*.log``.

One figure moved without a failure. From the reset state, 41 flops of the top's ``clk`` chain (chain 0) were
unknown when they left the chain, where release 1.1 had none. The top's RTL is the same as in release 1.1 (no
change in its files between a6027e0 and 65afcd4), and the bench passes a chain from the reset state with unknown
bits, since the solver's chains hold registers without reset. We did not find which 41 flops these are. The
power-on line shows one unknown change of the solver clock before the first counted edge, which the check reports
and does not count as an edge.

Release 1.1 netlists
--------------------

The release 1.1 run's ``make signoff`` (``release_1_1.rst``) ran the same targets on the final netlists of
commit a6027e0, with the top's register groups and the capture SRAM ports behind clock gates. All pass, with the
same result words and cycle counts as release 1.0. The chains are 857, 102, five of 2,134 and one of 2,133
registers, the 818 gated registers of the top's ``clk`` chain shifting through their gates under ``test_mode``.
The power-cycle run now also holds the enable and the latched enable of each of the top's 21 clock gates to the
rule of its registers, and fails when a solver SRAM clock rises after the fourth edge of a solver reset::

    27750.0 ns  result 0 (case 0) 0x40000b0994949532 matches the model, 24439 cycles after the last beat
    27889.6 ns  VDD_SR off, solver unknown
    30174.6 ns  VDD_SR up after 2285 ns off, solver state unknown
    30265.8 ns  solver ready again (STATUS 0x3b)
    57371.4 ns  result 1 (case 4) 0x40028a1a8ca0a0c3 matches the model, 24439 cycles after the last beat
    always-on register and clock gate bits known at the end: 1007 of 1007
    solver reset edges: 37, SRAM clock edges after the first 4 of a reset: 0
    POWER CYCLE PASS

On a copy of the solver's netlist with the covariance SRAM gate's enable tied high, the run failed with ``a
solver SRAM clock passed edge 5 of the solver reset`` at the second power-up, so the new check sees a gate that
stays open. At the first power-up of that run it flagged only the 19th edge of the reset. We did not trace why
the earlier edges of that reset passed the check, so the check is weaker at power-on than after a power cycle.

Release 1.0 netlists
--------------------

The release run's ``make signoff`` (``release_1_0.rst``) ran the three targets and ``make
pivot-start-sim`` on the final netlists of commit 7d28875, built from a clean checkout, as
``make signoff`` gives them::

    make scan-sim reset-x-sim power-cycle-sim TOP_NETLIST=build/toa_top/6_final.v \
      SOLVER_NETLIST=build/toa_solver/6_final.v

All pass. Every chain returns its 128 bits from the reset state and from the random state, with no
flop unknown as it leaves the chain from the random state, and the reset run ends with STATUS 0x3B,
``pmic_req`` and ``pmic_ack`` at 1. The power cycle, which forces every solver output and register
unknown while VDD_SR is off::

    27750.0 ns  result 0 (case 0) 0x40000b0994949532 matches the model, 24439 cycles after the last beat
    27889.6 ns  VDD_SR off, solver unknown
    30174.6 ns  VDD_SR up after 2285 ns off, solver state unknown
    30265.8 ns  solver ready again (STATUS 0x3b)
    57371.4 ns  result 1 (case 4) 0x40028a1a8ca0a0c3 matches the model, 24439 cycles after the last beat
    always-on registers known at the end: 965 of 965
    POWER CYCLE PASS

``make pivot-start-sim`` (an RTL run with the pivot probe, ``mutants.rst``) logged its 19 deposits
and ``BENCH PASS``.

Final netlists of the first sign-off pass
-----------------------------------------

The three targets ran from 06:08 to 06:35 UTC on the final netlists of the solver of commit ebbe927
and the top of commit 07d938e (RTL of e625c54, with the port buffers on ``scan_out``)::

    make scan-sim reset-x-sim power-cycle-sim TOP_NETLIST=build/toa_top/6_final.v \
      SOLVER_NETLIST=build/toa_solver/6_final.v

All three pass. The chains keep their lengths (857 and 102 flops in the top, 2,134 in five solver
chains and 2,133 in the sixth), and each returns its 128 bits from the reset state and from the
random state, with no flop unknown as it leaves the chain from the random state. The reset run
ends with STATUS 0x3B, ``pmic_req`` and ``pmic_ack`` at 1. The power cycle::

    27750.0 ns  result 0 (case 0) 0x40000b0994949532 matches the model, 24439 cycles after the last beat
    27889.6 ns  VDD_SR off, solver unknown
    30174.6 ns  VDD_SR up after 2285 ns off, solver state unknown
    30265.8 ns  solver ready again (STATUS 0x3b)
    57371.4 ns  result 1 (case 4) 0x40028a1a8ca0a0c3 matches the model, 24439 cycles after the last beat
    always-on registers known at the end: 965 of 965
    POWER CYCLE PASS

The sections below describe the benches and the earlier runs.

Scan shift
----------

The bench holds ``test_mode`` and ``scan_en`` at 1 and runs both clocks at 100 MHz, a quarter period apart. It
shifts a random sequence into all eight chains at once and compares 128 bits at each ``scan_out`` with what
entered exactly one chain length earlier. The lengths are read from the stitch report beside each netlist, and
``scripts/sim/chain_lengths.py`` fails when the report's total differs from the netlist's count of scan flops.
Every SDFH flop has only QN, so a chain of odd length returns the complement. The reset state is reached in
functional mode first (both resets at 3 ``pclk`` edges, then the power-up of VDD_SR), because ``test_mode``
keeps the solver out of reset. The random state is set by the simulator at time 0, and the bench fails if any
flop is still unknown when it leaves its chain.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 20 20 20

   * - Port
     - Clock
     - Flops
     - Unknown from reset
     - Unknown from random
     - Result
   * - 0 (top)
     - ``clk``
     - 857
     - 95
     - 0
     - pass
   * - 1 (top)
     - ``pclk``
     - 102
     - 0
     - 0
     - pass
   * - 2 to 6 (solver 0 to 4)
     - ``clk``
     - 2,134 each
     - 1,711 to 2,037
     - 0
     - pass
   * - 7 (solver 5)
     - ``clk``
     - 2,133
     - 2,083
     - 0
     - pass

The unknown flops in the reset state are datapath registers without a reset, which is expected. Both runs take
about 4 s together. We ran them on the placed netlists and on the final netlists of both levels, with the same
result. Two edited copies of the placed top netlist were used to see the bench fail:

- ``scan_in[0]`` driving chain 1's first buffer. Chain 0 reports 128 differing bits, and the target exits 2.
- The OR gate that forces ``pmic_req`` high in test mode given a constant 0 input instead of ``test_mode``. The
  bench reports ``pmic_req`` falling 67 times during the shift, as in the failing case of design review
  finding 3.

Reset
-----

The bench asserts ``rst_n`` and ``presetn`` from time 0 and releases them 1 ns after the third ``pclk`` edge,
which is the minimum length of the interface specification. ``test_mode`` and ``scan_en`` are 0, ``res_ready``
is 1 and the PMIC model answers after 40 ``pclk`` cycles. It watches ``csi_ready``, ``res_valid``, ``res_irq``,
``pready``, ``pslverr``, ``pmic_req`` and ``scan_out`` for 3 us, which covers the power-up, and then reads
STATUS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Netlists (top, solver)
     - Result
     - STATUS at the end
   * - synthesized, synthesized
     - pass
     - 0x3B (up, solver ready)
   * - placed, placed
     - pass
     - 0x3B
   * - placed, final
     - pass
     - 0x3B
   * - final, final
     - pass
     - 0x3B

Each run takes about 1 s. A copy of the placed top netlist with ``pready``'s output buffer driven by an unknown
made the bench report ``pready`` unknown 2 ns after the release and fail.

Before the ``test_mode`` gates were added to every ``scan_out`` bit, bits 0, 2, 3, 5, 6 and 7 were unknown in
functional mode, since each of those chains ended on a register without a reset. We counted ``scan_out`` as a
control only after the gates were added, and the runs in the table are on netlists that have them.

Power cycle
-----------

The bench runs a first measurement (case 0, ``d`` = 1), powers VDD_SR down by writing POWER.on = 0, and waits
until STATUS shows ``pmic_req`` low and the PMIC model lowers ``pmic_ack``. From then until ``pmic_ack`` rises
again, every output of ``u_solver`` is forced unknown. When the rail falls and again when it returns, every
register, latch and clock gate of the solver netlist is made unknown through its cell's notifier, and every
word of the five solver SRAMs is set unknown. ``scripts/sim/netlist_state.py`` writes both lists from the
netlists. While the rail is off the bench configures the second case (case 4, ``d`` = 2) and sends its 128
beats, of which the last must wait. After 2 us it writes POWER.on = 1, and the second result must equal the
model's word with sequence number 1.

An always-on register (965 in the top) or a data output may start unknown, but once it holds a value it must
never become unknown again. The controls must be known from the release of the resets on.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Netlists (top, solver)
     - First result
     - Second result
     - Run time
     - Result
   * - placed (before the ``scan_out`` gates), placed
     - model, 24,439 cycles
     - model, 24,439 cycles
     - 17 min 56 s
     - fail, ``scan_out[7:2]`` became unknown at 297.5 ns
   * - placed (with the gates), final
     - model, 24,439 cycles
     - model, 24,439 cycles
     - 26 min 55 s
     - pass
   * - final, final
     - model, 24,439 cycles
     - model, 24,439 cycles
     - 25 min 51 s
     - pass

The first run found the ``scan_out`` problem described under Reset, and the ``test_mode`` gates were added.
The solver's chain ends were clamped to 0 until isolation was released at the first power-up, and then showed
their unknown registers. Apart from that, no always-on register or output became unknown. On the netlists with
the gates both runs pass, and all 965 always-on registers are known at the end. The runs with the final
netlists took longer than the first because two of them ran side by side on a loaded machine. The lines below
are from the log of the final netlists::

     27750.0 ns  result 0 (case 0) 0x40000b0994949532 matches the model, 24439 cycles after the last beat
     27889.6 ns  VDD_SR off, solver unknown
     30174.6 ns  VDD_SR up after 2285 ns off, solver state unknown
     30265.8 ns  solver ready again (STATUS 0x3b)
     57371.4 ns  result 1 (case 4) 0x40028a1a8ca0a0c3 matches the model, 24439 cycles after the last beat
   always-on registers known at the end: 965 of 965
   POWER CYCLE PASS

We checked the mechanism on the solver's final netlist alone. The forced outputs read unknown on the nets
outside ``u_solver`` and return to their driven value on release, a register reads unknown after its notifier
changes, and it reads its reset value again three ``clk`` edges into the solver reset.

A copy of the placed top netlist with the isolation enable tied inactive made the bench fail after 3 s, with
the statistics registers of the top becoming unknown 17.8 ns after the release of the resets.

Not done
--------

- We did not run the power cycle with the solver's RTL, since its netlist runs in under half an hour.
- The comparison with the model was not seen to fail on a wrong expected word, because that takes a full run.
- The bench powers the rail down between jobs only. Power-down requested during a job and ``presetn`` alone
  were not run on the netlist.
- ``tools/sim.mk`` is not yet included by the Makefile, so the targets were run as
  ``make -f Makefile -f tools/sim.mk TARGET``.
