Mutants and coverage of the top-level testbench
===============================================

Release 1.7, memory derivative
------------------------------

The memory derivative's RTL differs from the base's only in its three memory wrappers, so its draws differ where
the wrappers' expressions enter them. Both draws were made in the release 1.7 run (commit c623efd) with the locked
bench and the derivative's two extra benches (``tests/bench/README.rst``):

================== ============ ============ ======================================================
Level              All modules  Control      Survivors
================== ============ ============ ======================================================
``toa_solver_rf64`` 26 of 30    17 of 20     2, 7, 14, 21; 93, 97, 106
``toa_top_rf64``    27 of 30    19 of 20     3, 19, 21; 104
================== ============ ============ ======================================================

The solver's seven survivors are the base's, with the same lines. Of the top's four, 3 and 104 are the base's, and
19 and 21 are the base's 18 and 20 (``u_config_sync.rst_n`` and ``phase_sample``), renumbered by the draw; the
base's 21, a bin-store enable stuck at 1, is not drawn, since the derivative's bin store is a wrapper of two cuts.
The reasoning below stands for all of them.

By the locked bench alone both draws catch 25 of 30. A first run of the derivative, before the extra benches,
left three more survivors, each in the wrappers' new logic: solver 9 (``u_eig_mem0.u_gate1`` enable stuck at 1,
which clocks a cut in cycles without an access), and top 15 (``u_cov_mem1.read_cut0`` with its address bit stuck,
which reads cut 0 on every read of its store) and 22 (bin-store address bit 7 stuck at 1 at ``u_cut_low``, which
moves coarse words 0 to 31 onto words that only the fine bins read). None shows at a port. A watcher bound into the
wrappers did not catch them either, since sign-off draws its mutants from a flattened design in which the
wrappers are no modules; bound into the cut models and the testbench, the watchers catch all three.

Release 1.4
-----------

Release 1.4 changed only checking code that synthesis does not see, and the synthesis netlists are release 1.3's
byte for byte. Both draws were made again in the release run (commit 5bdaac5) and left the same twelve survivors,
with the same lines (the ``survivor`` notes of both runs' reports are identical, text for text):

================ ============ ============ ======================================================
Level            All modules  Control      Survivors
================ ============ ============ ======================================================
``toa_solver``   26 of 30     17 of 20     2, 7, 14, 21; 93, 97, 106
``toa_top``      26 of 30     19 of 20     3, 18, 20, 21; 104
================ ============ ============ ======================================================

The reasoning of release 1.2 below stands for all twelve; it was not done again.

Release 1.3
-----------

Release 1.3 changed the pivot unit's start decode and added two assertions, which synthesis does not see, so both
draws were made again in the release run (commit b7152aa), with the bench at 1.000 ns. Both drew the same
mutants as release 1.2 and left the same twelve survivors, with the same lines (the twelve ``survivor`` notes of
both runs are identical, text for text):

================ ============ ============ ======================================================
Level            All modules  Control      Survivors
================ ============ ============ ======================================================
``toa_solver``   26 of 30     17 of 20     2, 7, 14, 21; 93, 97, 106
``toa_top``      26 of 30     19 of 20     3, 18, 20, 21; 104
================ ============ ============ ======================================================

The RTL behind each survivor is unchanged but for mutant 21 of the solver, which forces a constant bit of
``shift_y_index``'s load in the pivot unit. The start decode changed only the two group-start flags, not the
index registers or their load, so the reasoning of release 1.2 below stands for all twelve; it was read again
against the release 1.3 RTL and not rerun.

Release 1.2
-----------

Release 1.2 rewrote much of the solver's RTL for area with its function unchanged, so both draws were made again.
The testbench and its cases are locked for this release and were not changed. The figures are those of the
pre-release runs of sign-off's mutant check on the release 1.2 RTL, which commit 3d707e1 carries. Commit
65afcd4 then only changed when the Jacobi and pivot units' simulation checks start, and the same check on it
drew the same mutants and left the same survivors.

================ ============ ============ ======================================================
Level            All modules  Control      Survivors
================ ============ ============ ======================================================
``toa_solver``   26 of 30     17 of 20     2, 7, 14, 21; 93, 97, 106
``toa_top``      26 of 30     19 of 20     3, 18, 20, 21; 104
================ ============ ============ ======================================================

Both levels pass their bars of 26 of 30 and 14 of 20. The top's run notes that nothing fails any more under the
pending row of its mutant item, which release 1.1 left in ``signoff/pending``.

Every survivor passed the bench (its kept run log ends with ``bench: 21 results checked, 0 drops, 2688 beats
accepted`` and ``BENCH PASS``), and the check's prover answered on none of them. Each one's proof was the
sequential step under the limit of 20 s of processor time (``prlimit --cpu=20`` on its run line), and all twelve
proof logs are empty.

Two survivors of the solver are new, and both are equivalent at 4 lanes. Their reasons rest on the fixed bank of
each lane, not on data or timing.

- Mutant 14 inverts bit 21 of the covariance write word after lane 0's step in the rotation write path, whether
  lane 0 writes or not. Bit 21 of the 96 is bank 0's word. Lane 0 writes R words to bank 1 only
  (``arrive_bank`` is ``lane == 0`` for R), the V lanes 2 and 3 write no R word, and lane 1 has no waiting
  register. So in every cycle that raises ``cov_wr_en[0]``, bank 0's word is loaded whole by lane 1 or by the
  write-back, after the inverted bit. The bit differs only in cycles whose bank 0 enable is low.
- Mutant 106 makes lane 2's eigenvector write address follow the arriving entry in every cycle, not only when
  ``write_now[2]`` is high. Lane 2 has no waiting register, so its only write is the one it makes with
  ``write_now[2]`` high, and then the address is the same. In any other cycle an enabled eigenvector write comes
  from lane 3 or the write-back, and both load their own address after lane 2's step. The address differs only
  in cycles whose enable is low.

The other survivors of the solver are release 1.1's, and their reasons under "Survivors of the solver's draw"
were checked against the new RTL.

- Mutants 2, 7 and 93 are release 1.1's 1, 6 and 91. The sequencer is unchanged. In the rewritten scan unit the
  copy still raises ``load_done`` three cycles after its own copy ends and starts only on ``load_start``,
  ``steer_angle`` is still loaded only while ``running`` is high, and ``running`` is still low in every start
  cycle. All three are equivalent.
- Mutant 21 is release 1.1's 19. The load branch of ``shift_y_index`` and the engine count are unchanged. It can
  show only in the first rotation after power-up, from a power-up state that no input of the solver sets. The
  pivot start run (``make pivot-start-sim``) caught it on release 1.1, and it was not repeated for this note.
- Mutant 97 is release 1.1's 97. The launch delay line now reaches the arrival engine and holds 29 stages, so a
  reset of 30 or more Jacobi cycles empties it. Stale bits of a shorter reset drain in the first 29 cycles of the
  next covariance phase, where the Jacobi clock runs but the banks and the array belong to the covariance unit.
  Every register that the stale engines reach is reloaded before the Jacobi phase reads it, and the pivot unit
  takes ``launch``. Unreachable, by reading only.

The survivors of the top are the mutants of release 1.1 with the same or a rewritten RTL behind them.

- Mutant 3 is release 1.0's 26 (``read_rank[2]``, bit 0 of lane 1's rank). Lane 0 reads covariance bank 1 and
  lane 1 bank 0, so lane 1's rank is always 0, and the change moves its read to the second cycle of the
  position. The rewritten Jacobi unit loads ``word_re`` for each lane from its own read flag, so the word comes
  from the same address one cycle later, and the phase product still takes it before the next position's word.
  Equivalent, unless a write to that word lands between the two read cycles, which the trace comparison below
  did not show.
- Mutant 18 is release 1.1's 18 (release 1.0's 17). The synchronizer and the register block are unchanged.
  Unreachable with both clocks at their nominal periods. With ``clk`` slower than ``pclk`` it shortens a
  configuration write's wait states within the specification's bound, which no check written from the
  specification can tell.
- Mutant 20 is release 1.1's 20. The statistics block is unchanged, and every job clears the phase counters
  before a result can be loaded. Equivalent at the APB.
- Mutant 21 is release 1.1's 22. The scan SRAM's clock gate opens only in a cycle whose enable is high, so the
  enable pin is high at every edge that the SRAM sees. Only ``test_mode`` opens the gate otherwise, and function
  is not specified while it is high. Equivalent in the specified use.
- Mutant 104 is release 1.1's 100. The divider now doubles the remainder against a fixed divisor, but the step
  count is loaded with 6 in ``FINE_END`` as before, and ``DIVIDE`` is entered only from there. With the change it
  runs 6, 7, 4, 1, 2, 3, 0, so it is 6 only in the first step (the flat flag) and 0 only in the seventh (the end).
  Equivalent.

None of the twelve is a miss of the locked bench. No test at the ports of either level can show one of them,
within the interface specification and from a reset.

We read the RTL behind each survivor and the check's own files for it: the mutant list, the run and proof lines
and their logs, and for mutants 14 and 106 of the solver the mutated netlist, where the inverted bit and the
forced condition sit after lane 0's and at lane 2's step. For the solver's 14 and 106 and the top's 3 we also
simulated copies of the RTL with the change made by hand, on the bench's workload, random (seed 1), resets and
hold_result runs, with a monitor bound into the Jacobi unit and the solver. Every SRAM write of the Jacobi unit
(bank, address and data, 341,460 of them in the workload run) and every result word and phase change of the
solver matched the unchanged RTL in all four runs. A copy that inverts the same bit in bank 1's word, which lane
0 writes, failed all four runs (``result 124b4a099b7b799a, expected 3fff0a0977272339`` in the workload run), so
the comparison sees a change there.

Copies with the solver's mutants 2 and 93 and the top's 104 made by hand matched the unchanged RTL in the same
four runs in the same way. The copy with mutant 97 matched in the workload and hold_result runs, but in the
random and resets runs it stopped on the Jacobi unit's own ``pivot_loop_closed`` assertion (``pivot loop longer
than 32 cycles or unmatched``), 3 ns after a reset of about 20 cycles given in the Jacobi phase. That is the
stale arrival engine of the reasoning above. Sign-off's runs simulate the mutated netlist, which holds no
assertions. With that assertion block left out of the copy, both runs passed, and
the solver's result words and phases matched the unchanged RTL. The Jacobi unit put out 30 writes more than the
unchanged RTL in the resets run, all in the covariance phase, where the solver gives the banks to the covariance
unit.
Mutants 7 and 21 of the solver and 18, 20 and 21 of the top were not simulated, so their verdicts rest on
reading and on the runs of earlier releases. The copies and traces were scratch runs and are not kept.
Sign-off was not run again for this note.

With the power-up state all ones, the unchanged RTL stops at 1 ns on the Jacobi unit's ``cache_load_parity``
assertion, before the bench's reset has reached the unit through the solver's new reset register. The runs above
therefore started from a power-up state of zeros. Sign-off's mutant runs, which start from all ones, simulate the
mutated netlist, which holds no assertions, so they do not meet this.

Release 1.1
-----------

The RTL of release 1.1 adds clock gates to the top and opens the solver's SRAM gates only on an access, so both
draws were made again. The testbench and its cases are locked for this release and were not changed. The figures
are those of the pre-release sign-off runs on the release 1.1 RTL, repeated by the release run
(``release_1_1.rst``).

================ ============ ============ ======================================================
Level            All modules  Control      Survivors
================ ============ ============ ======================================================
``toa_solver``   26 of 30     17 of 20     1, 6, 19, 30; 91, 97, 103 (the draw of release 1.0)
``toa_top``      25 of 30     19 of 20     3, 18, 20, 22, 27; 100
================ ============ ============ ======================================================

The solver passes. The top misses the bar of 26 by one, and the item stands in ``signoff/pending``. Three
survivors of the top are equivalent, and the check's own prover would have replaced them, but it stopped at its
limit of 20 s of processor time with no answer on each of them (the proof logs of mutants 3, 20 and 22 are empty,
and their run lines show the limit). On release 1.0 the same prover settled mutant 3 as equivalent.

- Mutant 3 is the Jacobi operand bit of release 1.0's mutant 3 (reasoning below). The Jacobi unit's RTL is
  unchanged.
- Mutant 22 holds the scan SRAM's enable pin high. The scan SRAM's gate now opens only in a cycle whose enable is
  high, so the pin is high at every edge that the SRAM sees, with or without the change.
- Mutant 20 sets the reset value of the sampled phase to 1. After ``rst_n`` the first phase counter then counts
  one cycle. Every job clears all phase counters at its start, and the counters are copied only when that job's
  result is loaded, so no register that the APB can read differs. A result cannot be loaded after ``rst_n``
  without a new job, since the reset abandons the running one.

Survivors 18, 27 and 100 are release 1.0's 17, 26 and 100 with the reasons below, which still hold for the
unchanged RTL behind them. None of the six can be shown at the ports of ``toa_top`` within the interface
specification, so there is no better test to add, and the locked testbench could not take one. A run of the
mutant check alone with the configuration's ``patience`` at 3 kept the same 20 s limit and read the same 25 of
30, so the setting was dropped.

Release 1.0
-----------

We ran sign-off's coverage and mutant checks on ``toa_top`` with the nine bench runs
(``signoff run signoff/toa_top.toml --only coverage,mutants -j 4``). The runs of 01:40 and
03:38 are on the RTL of those times.

Coverage passed at 99.1% of lines and 98.8% of branches.

============================== ============ ============ ===================================
Run                            All modules  Control      Change before it
============================== ============ ============ ===================================
01:40                          25 of 30     19 of 20     first run
02:40                          26 of 30     19 of 20     cases ``one_path_late``, ``four_path_d4``
03:10                          25 of 30     19 of 20     scan output gates as RTL cells
03:38                          26 of 30     19 of 20     scan output gates made by the stitch step
04:10                          26 of 30     19 of 20     none (mutants only, 538 s)
06:25                          27 of 30     19 of 20     solver reset held by ``rst_n`` at once
============================== ============ ============ ===================================

The bars are 26 of 30 and 14 of 20, so the check passes. Mutant 9 (a rounding constant of
the steering generator) survived at 01:40 and was caught once ``one_path_late`` was added.
At 03:10 a new survivor (``test_mode`` stuck at 1 on an AND2 cell of ``scan_out[0]``) showed
that the RTL held a cell whose other input was tied low, which no test can exercise. That
gate is now created with the chains after placement.

Survivors
---------

The run of 06:25 (``--only lock,design,bench,mutants``, 660 s for the mutants, on the RTL of commit
e625c54) drew the same mutants as before. Sign-off's own equivalence proof now settled mutant 3 as
equivalent, as the reasoning below found, and the check took mutant 34 (a bit of the covariance sum
inverted) in its place, which the bench caught. Four survivors remain, 17, 22, 26 and 100, and the
reasons below stand for them unchanged.

The run of 04:10 left the same five survivors as the run of 03:38::

  survivor 3 (all): rtl/toa_jacobi.sv:433: bit 3 of 'word_re[cov_read_lane[1][bank]] <= ...'
      stuck at 1 as the condition of ..., in the logic of u_solver.u_jacobi.word_re (bit 75 of 96)
  survivor 17 (all): rtl/toa_sync.sv:12: u_regs.u_core.u_config_sync.rst_n stuck at 1
  survivor 22 (all): rtl/toa_ram256.sv:11: u_solver.u_scan_mem.en stuck at 1
  survivor 26 (all): rtl/toa_jacobi.sv:337: u_solver.u_jacobi.read_rank[2] inverted
  survivor 100 (control): rtl/toa_detect.sv:320: bit 1 of ... divide_count inverted

We read the RTL behind each one and simulated copies of the RTL with the change made by
hand. Each copy ran the workload and resets runs of the testbench, and every cycle we wrote
out the outputs of ``toa_top``, the solver's result word and phase, and for the Jacobi
mutants the array's operands and every covariance and eigenvector SRAM write. We compared
these traces with those of the unchanged RTL. A copy with a real fault placed in the same
word register (bit 3 of lane 0 also loaded by eigenvector reads) differed from the third
traced Jacobi cycle on and failed the workload run, so the comparison does see a change
there.

None of the five can be shown at the ports of ``toa_top`` within the interface
specification, so no test was added and the testbench and cases are unchanged. The reasons
follow.

Mutant 3
~~~~~~~~

The change loads bit 3 of lane 3's phase-product word from the covariance read data whenever
a covariance word arrives, whichever lane it is for. At 4 lanes, lane 3 holds V rows and only
takes eigenvector words. The read schedule of a rotation depends on p, q and the position
alone, never on the data, so one enumeration covers every input:

- Covariance reads come from lanes 0 and 1 only, always at rank 0, so their words arrive in
  the first cycle of a position.
- Lane 3 shares an eigenvector bank with lane 2 and reads at rank 1, so its word arrives one
  cycle later and the phase product takes it at the end of the following cycle.
- The next covariance words arrive with the next position, at the same edge at which the
  phase product takes lane 3's word, so the operand register still gets the eigenvector
  word.

We enumerated the 120 rotations of a sweep with the RTL's entry and rank rules and found no
covariance word arriving while lane 3's word waits. With the phase product moved one cycle
later, the same enumeration finds 1,440, so it is not blind. The traces of the two changed
copies, one for each bank, matched the unchanged RTL.

Mutant 26
~~~~~~~~~

``read_rank[2]`` is bit 0 of lane 1's rank. Lane 0 reads rows q+1, q+3, ... and lane 1 rows
q+2, q+4, ..., so lane 0 always reads covariance bank 1 and lane 1 bank 0. Lane 1 never
shares a bank with an earlier lane, and its rank is always 0. The change moves its read to
the second cycle of the position. The word then arrives one cycle later, still before the
phase product takes it, and it is read from the same address. A write to that word between
the two read cycles would need a read of a pending word in the unchanged RTL, which the
Jacobi read-after-pending-write assertion rules out and no bench run has shown. The traces
matched.

The reasons for mutants 3 and 26 rest on the schedule at 4 lanes and must be checked again if
``LANES`` changes.

Mutant 17
~~~~~~~~~

The change drops the clear of the first stage of the configuration request synchronizer on
``clk``. Its output flop is still cleared, so the stage matters only if it holds a request at
the release of the ``clk`` side. The request is cleared on ``pclk`` at the first ``pclk`` edge
of either reset, and it is sent again only after the ``pclk`` side is released, two ``pclk``
edges after the reset ends. The ``clk`` side is released two ``clk`` edges after the reset
ends. With the specified minimum of 3 edges of each clock and both clocks at their nominal
periods, the stage has always sampled a low request before the release. The resets run
matched the unchanged RTL.

With ``clk`` slower than ``pclk`` (a period over 5 ns), the stage can, at some phases of the
two clocks, hold the resent request at the release, and the first copy after the reset then
lands one ``clk`` cycle early. We ran the resets run with ``clk`` at 6 ns and at 8 ns. In both,
a configuration write made just after a reset ended early in the changed copy (``pready`` at
72,866 ns instead of 72,871 ns at 6 ns, and two ``pclk`` cycles early at 8 ns), and every
result word was the same. The write still
ends after the ``clk`` side has loaded the value, and the specification gives only an upper
bound on its wait states, so no check written from the specification can tell the two
apart.

Mutant 22
~~~~~~~~~

With the scan SRAM's enable held high, the RAM reads in every cycle that it does not write.
The scan unit writes only with its enable high, so the writes are unchanged. The detector
takes a read word only two cycles after its own enabled read, so the extra reads change
``rd_data`` only in cycles whose data nothing uses. This is one of the cases that sign-off
sets aside for RAMs, but its analysis did not finish on this design.

Mutant 100
~~~~~~~~~~

The divider's step count is loaded with 6 in ``FINE_END`` before every division. With bit 1
of each next value inverted it runs 6, 7, 4, 1, 2, 3, 0 instead of 6 down to 0. The count is
6 only in the first step, where the flat-denominator flag is taken, and 0 only in the
seventh, where the division ends. Nothing else reads it, so the mutant is equivalent. The
proof in sign-off did not decide it within its time limit.

Survivors of the solver's draw
------------------------------

The mutant check on ``toa_solver`` caught 26 of 30 over all modules and 17 of 20 in control
logic, and left seven survivors. We read the RTL behind each one. For mutant 19 we also ran the
sign-off's own mutated model of the solver bench (``+signoff_mutant=19``, ``+test=workload``)
with the power-up state all ones, as sign-off runs it, and randomized with seeds 1 and 2. All
three runs checked 21 results with no mismatch, as did the run without a mutant. No other
mutant was simulated, and no copy of the RTL was edited, so the other six verdicts rest on
reading alone.

Mutant 1
~~~~~~~~

The change drops ``loading`` from ``loading && load_done`` in the select phase of the sequencer,
so the scan could start on a ``load_done`` that arrives while ``loading`` is low. The copy unit
raises ``load_done`` only three cycles after its own copy ends, and its copy starts only on
``load_start``. The sequencer sends ``load_start`` in the same cycle that it sets ``loading``,
and it clears ``loading`` only at the end of the Jacobi phase or at reset, and reset also clears
the copy unit. Between ``load_start`` and ``load_done`` the sequencer stays in the select phase.
So ``load_done`` is never high while ``loading`` is low, and the term is redundant. Unreachable.

Mutant 6
~~~~~~~~

The change sets bit 6 of ``steer_angle`` in the cycle of ``coarse_start`` or ``fine_start``,
where it would otherwise hold. In the next cycle ``angle_valid`` is still low, and at the end of
that cycle ``steer_angle`` is loaded from ``angle``. The steering generator is a pipeline without
enables or feedback, so the wrong angle gives one wrong value five cycles later, in a slot that
has ``value_valid`` low. ``scan_op`` is ``OP_NOP`` in that slot, and a lane changes its sum only
for an operation other than ``OP_NOP``. Unreachable.

Mutant 19
~~~~~~~~~

The change inverts the index constant of the first ``shift_y_index`` write in the load branch,
so stage 0's copy is written to entry 1 (where stage 1's write wins) and entry 0 keeps its old
value at each pivot load. Entry 0 should be 0 there. The engine of stage 0 counts to number 46
(group 3, index 0) 25 cycles after each load and writes that index 0. Launches are 30 cycles
apart, so from the second rotation after power-up on, entry 0 always holds 0 at the load.

The first rotation after power-up is different. ``shift_y_index`` and ``engine_control`` have no
reset, and a power-up state with group 3 in ``engine_control[0]`` leaves entry 0 at whatever it
held, so the first micro-rotation of the first rotation uses that shift. No port-level input can
set that state, and sign-off's bench may not reach into the design, so the draw cannot catch the
mutant.

``make pivot-start-sim`` tests the power-up state directly. It runs the bench's ``pivot_start``
run on the RTL with a probe bound into the pivot unit (``tests/bench/pivot_start_probe.sv``). The
run powers VDD_SR up 19 times, and at each rise of ``pmic_ack``, while the solver reset is held,
the probe deposits one start: starts 0 to 15 put both entries in group 3 with entry 0's shift
and index at k and entry 1's at the inverse of k, with the two flags through all four pairs,
and starts 16 to 18 put both entries in groups 0, 1 and 2. The first result after each
power-up is checked against the model. On the RTL all 19 words match, so the missing reset
changes no result and the registers keep none. On a copy of ``toa_pivot.sv`` with the mutant's
change the run fails at start 1 (``3fffc91c903c3d17`` against ``4001091c903c3d17``), and with
the deposits turned off (``+pivot_probe_off``) it fails at the first power-up, so the run sees
both. Mutant 19 is caught by this run and survives only sign-off's draw.

Mutant 30
~~~~~~~~~

The change sets bit 1 of the lowest candidate in ``bit_length``, so the length of ``ones`` is 2
or 3 instead of 0 or 1 whenever bits 24 to 1 of ``ones`` are all zero. That needs both pivot
parts and the diagonal difference within -2 to 1. With a zero pivot the outputs are taken from
``ONE``, 0 and the held diagonals, so nothing changes. With a pivot of one LSB the normalization
shift is 2 less, so the same rotation is computed at a quarter of the scale, and only the
rounding of cos, sin and rho can differ.

The condition is met exactly when both pivot parts and the diagonal difference lie in -2 to 1,
which with a nonzero pivot is 15 pivots and 4 differences, 60 pairs. We ran the bit-exact
model's pivot on every one of them with the shift as it is and 2 less, at 19 values of the
diagonal including both saturation limits (1,140 inputs, ``python3 -m model.pivot_shift_check``).
The unrounded CORDIC outputs and rho differ for all 60 pairs, but the rounded outputs (phase,
cos, sin, the sine's sign and both new diagonals) are equal for all 1,140 inputs. The outputs
depend only on the pivot, the difference and the sum of the diagonals, so this covers every
diagonal value. The same comparison one bit length further (a shift of 2 less at a length of 2,
which the mutant never reaches) finds 1,596 of 8,436 inputs changed, so the comparison sees a
change where there is one.

A unit bench of ``toa_pivot`` in the simulator agreed: 4,032 vectors, 480 of them in the
condition, gave no difference from the model for the RTL and for a copy with the mutant's
change, and 672 differences for a copy with the shift also 2 less at a length of 2. On channels,
a trace of the model over the 20 bench cases and 1,500 random one-path channels (delays of 0 to
256 bins, no noise or 30 to 60 dB SNR, levels of 0.02 to 1.0, ``d`` of 1 to 4) found the
condition in 612 measurements and 904 rotations, covering all 60 pairs, and no diagonal,
eigenvector or result word changed in any of them. Mutant 30 is equivalent, and no bench input
can catch it. The trace and the unit bench were scratch runs and are not kept in the repository;
``model/pivot_shift_check.py`` is.

Mutant 91
~~~~~~~~~

The change ignores ``coarse_start || fine_start`` for ``angle_first``, so in a start cycle it
takes the ``running`` branch instead of holding. ``running`` is low in every start cycle. The
coarse start follows the column copy, the fine start follows the coarse search, and both come
after ``scan_done``, which comes more than 20 cycles after ``running`` falls (steering, lane and
squarer pipelines). With ``running`` low the branch holds as well. Unreachable.

Mutant 97
~~~~~~~~~

The change drops the reset of ``launch_delay``. While ``rst_n`` is low the register still shifts,
and ``launch`` is low from the first reset edge on. A reset of 25 or more Jacobi clock cycles
empties it. A shorter one, given within 24 cycles of a launch (the top's ``rst_n`` needs only 3
edges), can leave stale bits. The gates close two cycles after the release, so those bits reach
the engine taps at the latest in the first 24 cycles of the next covariance phase, when the
Jacobi clock is on.

The engines they start then issue reads, writes and lane operations, but the solver gives the
covariance and eigenvector banks and the array to the covariance unit in that phase (``jacobi_phase``
and ``source`` follow the phase). The registers they reach (``word_re``, ``mul_phase_re``, the
pending words and the column caches) are all reloaded before the Jacobi phase reads them, and
the pivot unit takes ``launch``, not ``launch_delay``. Unreachable, by reading only.

Mutant 103
~~~~~~~~~~

The change issues lane 0's read in all three cycles of a position, not only in phase 0. At 4
lanes lane 0 reads only R rows q+1, q+3, ... in covariance bank 1, which no other lane uses, so
the two extra reads go to the same address and load ``word_re[0]`` again one and two cycles
later (``cov_read_lane`` is set by another comparison, which the mutant leaves alone). The
phase product takes ``word_re[0]`` in the cycle after the second extra word lands, and the next
position's word lands one cycle later, so it takes the word read two cycles late.

That word differs only if the address is written in those two cycles. The one R entry that the
running rotation reads and an earlier one writes is R[q][q+1]. Rotation (p, q) writes it at its
first position, and rotation (p, q+1) reads it at lane 0's last position, more than 25 cycles
later. Its own writes come at least 12 cycles after its reads of the same rows. Unreachable, by
reading. Like mutants 3 and 26 of the top, this rests on the schedule at 4 lanes and must be
checked again if ``LANES`` changes.
