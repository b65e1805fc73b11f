Netlist simulations
===================

We simulate the layout's netlists of both levels together, with the top's netlist and the solver's netlist
linked in as ``u_solver``. The simulator runs them in four states without the cells' timing blocks. The kit
ships Verilog models for its RVT cells only, so ``scripts/sim/cell_models.py`` writes the LVT and SLVT cells as
copies of them. The SRAMs use the project's own models in ``rtl/macros/``, and the kit's ICG model stands for the
clock gates. Four make targets run the benches in ``tests/netlist/``, and each takes ``TOP_NETLIST`` and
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
     - No always-on register or ``toa_top`` output becomes unknown, every solver reset keeps the rules of
       section Solver resets, and both measurements equal the model
   * - ``make reset-cycle-sim``
     - ``reset_cycle_tb``
     - Through the power-on reset and two resets of ``rst_n`` alone, every output holds its reset value from
       the edge that the interface specification gives, no always-on register or output becomes unknown,
       every solver reset keeps the rules of section Solver resets, and the measurement after the resets
       equals the model with sequence number 0

Each target fails when the simulation exits with an error or when its log has no pass line. The targets stand
in ``tools/sim.mk``. ``make netlist-fail-cases`` runs the two power benches on bad inputs, each of which must
fail with its own line (section Fail paths).

Release 1.3 netlists
--------------------

The release 1.3 run's ``make signoff`` ran every target on the final netlists of commit b7152aa, with ``clk`` at
1.000 ns in the benches, from about 03:46 to 03:53 UTC. All pass::

    chain lengths: 857 102 1654 1654 1654 1654 1654 1649
    chain 0: 857 flops, 128 bits out as they went in, 41 unknown before
    SCAN PASS
    RESET X PASS
        294.0 ns  power-on reset: 18 edges, SRAM clocks watched from edge 3, unknown clock changes before edge 1: 2
      27469.0 ns  reset after power cycle 1: 18 edges, SRAM clocks watched from edge 3
      51889.0 ns  result 1 (case 4) 0x40028a1a8ca0a0c3 matches the model, 24418 cycles after the last beat
    always-on register and clock gate bits known at the end: 1007 of 1007
    POWER CYCLE PASS
       2994.0 ns  rst_n reset 2 (during a job): 19 edges (1 while rst_n was low, 18 after), SRAM clocks watched from edge 3
      27756.0 ns  result 0 (case 4) 0x40028a0a8ca0a0c3 matches the model, 24418 cycles after the last beat
    solver resets watched: 3, SRAM clock edges from edge 3 of a reset: 0
    RESET CYCLE PASS
    pivot probe: start 18 deposited, shift_y_index 9 f, engine_control 99 95
    BENCH PASS

The solver's chains are five of 1,654 and one of 1,649, two registers shorter than in release 1.2, since synthesis
drops the pivot unit's two unread start flags. From the random state no chain holds an unknown bit. The 41 unknown
flops of chain 0 in the row "reset state" are bits of ``u_result.res_data``, which the three capture edges under
``test_mode`` before the shift load from the solver's result word through gates that ``test_mode`` opens
(``closure_1_3.rst``). The row is therefore the state after those capture edges, not the reset state itself; in
the reset state ``res_data`` is 0. The netlist runs of bad inputs (``make netlist-fail-cases``) were run on release
1.2's netlists, not on this run's.

Release 1.3 work: ``rst_n`` alone and every fail path
-----------------------------------------------------

The release 1.2 review left three gaps in the power-cycle run: no reset of ``rst_n`` alone, edges 1 to 4 of
every solver reset unwatched, and fail paths that had never been seen to fail. We moved the solver reset check
out of ``power_cycle_tb`` into ``tests/netlist/solver_reset_watch.svh``, which both power benches include, and
took its edges again from the interface specification (section Solver resets below). The SRAM clocks are now
watched from edge 3, where the old start at edge 5 had no reason in the specification, and a reset must last
exactly 18 edges with ``rst_n`` high, where any count above 4 used to pass. ``reset_cycle_tb`` adds the power-on
reset and two resets of ``rst_n`` alone, with the reset value of each output from the edge that the
specification gives (section ``rst_n`` alone below). ``make signoff`` runs ``make reset-cycle-sim`` after
``make power-cycle-sim``.

Both benches pass on the release 1.2 final netlists (commit 65afcd4, from the release run), run as ``make
signoff`` runs them::

    make power-cycle-sim reset-cycle-sim TOP_NETLIST=build/toa_top/6_final.v \
      SOLVER_NETLIST=build/toa_solver/6_final.v

      296.9 ns  power-on reset: 18 edges, SRAM clocks watched from edge 3, unknown clock changes before edge 1: 2
      425.0 ns  rst_n reset 1 (solver idle): rst_n falls, res_irq 1, pmic_req 1
      439.3 ns  rst_n reset 1 (solver idle) released after 13 clk and 3 pclk edges
      477.0 ns  rst_n reset 1 (solver idle): 18 edges, SRAM clocks watched from edge 3
     3198.3 ns  rst_n reset 2 (during a job): rst_n falls, res_irq 1, pmic_req 1
     3214.3 ns  rst_n reset 2 (during a job) released after 15 clk and 3 pclk edges
     3251.5 ns  rst_n reset 2 (during a job): 19 edges (1 while rst_n was low, 18 after), SRAM clocks watched from edge 3
     3305.8 ns  solver ready after rst_n reset 2 (STATUS 0x3b)
    30760.1 ns  result 0 (case 4) 0x40028a0a8ca0a0c3 matches the model, 24439 cycles after the last beat
  always-on register and clock gate bits known at the end: 1007 of 1007
  solver resets watched: 3, SRAM clock edges from edge 3 of a reset: 0
  RESET CYCLE PASS

The power-cycle run gives the same results and cycle counts as before, with both resets at 18 edges and
``POWER CYCLE PASS``. The word after ``rst_n`` differs from the power-cycle run's word for case 4 only in its
sequence number. The two unknown changes before edge 1 are the solver clock going unknown and back at the first
``clk`` edge of the power-on reset (0.6 and 1.1 ns), before the root gate's enable is cleared. The release 1.2
check counted one of them.

With the watch moved to edge 1 for a trial run, every SRAM clock was unknown at edges 1 and 2 of the power-on
reset, and the covariance and eigenvector clocks ran at edges 1 and 2 of the reset during a job, with none from
edge 3. So edge 3 is the first edge that the design holds, and the reset during a job meets the access that was
under way.

==================================================== ============================ ==============================
Check                                                Release 1.2 bench            This change
==================================================== ============================ ==============================
SRAM clocks watched in a solver reset                from edge 5                  from edge 3
Edges of a solver reset                              more than 4                  exactly 18 with ``rst_n`` high
Solver clock unknown outside a counted reset         not checked                  only in the first 3 ``clk``
                                                                                  edges of the power-on reset
Solver resets in the netlist runs                    power-on, after power cycle  also two of ``rst_n`` alone
Outputs during a reset                               known from the release       reset values from the edge
                                                                                  that the specification gives
Fail paths seen to fail                              SRAM clock, always-on        all, in 49 runs
                                                     register, control output
==================================================== ============================ ==============================

``power_cycle_tb`` took 439 s for 57 us of simulated time and ``reset_cycle_tb`` 6 s for 31 us, each on 4
threads and on the same netlists. We did not trace why the power-cycle bench runs so much slower.

Fail paths
~~~~~~~~~~

``make netlist-fail-cases`` (``scripts/sim/fail_cases.py``) runs each bad input of the table below on the benches
named, with ``FAIL_CASE_JOBS`` runs side by side (2 by default) on ``FAIL_CASE_THREADS`` threads each. A bad
netlist is a copy with one edit, found by query: a pin tied or left open, or a gate added before a port buffer,
the solver's reset or clock pin, or a clock gate's enable. A run passes only when the bench fails, its log has no
pass line, and every expected line is in the log. Most runs stop at their first error (``+error_limit=1``).
On the release 1.2 final netlists all 49 runs failed as expected, in 517 s with two runs side by side on 2
threads each::

    make netlist-fail-cases TOP_NETLIST=build/toa_top/6_final.v SOLVER_NETLIST=build/toa_solver/6_final.v

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - Case
     - Bad input
     - First line (power-cycle bench, else ``rst_n`` bench)
   * - ``reset-unknown``
     - Solver reset pin driven by an open input
     - ``solver reset x at a solver clock edge`` (277.4 ns)
   * - ``clock-unknown``
     - Solver clock ANDed with an unknown while the sequencer's count is odd
     - ``solver clock x in the power-on reset after edge 1``
   * - ``clock-unknown-after-reset``
     - Solver clock ANDed with an unknown once the isolation is released
     - ``solver clock x after clk edge 3 of the power-on reset`` (297.5 ns)
   * - ``reset-short``
     - Solver reset ORed with bit 4 of the sequencer's count
     - ``the power-on reset was released after 16 edges with rst_n high, not 18``
   * - ``reset-long``
     - Solver reset ANDed with the inverted isolation register
     - ``... released after 19 edges with rst_n high, not 18``
   * - ``reset-never-released``
     - Solver reset pin tied to 0
     - ``solver ready with the power-on reset not released after 19 edges``
   * - ``reset-missing``
     - Solver reset pin tied to 1
     - ``solver ready, but the power-on reset never began``
   * - ``reset-uncaused``
     - Solver reset ANDed with the inverted ``det_valid``
     - ``solver reset 2 began with no power-up or rst_n to cause it`` (at the first result, 235 s);
       ``solver reset 4 ...`` in the ``rst_n`` bench
   * - ``cov-gate-open``
     - Covariance SRAM gate's enable tied to 1 (solver)
     - ``a solver SRAM clock was not 0 in the power-on reset at edges 3-18: covariance (...)``
   * - ``cov-gate-late``
     - Covariance SRAM gate's enable through an added register without reset (solver)
     - ``... at edges 3: covariance (...)`` in the power-on reset, and in the ``rst_n`` bench also ``... in
       the rst_n reset 2 (during a job) at edges 3``
   * - ``phase-clamp-open``
     - Isolation input of the clamp on the solver's ``phase[0]`` tied to 1
     - ``always-on register u_stats.phase_sample[0]$_SDFF_PP0_ became unknown`` (17.8 ns)
   * - ``pready-unknown``
     - ``pready``'s port buffer driven by an open input
     - ``control output unknown at the release of the resets``, then ``control output unknown: ... pready
       x``, and in the ``rst_n`` bench first ``pready x after pclk edge 1 in the power-on reset``
   * - ``res-data-unknown``
     - ``res_data[0]`` driven by an unknown ANDed with ``csi_valid``
     - ``output res_data bit 0 became unknown``
   * - ``pslverr-on-pready``
     - ``pslverr`` driven by ``pready``
     - ``APB read of 0x008: pslverr 1``
   * - ``pmic-ack-low``
     - ``pmic_ack``'s input buffer tied to 0
     - ``timeout waiting for solver ready, STATUS 0x12``
   * - ``res-valid-on-csi-valid``
     - ``res_valid`` driven by ``csi_valid``
     - ``a result appeared while the solver was off``, then ``POWER CYCLE FAIL: 3 errors`` (244 s). In the
       ``rst_n`` bench ``192 result words before rst_n reset 2``, ``320 result words after rst_n reset 2, not
       1``, ``RESET CYCLE FAIL: 3 errors``
   * - ``time-limit``
     - Good netlists with ``+timeout_ns=2000``
     - ``POWER CYCLE FAIL: timeout, 0 results``
   * - ``cases-count``
     - Cases folder whose count is 1
     - ``cases in ...: 1, cases asked for 0 and 4``
   * - ``cases-words``
     - Cases folder with the last bit of the words of cases 0 and 4 inverted
     - ``result 0 (case 0): 0x40000b0994949532, model 0x40000b0994949533`` (230 s), and ``result 0 (case
       4) ...`` in the ``rst_n`` bench (7 s)
   * - ``csi-ready-high``
     - ``csi_ready`` tied to 1
     - ``csi_ready 1 0.1 ns after rst_n fell in the power-on reset, not 0``
   * - ``csi-ready-slow-fall``
     - ``csi_ready`` ORed with the sequencer's count being odd
     - ``csi_ready 1 0.1 ns after rst_n fell in the rst_n reset 1 (solver idle), not 0``
   * - ``csi-ready-after-edge``
     - ``csi_ready`` ORed with the sequencer's count being even
     - ``csi_ready 1 after clk edge 1 in the rst_n reset 1 (solver idle), not 0``
   * - ``csi-ready-late``
     - ``csi_ready`` ANDed with the inverted isolation register
     - ``csi_ready 0 after clk edge 3 from the release of the power-on reset``
   * - ``res-valid-high``
     - ``res_valid`` tied to 1
     - ``res_valid 1 after clk edge 1 in the power-on reset, not 0``
   * - ``res-irq-high``
     - ``res_irq`` tied to 1
     - ``res_irq 1 13.4 ns after pclk edge 1 in the power-on reset, not 0``
   * - ``res-irq-low``
     - ``res_irq`` tied to 0
     - ``res_irq 0 13.3 ns after the power interrupt was enabled``, ``res_irq 0 and pmic_req 1 before the
       rst_n reset 1 (solver idle), not 1``, ``res_irq 0 93.3 ns after solver ready after rst_n reset 1``
   * - ``pmic-req-on-rst-n``
     - ``pmic_req`` ANDed with ``rst_n``
     - ``pmic_req changed to 0 after rst_n fell in the rst_n reset 1 (solver idle)``
   * - ``pmic-req-high``
     - ``pmic_req`` tied to 1
     - ``pmic_req 1 after pclk edge 1 in the power-on reset, not 0``
   * - ``pready-high``
     - ``pready`` tied to 1
     - ``pready 1 after pclk edge 1 in the power-on reset, not 0``
   * - ``scan-out-ungated``
     - ``test_mode`` input of the gate on ``scan_out[0]`` tied to 1
     - ``scan_out 0000000x with test_mode 0`` (1.1 ns)

The cases from ``reset-unknown`` to ``cases-words`` run on both benches, the rest on the ``rst_n`` bench only.
Every run but three took under 50 s. The ``cov-gate-late`` netlist is one that the old check could not see: with the release 1.2 bench, run for its
first microsecond, its power-on reset passed as ``18 edges, SRAM clocks watched from edge 5`` with no SRAM clock
flagged. The late enable also breaks the job, which fails later in a full run.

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

Solver resets
-------------

Both power benches include ``tests/netlist/solver_reset_watch.svh``, which watches ``u_solver``'s reset and
clock pins and the solver's SRAM clocks. Its rules come from the interface specification, section Power
sequence (steps 3 and 4), and its table of resets:

- A solver reset is counted in clean rising edges of the solver clock, with the reset pin read in the clock's
  low phase, since the edge that releases it also changes it in the same time step. The pin must be 0 or 1 at
  every edge.
- The reset must end at exactly the 18th edge with ``rst_n`` high. Edges while ``rst_n`` is low are counted
  and reported, since the sequencer only starts the 18 edges after the release.
- The solver registers its reset at edge 1 and its units take it at edge 2, after which the reset holds every
  SRAM enable low. A clock gate passes the enable that it latched in the low phase before the edge, so the
  three SRAM gate outputs and the nine SRAM clock pins must stay 0 from edge 3 until the release. They are
  sampled 0.1 ns after each edge and on every change. Edges 1 and 2 are left out because at power-up the
  enables are unknown until the units' reset, and after ``rst_n`` alone they still hold the access that was
  under way.
- The solver clock comes from the always-on root gate, so it may be unknown only within the first 3 ``clk``
  edges of the power-on reset. Inside a counted reset it must never be unknown.
- Each reset must have a cause that the bench names (the power-on reset, a power-up after the rail was off, or
  ``rst_n`` alone). When STATUS shows the solver ready, each of those resets must have begun and ended, and a
  reset that nothing caused fails.

The rail-off reset and the power-on reset start their 18 edges when the sequencer opens the root gate. A reset
of ``rst_n`` during a job gets one more edge first, while the root gate closes.

``rst_n`` alone
---------------

``reset_cycle_tb`` starts like the power-cycle bench, with both resets held for the minimum length (3 ``pclk``
edges, then 1 ns) and the power-up of VDD_SR, and enables the power interrupt so that ``res_irq`` is high before
each reset. It then asserts ``rst_n`` alone twice, each time in a ``clk`` low phase and for the minimum length:

1. With the solver idle and its clock stopped.
2. 2,060 cycles into the covariance phase of a job (case 0), with the next measurement (case 4) captured to
   beat 64. There the covariance and eigenvector SRAMs are clocked in nearly every cycle.

After the second reset it sends case 4 again. The job that the reset abandoned gives no word, and the next
word must equal the model's with sequence number 0. The rules for each output come from the interface
specification, section Resets (the table of resets and the first edges after a release) and section
Interrupts. Edges are counted from the fall of ``rst_n``, and an output is sampled at the falling ``clk`` edge
after the rising edge that drove it:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Output
     - Checked
     - Value
   * - ``csi_ready``
     - 0.1 ns after ``rst_n`` falls and after every ``clk`` edge of the reset, and after the 3rd edge from the
       release
     - 0 in the reset, 1 after the 3rd edge from the release
   * - ``res_valid``
     - After every ``clk`` edge of the reset from the first, and until the next word
     - 0, and no word between the second reset and the word of case 4
   * - ``res_irq``
     - From two ``pclk`` and three ``clk`` cycles after the first ``pclk`` edge of the reset (IRQ_STATUS clears
       at that edge) until the solver reset is released, and 93.3 ns after STATUS shows the solver ready
     - 0 in the reset, 1 once the power bit is set again (16 ``pclk`` cycles to set it, and the same
       two ``pclk`` and three ``clk`` cycles to follow it)
   * - ``pmic_req``
     - With ``rst_n`` alone, on every change until the solver is ready. In the power-on reset, after every
       ``pclk`` edge of the reset
     - Its value before the reset (1). In the power-on reset 0
   * - ``pready``
     - After every ``pclk`` edge of the power-on reset
     - 0
   * - ``scan_out``
     - After every ``clk`` edge of the run
     - 0, since ``test_mode`` is 0

The rules of the power-cycle bench also hold throughout: every control is known from the release of the
power-on resets, and no always-on register or data output becomes unknown once it holds a value.

Not done
--------

- We did not run the power cycle with the solver's RTL, since its netlist runs in under half an hour.
- The bench powers the rail down between jobs only. Power-down requested during a job and ``presetn`` alone
  were not run on the netlist.
- The four-state benches do not check the isolation enable itself, which the interface specification asserts at
  the first ``clk`` edge of a reset of ``rst_n``. They see only that no always-on register becomes unknown.
- After ``rst_n`` alone the bench checks ``pmic_req`` and ``res_irq`` but does not read back the APB registers,
  IRQ_STATUS or the cleared statistics on the netlist.
