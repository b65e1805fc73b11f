Design review
=============

Before any design work the plan was reviewed against the requirements by readers who had no part in it. They
worked concrete cases through it and recomputed its budgets, and they reported only faults that they could show
with a failing case. The plan in the specification includes every fix below. A second review of the corrected
plan found rows 10 to 15 (its cases 1 to 6). The clock gating of release 1.1 changed the clock structure, so
a third reader, who had only the specification and the RTL change, worked its cases. Rows 16 to 23 hold them,
with the layout figures of the release 1.1 run. The area recovery of release 1.2 rewrote the Jacobi, pivot,
covariance, lane, scan and detector RTL, gated the solver's register groups and registered the solver's reset,
so a fourth reader with only the specification and that change worked the cases of rows 24 to 33. Release 1.3
moved ``clk`` to 1.000 ns and changed the pivot unit's start decode, synthesis, repair and pins, and a fifth
reader with only the specification and that change worked the cases of rows 34 to 40. Release 1.4 added spare
cells to both levels and a rehearsal of metal-only ECOs, and a sixth reader with only the specification and that
change worked the cases of rows 41 to 49. Release 1.5 adds a landscape derivative of the block, and a seventh
reader with only the specification and the derivative's floorplan plan worked the cases of rows 50 to 65 before
it was laid out; the plan's second version takes their fixes. Release 1.6 readies the derivative for tape-out
with its own ECO rehearsal, a new load model in our own IR check and the clock-pin trace, and an eighth reader
with only the specification, the plans, the rehearsal's record and the proposed changes worked the cases of rows
66 to 74 before the release run. Release 1.7 adds a memory derivative on 64-word register files, and a ninth
reader with only the specification, its plan and the memory set worked the cases of rows 75 to 90 while its first
trial layout ran; the layout of the release run takes their fixes. A row of severity none is
a case that the reader worked and found sound, and it names the run that showed it on the layout.

Each row names the bench run, unit test or flow step that covers the finding. Bench runs are the plusargs runs of
the top-level testbench (``workload``, ``resets``, ``crossings``, ``power``, ``pmic``, ``protocol``). A cover
marked *planned* has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Measurement B arrives right behind A. B's last beat is accepted near cycle 128 while A solves until about
       23,250, so B finishes near 46,500 cycles after its last beat. The old figure counted B from its own start
       and would have passed.
     - critical
     - ``csi_ready`` holds the 128th beat until the solver takes that half. Latency runs from last-beat
       acceptance to ``res_valid`` for every measurement.
     - ``workload`` run with back-to-back measurements and a third held off. It prints the largest latency as
       ``FIGURE latency_cycles``. Run on the RTL and passing, with 24,418 cycles and a final beat held for up to
       21,877.
   * - 2
     - After power-up the solver never left its X state. Scan flops have no asynchronous reset, and the reset was
       released before the clock restarted while the idle solver's gates were shut, so unknown state reached the
       clamps.
     - critical
     - Power-up opens the root gate with reset and isolation held, forces every unit and SRAM gate open during
       reset, holds reset for the specified number of ``clk`` edges and returns solver-ready before isolation is
       released.
     - Four-state power-cycle simulation of the final netlists with every solver output and register unknown
       while off (run and passing, next two results equal to the model).
       ``power`` run with a power-down in each phase, each followed by measurements against the model (run on
       the RTL and passing).
   * - 3
     - In shift mode the clamps were held by a scanned ``pclk`` register, so every solver chain read 0 through
       them. ``pmic_req`` came from shifted flops and could drop VDD_SR in the middle of a shift.
     - critical
     - ``test_mode`` forces isolation inactive, ``pmic_req`` high, the solver reset released and the gates open.
       The ``off`` mode sets the gated isolation enable by case analysis.
     - Scan shift simulation through every chain from reset and from a random state, with a check that
       ``pmic_req`` stays high (run on the final netlists of both levels and passing, 8 chains).
   * - 4
     - The solver SRAMs did not fit. Four regfiles in one stack (134.4 um) and the scan SRAM (42 um) need 176 um
       in a 133 um region, and the die assumed 0.08 um\ :sup:`2` a cell while the registers alone take over
       1,000 um\ :sup:`2` at scan flop size.
     - critical
     - Die sized from the first synthesis at scan flop size. Regfiles in two stacks of two with a pin channel
       between them and the scan SRAM beneath.
     - CI flow through global placement, which fails on an illegal or overlapping macro, with the floorplan check
       and the early sign-off run (run in CI and passing).
   * - 5
     - The array set the rotation period, not the pivot loop. A full complex rotation takes 120 lane-cycles, which
       is 40 cycles at 3 lanes and brings the 3-lane total to 30,483 cycles.
     - major
     - Phase factor on column q, then a real rotation, 90 lane-cycles. The rotation period is
       max(29, 90/LANES), and ``LANES`` takes only values whose modelled total is within 30,000.
     - Cycle model of the reference model for 3, 4 and 5 lanes, which has been run. It gives 25,013 cycles at 4
       lanes and rules out 3 lanes (32,589). ``workload`` run prints the Jacobi cycle count at 4 lanes (run on
       the RTL, 16,631 cycles).
   * - 6
     - A power-down request or ``presetn`` alone during a job lost the job and left its buffer half taken, so
       capture deadlocked. The isolation edge, asynchronous to ``clk``, could cut the result word bit by bit.
     - major
     - Power-down waits for a quiescent flag from the ``clk`` side. A forced off returns the half to pending and
       counts it. The result register samples only while a synchronized solver-available flag is set.
     - ``power`` run with a power-down in each phase, twice with the result register full, and ``resets`` run
       with ``presetn`` alone in a job, each followed by measurements against the model (run on the RTL and
       passing). ``forced`` run with ``presetn`` alone in every phase (run and passing). Sign-off's crossing
       check on the routed top (passing).
   * - 7
     - The two halves of a crossing sat on different resets. ``rst_n`` alone cleared one side of a toggle, so the
       ``pclk`` side saw an event that was never sent. ``presetn`` alone replayed an APB command, and the
       configuration could change under a running job.
     - major
     - Both resets are synchronized into both clocks, and either clears both halves of every crossing. The
       configuration is copied to ``clk``-side registers when a job is taken.
     - ``resets`` and ``crossings`` runs with each reset alone and both together in mid-traffic, checking that no
       status bit, interrupt or command appears without its event (run on the RTL and passing). Every offset of
       each handshake at minimum length in the ``crossings`` run (run on the RTL and passing).
   * - 8
     - Consecutive rotations share the packed entry {q, q+1}. Rotation (0,13) wrote it about 6 cycles after
       rotation (0,14) had read it, so later sweeps used stale data. The same happened at row changes.
     - major
     - Each rotation streams row q+1 first and writes {q, q+1} together with the next pivot. An entry in flight
       and the outgoing column cache are forwarded.
     - Jacobi unit testbench on random Hermitian inputs over four sweeps against the bit-exact model, and the RTL
       assertion that no read meets a pending write to the same word, active in every bench run (both run and
       passing).
   * - 9
     - With the SRAMs on the array's gated branch, the scan SRAM stopped during detection because the array is
       idle then. The capture SRAMs cannot hang on a solver branch.
     - major
     - Each solver SRAM has its own leaf gate at the array's depth, open in every phase that uses it. The capture
       SRAMs stay on the top tree, and the ``csi_rd_*`` round trip is budgeted with the insertion difference.
     - Whole-solver RTL run with functional clock gate models against the model. Clock tree report of insertion
       at the SRAM clock pins against the array registers (run: 321 to 324 ps against a mean of 303 ps at SS).
   * - 10
     - ``rst_n`` alone reset capture and the result register but left the solver running. Its result from the
       abandoned job could then be taken for the next measurement.
     - critical
     - ``rst_n`` also drives the solver reset, for the same number of edges as at power-up and with the solver's
       gates open. The running job is abandoned, and job control offers no job until solver-ready returns.
     - ``resets`` run with ``rst_n`` alone in a job, checking that no result appears for the abandoned job and
       that the next measurements match the model (run on the RTL and passing, once in covariance), and resets
       at random points in the ``random`` runs (passing). A directed reset in every phase (planned).
   * - 11
     - ``presetn`` alone made the sequencer isolate a solver that was still running, and the reset reached
       running ``clk`` logic without a synchronizer.
     - major
     - The assertion of ``presetn`` reaches job control and result sampling through two plain ``clk`` flops.
       The sequencer changes isolation, the clock gate, ``pmic_req`` and the solver reset only after that.
     - ``resets`` run with ``presetn`` alone in a job (run on the RTL and passing, once). Each phase and each
       cycle offset in the ``forced`` and ``crossings`` runs, and sign-off's crossing check on the routed top (run
       and passing).
   * - 12
     - Power-up right after a power-down could see the previous cycle's ``pmic_ack`` still high, take it as the
       new acknowledge and release isolation on a rail that was still turning off.
     - critical
     - Power-up waits until the synchronized ``pmic_ack`` is low before it raises ``pmic_req``, then waits for
       the acknowledge to rise.
     - ``pmic`` run with a stale ``pmic_ack`` and with a PMIC that answers after thousands of cycles (run on the
       RTL and passing). Unit test of the power sequencer with the same cases (run and passing).
   * - 13
     - A job stopped by ``presetn`` was run again after the reset with the reset values of ``d`` and the
       threshold, so its result differed from the measurement that was taken.
     - major
     - The ``clk``-side configuration copy travels with the taken buffer half, is not cleared by ``presetn``,
       and is used again when the job is repeated.
     - ``resets`` run with ``presetn`` alone during a job, checking the repeated job's result against the model
       with the job's own configuration (run on the RTL and passing, once), and the ``forced`` run with
       ``presetn`` alone in every phase (run and passing).
   * - 14
     - The interface specification bounded the hold of a final beat by one solve time without saying when the
       bound applies. With VDD_SR held off for longer than a solve, or with ``res_ready`` holding a word back while
       the solver holds the next, a correct block holds the beat far longer, so a check of the bound either fails
       it or has to be left out.
     - minor
     - The section on CSI input states that the bound applies only while the solver is up and no word is held
       back. The testbench applies its check under exactly those conditions.
     - ``hold_power`` run (the PMIC answering after three solve times, and POWER.on held 0 as long) and
       ``hold_result`` run (three measurements queued behind ``res_ready``), each checking that no job, result or
       interrupt appears early and that every word matches the model (run on the RTL and passing on both
       levels). The check was seen to fail with the bound lowered to 20,000 cycles and with the conditions
       removed.
   * - 15
     - The IR budget took six SRAMs as active at the peak (four capture, two covariance). The clocks of the two
       eigenvector SRAMs and of the scan SRAM run through the peak window too, so the own IR check charged them
       only their leakage and read the solver's drop low.
     - major
     - Every SRAM whose clock toggles in the peak window counts at 4 mW. The IR check reads that list from the
       window's activity and prints it, and judges VSS as well as VDD and VDD_SR.
     - Own IR check on the final layouts, ``make own-ir`` (run and passing, nine SRAMs counted active; figures in
       ``runs/own_checks.rst``).
   * - 16
     - The interface specification said that every gate inside the solver is open while its reset is asserted.
       The SRAM gates now open only on a read or a write, and the reset holds every SRAM enable low, so they stay
       shut from about the third edge of the reset on.
     - minor
     - The interface specification states that the unit gates are open during the reset and that the SRAM gates
       open only on an access. The SRAMs have no reset, so nothing depends on them being clocked then.
     - Four-state power-cycle run of the final netlists, which fails when a solver SRAM clock rises after the fourth
       edge of a solver reset (run and passing, 37 reset edges, none). It failed from the fifth edge of the second
       power-up on a netlist copy with the covariance gate's enable tied high.
   * - 17
     - The IR budget counted all nine SRAMs as active at the peak because the eigenvector and scan SRAM clocks ran
       through the whole covariance phase. With the access gates the scan SRAM is not clocked there, and the
       eigenvector pair only for its identity writes.
     - minor
     - The specification's IR budget counts the SRAMs whose clock pins toggle in the peak window, eight now.
     - Own power and IR checks on the final netlists, which list every SRAM clock pin's toggles in each window (run
       and passing, 8 of 9 active at the peak).
   * - 18
     - The capture SRAMs' read port now takes its clock through a gate, which moves time between the legs of the
       solver's two-cycle read (section The csi_rd round trip). The reader estimated 46 to 88 ps at SS out of the
       data leg into the address leg, and a buffer below the gate, since the gate cannot drive four 25 fF pins.
     - none
     - None needed. The tree puts the read clocks at 285 to 348 ps at SS, against 140 to 179 ps in release 1.0,
       and every leg keeps a wide margin.
     - Flat timing of both final netlists now reports the legs apart. Setup at SS: address +176.5 ps (release 1.0
       +201.8), read enable +253.5 (+197.1), read data +201.3 (+295.9), the read gate's enable +316.0. Hold at FF:
       address +54.2 (+76.6), read data +217.2 (+101.4).
   * - 19
     - Enables into gates that sit at the root are captured earlier than a leaf flop would be, against the gate's
       71 ps setup. The worst leg the reader found was the solver's ``det_valid`` through the clamp and the
       acceptance logic into the beat and job gates, 293 to 468 ps by estimate.
     - none
     - None needed.
     - Sign-off's gating checks at every corner on the final layout of the top (slack passes), and flat timing of
       both levels (+21.5 ps of setup, limited inside the solver).
   * - 20
     - Registers behind a gate see the clock later than those on the root. Paths from ungated into gated
       registers lose hold, and the port registers spread beyond sign-off's 5% window around their mean (105 of
       181 over at SS on the first layout).
     - major
     - After the tree, every leaf net of ``clk`` registers that arrives over 25 ps before the gated registers'
       mean gets a buffer in front of them, round after round. Hold is repaired to 16 ps in the top, since its
       port paths read 6 ps worse flat than alone.
     - Sign-off's clocks check on the top (port skew and clock slew at every corner) and its hold at FF in every
       mode, and flat hold of both levels (+14.0 ps), all passing. The cost is setup at the top alone, +156.4 ps
       against +198.5 ps, which stands open in ``signoff/pending``.
   * - 21
     - Scan shift must pass every gated register, with chains that mix gated and ungated registers.
     - none
     - Every gate takes ``test_mode`` on its test enable, and the shift mode holds it at 1.
     - Scan shift simulation of the final netlists, 8 chains, chain 0 with 857 registers (run and passing), and
       shift-mode hold at FF in sign-off and flat (+14.0 ps).
   * - 22
     - While VDD_SR is off or switching, no always-on gate may hold an unknown enable, and the read gate's enable
       comes from the solver.
     - none
     - The read gate's enable is taken after its clamp. Every other enable comes from always-on registers that
       reset.
     - Four-state power-cycle run of the final netlists, which now watches the enable and the latched enable of
       each of the top's 21 gates: 1,007 of 1,007 always-on bits known at the end (run and passing).
   * - 23
     - The function must not change: each rewritten block must load in exactly the cycles in which it did.
     - none
     - The gate enables are the old load conditions, with the synchronous reset added where the block has one.
     - Every bench run prints the same lines on the release 1.1 RTL as on the release 1.0 RTL (twelve runs
       compared), and both final netlists are proven equal to the RTL in two steps.
   * - 24
     - A read of a Jacobi bank word whose write is pending, with rotated words now written one cycle earlier and
       the row-change copy moved to the cycle the row changes. At a row change (L the last launch of the row)
       the last rotated write is at L+54, the copy at L+55, the write-back at L+56 to L+64 and the new load at
       L+58 to L+66; the shared word ``{q, q+1}`` is written at L+32 and next read at L+62.
     - none
     - None needed.
     - The pending-word assertions of the Jacobi unit on the Jacobi unit bench at 3, 4 and 5 lanes (run and
       passing), and every bench run of both levels, which print the lines of release 1.1.
   * - 25
     - The pivot loop at its bound with the shared cache read ports and the arrival engine. At the first
       rotation of a row with p = 13 or 14 the pivot row is loaded at step 7 and read at count 11, with no
       spare cycle.
     - none
     - None needed.
     - A loop probe on the Jacobi unit bench: all 3,506 rotations take 31 cycles, 437 of them first rotations of a
       row; the loop assertion set to 30 fires on each. The unit's loop assertions are on in every bench run.
   * - 26
     - Both ports of a two-port SRAM on one address in one cycle. The nearest case is the covariance unit's
       re-read of the lower correction for the first outer pair of an odd diagonal, which reaches the bank one
       cycle before that word's write. The SRAM model returns the old word in that case.
     - none
     - None needed. The design never meets the case, but no assertion in the covariance unit would show it if a
       schedule change did. The unit now asserts that no bank is read and written at one word in one cycle.
     - A same-address probe in every register file over the covariance, Jacobi, scan and solver unit benches: no
       cycle with a read and a write of one address. The covariance unit's assertion is active in every bench
       run. ``make assertion-faults`` checks that it fails on a copy of the unit with its bank reads one cycle
       later.
   * - 27
     - New SRAM read paths into the array's input multiplexers at SS: the scan unit feeds bank read data straight
       to the lanes' operands, and the Jacobi unit loads V words into its cache straight from the banks. By unit
       synthesis at SS two cells follow the SRAM's 218 ps (323 ps to the lane operands, 363 ps into the V cache).
     - none
     - None needed.
     - Sign-off's setup at SS on the final solver layout (+28.8 ps in the release 1.2 run), and the flat timing of
       both levels (+14.5 ps, limited in the lanes' multipliers), both passing.
   * - 28
     - Registers without reset after a power cycle of VDD_SR, among them the solver's reset register. At power-up
       the reset register is unknown until the first edge, so every unit and SRAM gate enable is unknown for that
       edge; from it the units are reset for 18 edges and every SRAM and gate enable afterwards comes from reset
       registers. With the rail kept up through a forced power-down, the units run one edge on their old state,
       and every word that a job reads is written by that job first.
     - none
     - None needed.
     - Four-state power-cycle run of the final netlists, which watches every solver SRAM clock pin from the fifth
       edge of each reset, and the solver unit bench's resets in every phase (both run and passing in the release
       1.2 run).
   * - 29
     - Scan shift through every inferred gate under ``test_mode``, and through the solver's reset register, which
       is a plain flop on the solver's root clock and reaches only synchronous resets and gate enables that
       ``test_mode`` overrides.
     - none
     - None needed.
     - Scan shift simulation of the final netlists, every chain, from the reset state and from a random state
       (run and passing in the release 1.2 run).
   * - 30
     - "Solver phases" said that every gate is open while ``rst_n`` is low. The SRAM gates open only on an access,
       and the unit gates follow the solver's registered reset one edge after the pin.
     - minor
     - The document now says so.
     - Four-state power-cycle run of the final netlists (run and passing).
   * - 31
     - The specification listed diagonal reads of the covariance banks in subspace select. The diagonal comes from
       the pivot unit's file: over the solver bench no cycle of that phase reads a covariance bank.
     - minor
     - The data flow table now lists column copies alone.
     - None needed beyond the solver unit bench.
   * - 32
     - The Jacobi document claimed a check that each cache port carries one access a cycle. The RTL checks the
       write ports only. A port fault that lets the pivot read take R read port 0 during a rotation fails 1,360
       compared values on the unit bench with no assertion firing.
     - minor
     - The document named the write ports only and stated the gap of the read ports. An assertion on every read
       port now checks that it serves at most one access a cycle, on that access's row, and the document
       describes it.
     - The Jacobi unit bench's comparison with the model, and the read port assertion, active in every bench
       run. ``make assertion-faults`` checks that the assertion fails with the port fault of this row, from the
       first rotation.
   * - 33
     - The scan swap skipped, without an error, an inferred gate whose test enable was on anything other than a
       tie, so its registers would not shift. Latent: every inferred gate's test enable is on a tie.
     - minor
     - The floorplan stops on such a gate. A netlist with one gate's test enable on ``scan_en`` stops it.
     - The floorplan step of both levels (450 of the solver's gates joined to ``test_mode``).
   * - 34
     - The pivot loop at its bound, with the group starts now decoded only in the stage that takes them. The
       engine numbers load as 0 and 1 in cycle L+2 and step by 2 while their group is not idle. So stage 0
       counts 0, 2, .., 44 and holds at 46, and stage 1 counts 1, 3, .., 43 and holds at 45. The second
       vectoring starts at 15 (stage 1, cycle L+10) and the rotation at 30 (stage 0, cycle L+18). A load
       while the engine runs reloads both numbers at its own cycle 2. A reset stops only the step control,
       and the engine then counts on to its idle group. So from the first engine start on, each stage keeps
       its parity. Only a power-up state can hold a group start in the other stage, since the engine
       registers have no reset. The engine is read only in steps 3 to 25, and those follow an engine start
       once the unit has seen its reset. No stage was added, and the loop stays at 31 cycles.
     - none
     - None needed.
     - A proof on the pivot unit (review run): from the first engine start on, each stage keeps its parity and
       its control equals the decode of its number, and steps 3 to 25 follow a start after a reset. It is
       proved unbounded, and it fails on copies with swapped start numbers, with a step of 1, and with the
       start condition removed. ``make pivot-start-sim`` passes on this RTL with 19 power-up states, some
       with group starts in the other stage. A loop probe on the Jacobi unit bench gives 31 cycles for all
       3,506 rotations at 4 and 5 lanes and for all 3,503 at 3 lanes.
   * - 35
     - A read after a pending write in a deepened pipeline. No pipeline was deepened. The RTL change alters
       only the pivot unit's start decode and adds checks that synthesis does not see. Synthesis drops only
       the two unread start flags (9,921 to 9,919 solver registers, and the top is unchanged). The covariance
       unit bench has seven cases with 1,442 sum reads. Every one returns a correction or a row-0 sum, and
       none returns a stored F. 98 of them (14 a job) reach the bank one cycle before their word's write,
       and none in the same cycle. The solver bench runs 20 jobs, with a reset in each of phases 1 to 5 and
       a job under ``test_mode``. No register file is read and written at one word at one edge, and this
       covers the start and end of every job.
     - none
     - None needed in the design. In release 1.3 the covariance check could not see a read that reaches its
       bank after its word's write, which returns F instead of the correction. One test copy read the lower
       word one position further out, and 84 of its reads were of that kind. The check fired on that copy
       only because 259 other reads met a write. Release 1.4 adds a word order check, which counts each
       word's writes in the job at the write ports. A read by the sums must find exactly one write, and a
       read by the normalization must find the forward-backward sum as the last one.
     - The covariance bank port check and the word order check in every bench run. ``make assertion-faults``
       (98 firings of the port check on the late-read patch, 938 of the order check on a patch whose reads
       of the sums come six cycles late, where the port check does not fire, and 448 on a patch that drops
       the mirror writes). Review probes on the covariance and solver unit benches (run). The solver bench
       figures at 1.111 and at 1.000 ns match those of release 1.2: covariance 2,387, Jacobi 16,631, select
       47, scan 5,168, detect 181 and latency 24,418.
   * - 36
     - SRAM read data through an added stage into the array's input multiplexers. No stage was added on any
       SRAM read path. The capture read-data leg now has the least margin of the four legs. Flat setup at SS
       is +154.3 to +171.6 ps in the recent 1 GHz layouts, against +263.2 ps in release 1.2, and flat hold
       at FF is +204.2 to +209.9 ps. In the solver alone, the worst read-data input meets by +154.0 ps, and
       eight hold buffers take 700 ps of that path at SS. Inside the solver, bank data reaches the lane
       operands with at least +449.7 ps. In an earlier 1 GHz top layout, the top's worst setup path was this
       leg (``u_csi_mem0`` read data to the solver's pin, +4.7 ps).
     - none
     - None needed. With D at 100 to 250 ps, the legs at 1.000 ns are 915 - D ps (address) and 730 + D ps
       (data). That leaves at least 665 ps and 830 ps.
     - The flat timing leg report at both periods, and sign-off's setup at SS on the release layouts of both
       levels. A review timing run on a recent solver layout covered the internal legs.
   * - 37
     - Back-pressure on the result port, and CSI arriving during a measurement, at 1 GHz. Apart from the port
       budgets, which stay in ps, the interface specification has no rule in ns. The csi_ready hold, the
       latency, the wait states, the interrupt delay, the power-up and the reset lengths are all counted in
       cycles of ``clk`` or ``pclk``. Every crossing is bounded by one period of the faster clock, which is
       now 1,000 ps. A faster ``clk`` can only shorten a bound that is counted in ``pclk`` cycles. Sign-off,
       however, runs the locked testbench at its default of 1.111 ns, because the design file still gives
       ``clk`` as 1.111 ns. So no sign-off or CI run sees the 1:5 ratio or the 1 GHz power window. The
       interface specification (Ports) and the specification (Clocking, Clock slew, The csi_rd round trip)
       also still give 1.111 ns.
     - minor
     - Both design files now give ``clk`` as 1.000 ns, so sign-off and CI run every bench run at 1 GHz, and both
       specifications give 1.000 ns with 1.111 ns for the 900 MHz grade. The 900 MHz power by state comes from
       the own checks' runs at 1.111 ns.
     - Review runs of the locked testbench through sign-off's bench runner at 1.000, 0.999 and 0.95 ns: every
       run passes, with latency 24,418 cycles and the final beat held at most 21,877 cycles. At 1.000 ns the
       register unit bench needed at most 9 and 4 wait states. The power unit bench showed ready 53.7 ns
       after ``pmic_ack`` (limit 80 ns), and ``pmic_req`` low 16.4 ns after the solver became unavailable
       (limit 40 ns).
   * - 38
     - A power cycle of VDD_SR with new registers without reset. The change adds no register at either level
       (each check's ``reset_seen`` flag is outside synthesis). At the highest effort, synthesis keeps every
       register name of release 1.2 and the same 458 clock gates. It drops two registers, neither with a
       reset: ``u_jacobi.u_pivot.engine_control[0][1]`` and ``engine_control[1][0]``, the start flags that
       their stages never read. At that effort, synthesis also by default proves from power-up how the
       netlist treats unknown values, so a four-state run has to confirm it.
     - none
     - None needed.
     - The four-state power-cycle run on this change's synthesis netlists was run. 1,007 of 1,007 always-on
       bits were known at the end, both results matched the model, and no solver SRAM clock rose after the
       fourth edge of a reset. The short four-state reset run passed on the same netlists. The same runs, and
       the ``rst_n``-alone run, passed on the final netlists in the release 1.3 run (``runs/netlist_sims.rst``).
   * - 39
     - Scan shift through every new register and gate under ``test_mode``. There is none, and the solver's
       chains lose two registers. The routed repair now keeps the buffers behind ``test_mode`` and
       ``scan_en`` at the sizes that placement gave them. Both ports are held constant by case analysis in
       every mode of both levels. So neither the setup nor the hold checks of any mode sees their trees,
       before or after this change, and only the electrical check judges their slew. The repair can still
       buffer those nets, but it can no longer upsize a buffer that placement left small.
     - none
     - None needed. No mode times the ``scan_en`` change between shift and capture, and the scan shift run is
       zero delay. Both gaps predate this change.
     - Sign-off's electrical check in every mode at every corner. In a recent top layout the worst slew at SS
       is on a ``scan_en`` SE pin, 185.8 ps against 320 ps (341 ps on ``test_mode`` before the sizes were
       kept). The scan shift simulation of the final netlists passed through every chain from reset and from
       a random state in the release 1.3 run, with both top trees at their kept sizes.
   * - 40
     - False passes in the Jacobi cache read port check. On the unit bench, all four accesses are live. R read
       port 0 carries rotation in 52,356 cycles, write-back in 3,052, copy in 436 and pivot in 437, and the
       other ports carry rotation and write-back. No two come in one cycle, and the check fires on all three
       port faults. It passes at 3, 4 and 5 lanes. It takes each access's row from the same signal that the
       port multiplexer selects (the rotation row, write-back row, next p, launch q and write-back count). So
       it checks the port's priority, not the rows themselves, and a wrong row formed upstream passes it.
       Both new checks sample, at the port's edge, the registers that drive that port. Disable iff covers
       only the unit's reset, during which the enables are cleared.
     - none
     - None needed in the design. In release 1.3 the limit was stated here. Release 1.4 rebuilds the row of
       each access from the requests that the access serves. A rotation operand must be the row of the
       column-q word that its lane read, a write-back read the row of the bank word that its data is
       written to, the copy the column after the one loaded last, and a pivot from the cache the ``q``
       counted in launch order from that column. The one-access part of the check is unchanged.
     - ``make assertion-faults``, with 46,216, 6,976 and 429 firings in release 1.3. With the release 1.4
       check it fires 46,216 times on row 32's fault, 6,976 on swapped write-back rows and 407 (one-access
       part) on the early launch. It also fires on four faults made before the port's select, which the
       release 1.3 check did not see: rotation entries one cycle late (101,672), no wrap after row 14 (29),
       both R ports on one parity in the write-back (3,052) and a first rotation at ``q = 2`` (8). A review
       probe on the Jacobi unit bench counted each access (run). The Jacobi unit bench passes at 3, 4 and 5
       lanes.
   * - 41
     - The final netlists' proofs pass with compare points skipped. Accounting for the spare registers moved
       the check of skipped points into the branch that runs only when the spare count is wrong. A report
       that is equivalent, with exit 0 and seven candidate points skipped, failed the release 1.3 script and
       passed this one, in the register-by-register step and in the step from the RTL. Skipped points
       (no driver, several drivers, unconnected) are what a wrong rewire leaves.
     - major
     - The check of skipped points is back in the loop over both designs, ahead of the spare accounting.
     - A copy of the top's report with one point skipped as ``no_driver`` fails the script again (run). The
       equivalence of the final netlists in the release 1.4 run.
   * - 42
     - The ECO step that proves the release netlist against the patched RTL passes on any failure: a missing
       base netlist, a refused job or a time-out would count as the failure it expects.
     - minor
     - The step passes only when the register-by-register proof ends as not equivalent.
     - ``make eco-rehearsal`` in the release 1.4 run.
   * - 43
     - A top ECO can read a solver output ahead of its clamp. A change list that joins a spare to the net on
       the solver's ``det_valid`` pin resolves to the raw VDD_SR net, whose only load is its clamp. The layout
       compares pass, the directed benches do not cycle VDD_SR, and no sign-off check of the ECO's set looks
       at power domains. With VDD_SR off the spare's input floats: crowbar current in a VDD cell and an
       unknown into always-on registers.
     - major
     - The ECO stage refuses a source net that a hardened block drives. Each ECO's netlists also run the
       power-cycle bench.
     - ``tests/cases/eco_rehearsal/refused_unclamped.tcl`` must stop the stage with its message, and each
       ECO's power-cycle run, in ``make eco-rehearsal`` of the release 1.4 run.
   * - 44
     - Every ECO register is outside the scan chains, and the case notes understated the cost. The spare
       register holds ``awaiting_first`` with no scan, so the scan test covers none of the faults of its pins
       or of its three gates, nor of the two base cells whose only path now leads through it. The first patch
       also set the register asynchronously from the synchronizer's output, which the specification's reset
       section rules out for registers outside the synchronizers.
     - minor
     - The case notes list the faults that scan loses. The patch sets the register synchronously (a spare OR2
       of the synchronizer's QN and a spare NOR2 in place of the inverter on SETN). No scan flop is offered
       as a spare, since joining a chain by metal changes the chain's order and the patterns.
     - ``tests/cases/eco_rehearsal/README.rst``. The ECO's proof against the patched RTL in the release 1.4
       run.
   * - 45
     - The spare check was never seen to fail on a spare over the solver, on reach or on share, and it counted
       1,835 first cells on the solver's outputs where 77 cells load those nets, because it read the routing
       statements' coordinates too.
     - minor
     - A case moves a top spare over the solver, and the loads are read from the connection lists alone. The
       top's share is over its bound in every run and shows as open.
     - ``make spare-check-cases`` and ``make spare-check`` (77 cells) in the release 1.4 run.
   * - 46
     - A spare's tie on the wrong rail or in the wrong region. The top connects VDD to every instance but the
       solver, and the solver VDD_SR to all of its own. No top spare lies over the solver, and each tie abuts
       its cluster.
     - none
     - None needed.
     - ``make spare-check`` (``spares over u_solver: 0``) in the release 1.4 run.
   * - 47
     - An ECO register clocked from a gated branch that the idle gating shuts. The rehearsal's register takes
       the leaf net of ``measurement_dropped``, which leads back to the root through buffers alone. The stage
       itself does not check where a clock comes from.
     - none
     - None needed for the rehearsal. A clock pin of an ECO register must be joined to an ungated leaf, as
       the case notes say.
     - A trace of the top's final netlist (review). The stage itself has no check of a clock's source.
   * - 48
     - A VDD_SR power cycle across the solver's ECO logic. The spare AND2 drives the found bit's D from
       ``rst_n & coarse_found`` and the ``flat`` register's QN. During the solver's reset the first term is 0,
       so the bit resets to 0 even with ``flat`` unknown. The top's ECO register is on VDD and reads no solver
       output.
     - none
     - None needed.
     - Each ECO's power-cycle run in the release 1.4 run.
   * - 49
     - A repair stage that moves or resizes a spare. Spares are fixed and dont_touch from the floorplan on.
       The spare check compares each spare's master, place and orientation with the floorplan's.
     - none
     - None needed.
     - ``make spare-check`` (no spare changed) and its moved-inverter case, and the ECO's moved-cell case, in
       the release 1.4 run.
   * - 50
     - The solver region is too small for the specification's sizing rule. The plan gives it 218.592 x 88.56 um
       (19,358.5 um\ :sup:`2`) and fills it to 55.4% at the start. The Floorplan section of the Firozabad-TOA
       specification sizes the solver at a starting utilization of 53% and stops the floorplan for a netlist that
       would need more. The plan's own figures (8,904 plus 1,826 um\ :sup:`2`) need 20,245 um\ :sup:`2` at 53%,
       which is 887 um\ :sup:`2` (4.6%) more than the region. The specification's 8,861 um\ :sup:`2` needs 20,164
       um\ :sup:`2`.
     - major
     - Taken in part. The first version's flat SRAMs failed at routing (row 55), and upright SRAMs need a band
       of 35.64 um, so the locked die leaves the solver 220.32 x 77.76 um and its netlist starts at 62.6%, not
       53%. The specification's Landscape derivative section states it, and the floorplan stops a netlist that
       would fill more than 63%.
     - The floorplan log of ``toa_solver_landscape`` (62.6% filled) and its sign-off in the release 1.5 run
       (``runs/landscape_1_5.rst``).
   * - 51
     - No 40 um bump lattice gives every region its own rail. Rows 40 um apart fall on the south band (y 1.08 to
       17.28) only for a row origin (modulo 40 um) of 1.08 to 17.28 um, and on the north band (y 110.16 to 117.72)
       only for 30.16 to 37.72 um, so no origin serves both bands. The north band is 7.56 um high, so with VSS
       rows 10 or 20 um off the rail's rows it never holds both a VDD and a VSS bump. The east column (12.744 um)
       holds a column of bumps for 32% of origins, and with VSS 10 um across it holds both rails for 6%. At the
       die corner's origin (VSS offset 10 um across and 20 um up) the solver gets 10 VDD_SR and 18 VSS bumps, and
       the bands and the column get no bump of either rail. Over all origins, 28% leave VDD with no bump at all.
       When the south band has no VDD bump, its four capture SRAMs (4 mW each, 28.6 mA at 1.25 times peak and 0.7
       V) draw along the band's M8 straps from the column. With two 1.6 um straps at 0.4 ohm/sq the drop to chain
       0's SRAM is about 370 mV, 53% against 1.6%.
     - critical
     - Taken. The bumps lie by region: the supply lattice has a row over the band and a column over the east
       column, VDD_SR and VSS cover the solver, and VSS lies on a lattice offset from the supply's. There is
       no north band in the second version. The bump file counts 5 VDD and 5 VSS bumps over the band, 3 and 3
       over the column and 10 VDD_SR and 10 VSS over the solver.
     - ``scripts/bumps.py --variant landscape`` on the final DEF, sign-off's ir and our own IR script with its
       maps in the release 1.5 run (``runs/landscape_1_5.rst``).
   * - 52
     - The drop of the long, low solver region at 1.25 times peak. A mesh of one VDD_SR strap per 10.8 um on M8
       and on M9 (1.6 um wide, 0.4 ohm/sq, M8 taken as M9), loaded uniformly and fed from the bumps of a 40 um
       lattice over the region, drops 0.080 to 0.243 mV per mA as the lattice origin moves (10 to 18 bumps). The
       same mesh over the base's 106.704 x 190.080 um solver drops 0.075 to 0.291 mV per mA (8 to 15 bumps). The
       specification gives power only for the SRAMs. The four active solver SRAMs at 4 mW draw 28.6 mA at 1.25
       times peak and 0.7 V, which drops 2.3 to 6.9 mV, 0.33% to 0.99% of the top's 1.6% share. No point lies more
       than 28 to 55 um from a bump, depending on the origin, so the grid does not carry the current along 218 um
       as the plan's Power grid and bumps section says. The 0.8% inside the solver does not depend on its shape,
       since its M7 pins are fed at every M8 crossing.
     - none
     - None needed.
     - Sign-off's ir on both levels and our own IR script at 1.25 times peak in the release 1.5 run
       (``runs/landscape_1_5.rst``).
   * - 53
     - The CSI read bus at the solver's south boundary. The edge has 4,554 M5 tracks. A 0.12 um strap needs 0.072
       um to its neighbours (M5 spacing table of the ASAP7 technology LEF), so it blocks 6 tracks, and 41 pairs
       block 492 (10.8%, the plan's 11%). The 263 read-bus pins and ``clk`` take 264 of the 4,062 tracks left
       (6.5%). A chain's 64 data pins spread over 33.6 um take 64 of about 625 free tracks, one pin every 0.525
       um. Packed over the 9.1 um of the SRAM's read-data pins they would take 64 of about 170. At most 46
       read-data nets cross any vertical line of the 4.32 um between the SRAM's pins and the solver's (pin
       keep-out and channel), which holds 90 M4 and 67 M6 tracks.
     - none
     - None needed. In the second version each pair's 128 read-data pins stand at 0.144 um above its channel,
       clear of the solver's M5 straps.
     - Global and detailed routing of both levels in the release 1.5 run (``runs/landscape_1_5.rst``).
   * - 54
     - The write pins of the flat capture SRAMs have no cells in front of them. In the LEF of
       ``fakeregfile_128x64`` the pin edge holds ``rdata_out`` over its first 9.1 um, then ``wdata_in`` (9.6 to
       18.7 um), ``raddr_in``, ``waddr_in``, ``wmask_in`` (21.8 to 30.9 um) and the enables and clocks (31.4 to
       31.8 um). So the solver's 64 pins spread over 33.6 um do not stand opposite the read-data pins, and the
       write pins face the solver too. The plan leaves only the pin keep-out and the channel (4.32 um) between
       each SRAM and the solver and puts the capture logic between the SRAMs, so all 137 write nets run along the
       edge. With a chain's logic beside the clock end of its SRAM, the line between ``wmask_in`` and the enables
       is crossed by 142 write and address nets and about 5 read nets bound for solver pins beyond it. That is 147
       nets against 90 M4 and 67 M6 tracks (94%), before the vias of 210 pin escapes. The base reached every pin
       straight across its keep-out from the logic in front of it.
     - minor
     - Taken by the second version: the SRAMs stand upright, pins on the side facing their pair's logic
       channel, and every pin is reached straight across its keep-out.
     - Detailed routing of ``toa_top_landscape`` with no violation in the release 1.5 run
       (``runs/landscape_1_5.rst``).
   * - 55
     - The flat SRAMs break two rules of the specification that the plan does not amend. Its Macros section keeps
       every macro at R0 or MY so that the pins stay on vertical edges on M4, and its Grid section gives each SRAM
       M5 straps at 2.7 um across its M4 supply bars. Turned, the pins lie on a horizontal edge at 0.144 um on M4,
       a horizontal layer, and the M4 blockage ends 0.1 um inside that edge, so an M4 escape would run along the
       edge through the next pins. Each pin must rise on V4 to an M5 track at once. The 88 supply bars then run
       north to south, parallel to M5, so no M5 strap can cross them. The LEF's symmetry allows the turn, but the
       plan says only that the SRAM is symmetric in R90, and the orientation R90 turns the west-edge pins south,
       away from the solver. North needs R270 or MYR90.
     - minor
     - Taken, the other way: the capture SRAMs stand upright (R0 and MY), since flat their pins lie 24 nm from
       the ends of their own supply bars and the router found no access point on 632 of 840 pins. The Macros
       and Grid rules then hold unchanged.
     - The first version's routing (recorded in the plan) and the target check's orientation line on
       ``toa_top_landscape`` in the release 1.5 run (``runs/landscape_1_5.rst``).
   * - 56
     - The plan does not floorplan the solver, and the release's arrangement does not fit it. The specification's
       Macros table puts ``u_cov_mem1`` and ``u_eig_mem1`` at y 81.12 in the partition, so their tops reach 114.72
       um, and both stacks stand on the scan SRAM (42.0 um high). The region is 88.56 um high (92.88 um after row
       50). The specification also has the array's CSI input muxes on the solver's west side and its other ports
       on the south edge, where the plan has the read bus on the south, the result on the north, configuration on
       the east and scan on the west.
     - major
     - Taken. The plan's Solver floorplan section and the specification's Landscape derivative section give
       the solver's macro places: every SRAM against the north edge, the scan SRAM in the north-east corner,
       the stacks 20 um west of it.
     - The floorplan and placement picture of ``toa_solver_landscape`` in the release 1.5 run
       (``runs/landscape_1_5.rst``).
   * - 57
     - The result path at SS and FF. ``res_*`` has 1,000 - 500 - 30 = 470 ps after the result register's clock for
       clock-to-output and wire, and the register, its clamps and the ``res_*`` pins share the north band, a few
       um apart when the register sits under its pins. ``det_*`` crosses the 2.16 um channel to its clamps, within
       the solver's budget of 20 ps for the clamp and 40 ps of wire. The band has 1,767 um\ :sup:`2`, and the
       top's cells come to 531 um\ :sup:`2` in all. At FF, ``res_*`` (minimum 0 ps) needs the hold repair of the
       base, and ``det_*`` (minimum 0 ps after the solver's mean, 155 ps after its pin at FF) holds while the
       result register is clocked less than about 150 ps after the solver's pin.
     - none
     - None needed. In the second version the result register stands at the east column's north end, under
       ``res_*``.
     - Sign-off's slack on the top and flat timing of both levels at SS and FF in the release 1.5 run
       (``runs/landscape_1_5.rst``).
   * - 58
     - Top nets reach the north band only through the east column. The solver blocks M1 to M7 from x 1.296 to
       219.888, M8 and M9 carry the grids, and the 0.216 um of core west of the solver holds no row. The plan does
       not say where along the north edge the result register and ``res_*`` stand. In the middle of it, the
       ``clk`` branch from the middle of the south edge runs about 110 + 113 + 110 = 333 um, against about 230 um
       from the ``clk`` port to the result register in the base. The isolation enable of the ``det_*`` clamps and
       the word-taken event that the statistics count take the same detour.
     - minor
     - Taken. The second version has no north band: the clamps of ``det_*`` and ``phase``, the result register
       and ``res_irq`` stand at the north end of the east column, under ``res_*``, and no top net crosses the
       solver.
     - The placement picture of ``toa_top_landscape`` and our own clock-slew check in the release 1.5 run
       (``runs/landscape_1_5.rst``).
   * - 59
     - APB and PMIC on the east edge at 2.75 ns. Each path has 5,000 - 2,750 - 150 = 2,100 ps between port and
       register. The column is 12.744 um wide and 116.64 um high, so the APB registers, ``pmic_req`` and the
       ``pmic_ack`` synchronizer lie within about 13 um across and the spread of the 85 east pins along it.
       ``pclk`` clocks only the column (registers, sequencer and the ``pclk`` chain), so its longest branch is
       about 60 um from a pin at mid-height. The ``pclk`` chain's ports on the west edge lie about 230 um from the
       column. They are held by ``test_mode`` in ``func`` and have 2.75 ns of 10 ns in ``shift``. Crossings
       between the clocks span at most about 230 um within their 1,000 ps bound.
     - none
     - None needed.
     - Flat timing of both levels in ``func`` and ``shift`` and our own clock-slew check in the release 1.5
       run (``runs/landscape_1_5.rst``).
   * - 60
     - The plan bounds the capture SRAMs' clock on one side only (no later than in the base). The solver's
       functional constraints (capture read port) take ``csi_rd_data`` at most 380 ps and at least 80 ps after the
       solver's ``clk`` pin. With 240 ps of SRAM clock-to-output and 40 ps of wire at SS the read clock may come
       at most 100 ps after the pin, and with 196 ps and 5 ps at FF at most 121 ps before it. The base clocks the
       SRAMs 95 ps ahead at FF, so the plan's rule leaves 26 ps. A tree that clocks them 150 ps ahead passes the
       rule and brings the data 51 ps after the pin, 29 ps inside the budget against which the solver closed its
       hold. D is then 150 + 155 = 305 ps at FF, beyond the specification's 100 to 250 ps. With the SRAMs at the
       centres of the quarters their read clock pins lie 14 to 103 um from the middle of the south edge, where the
       solver's pin stands.
     - minor
     - Taken. The plan's Clock tree section states the window: the read clock may lead the solver's pin by up
       to 121 ps at FF and trail it by up to 100 ps at SS.
       The base's 95 ps above is measured against the solver's registers, not its pin (row 73).
     - Flat timing of both levels at SS and FF, which times ``csi_rd_data`` from the SRAMs to the solver's
       registers, in the release 1.5 run (``runs/landscape_1_5.rst``).
   * - 61
     - The top's spare share. Disks of 20 um over the plan's top regions need 7 clusters along the south band and
       its channel (18.36 um high), 7 along the north band and its channel (9.72 um) and 3 down the column between
       them, 17 in all (checked on a 0.25 um raster of the regions). At about seven cells a cluster (the plan's 15
       clusters at 3%) that is 119 spare cells, 3.4% of the top's placed cells, over the 2% bound and a point
       above the base's 2.42% (about 12 clusters). The plan accepts it as in the base. The solver needs 27 to 32
       clusters over 218.592 x 88.56 um against about 28 over the base's outline, so its share stays as before.
     - major
     - Taken in part. The second version gathers the top's logic into the band and the east column, but that
       is still 234 um and 117 um long, and 18 clusters are the fewest that reach every cell within 20 um,
       about 4% of the top's cells. Listed as open (``own:spare_share_toa_top_landscape``).
     - ``make VARIANT=landscape spare-check`` in the release 1.5 run (``runs/landscape_1_5.rst``).
   * - 62
     - The solver's ``scan_out[5:0]`` leave on its west edge, where no clamp can stand. The core west of the
       solver is 0.216 um wide and holds no row, and the plan places clamps only in the bands. The Power domains
       and grid section of the specification needs a clamp on every solver output, outside the solver. A
       ``scan_out`` pin at mid-height leaves a raw VDD_SR net of about 45 um in the die margin before any clamp,
       and a repair stage that buffers it puts a VDD cell on an input that floats while VDD_SR is off. The other
       clamps have their places (``csi_rd_en`` and ``csi_rd_addr`` in the south band, ``det_*`` and ``phase`` in
       the north band), and the isolation enable reaches them from the power controller in the column over at most
       about 340 um.
     - minor
     - Taken. The test ports join the APB on the east edge and the solver's scan pins are on its east edge,
       where the east channel holds the ``scan_out`` clamps.
     - The power-cycle simulation of the derivative's final netlists, with the solver's outputs unknown while
       VDD_SR is off, in the release 1.5 run (``runs/landscape_1_5.rst``).
   * - 63
     - The specification holds no landscape slot. Its Floorplan section gives one die, 1.6:1 with its long side on
       the west and 27,799.5 um\ :sup:`2`, and its Data flow section has the result leave on the east edge. The
       bound of 28,077.5 um\ :sup:`2` that the plan attributes to the specification is not in it, nor are edges
       for ``res_*``, the APB, the PMIC or the test ports in a landscape slot. The plan puts ``res_*`` on the
       north edge against the Data flow section, and the test ports on the west, where the specification's Pins
       table keeps them with the APB (which the plan puts on the east).
     - major
     - Taken. The specification has a Landscape derivative section: the slot's outline and area bound, the
       edges of every port group (``res_*`` north, APB, PMIC and test ports east), the regions, the macro
       places and the pins.
     - The target check's pin-edge line on both levels of the derivative in the release 1.5 run
       (``runs/landscape_1_5.rst``).
   * - 64
     - The outline against the slot. 235.872 x 118.8 um is 28,021.6 um\ :sup:`2` (within 28,077.5) at 1.985:1
       (0.7% from 2:1, within 2%). The height is 55 steps of 2.16 um and the width 546 steps of 0.432 um. The
       solver's corner (1.296, 19.44) and size (506 by 41 steps) lie on the same grids, and the core margin is
       1.08 um. Signals keep to M1 to M7, with pins on M4 on the east and west edges and on M5 on the north and
       south, and the top can route no net over the solver, whose M8 and M9 carry only the grids.
     - none
     - None needed. In the second version the solver's corner is (1.296, 38.88) and its size 510 by 36 steps,
       on the same grids.
     - The floorplan reports and sign-off of both levels in the release 1.5 run (``runs/landscape_1_5.rst``).
   * - 65
     - Arithmetic and regions in the plan. The width does not snap down within the bound. 235.872 um is 235.8 um
       snapped up, and the widest die within 28,077.5 um\ :sup:`2` is 236.304 um (547 steps, 28,072.9
       um\ :sup:`2`, 1.989:1). The bands run the full core width and the column the full core height, so they
       overlap over 12.744 x 16.2 um and 12.744 x 7.56 um. The 101.5 um between the SRAMs is the die width less
       four SRAMs. The core leaves 99.3 um, and 90.7 um after the 1.08 um keep-outs, and an SRAM centred in the
       east quarter would reach x 222.4 um, inside the column. The figures of 8,904 um\ :sup:`2` (solver cells)
       and 531 um\ :sup:`2` (top cells) differ from the specification's 8,861 and 539 um\ :sup:`2` and name no
       run.
     - minor
     - Taken. The plan gives the width as 235.8 um snapped up to the next step, the column ends at the band,
       and the area figures name the release 1.4 floorplan log. The band's free length no longer applies to
       upright pairs.
     - A document fix, in the plan's Outline and Regions sections.
   * - 66
     - A top change whose nearest spare lies over the solver. The top's routed database holds the solver as one
       macro, so none of the solver's 56 clusters can be chosen, and every top spare is on VDD (the top connects
       VDD to every instance but the solver, and no top spare lies over it, row 46) and every solver instance is
       on VDD_SR, so the new supply rule removes no candidate on either layout and no case shows it fail. An
       anchor over the solver is still served well. Cells at (10, 190) in the base's west column and (120, 8) in
       its south band average to (65, 99) inside the solver, and the nearest spare, in the column at least 44 um
       away, lies on the 292 um route around the solver's south-west corner. In the derivative, cells at (229,
       112) and (70, 20) average to (149.5, 66), and the nearest spare, in the band about 29 um south, lies on the
       251 um route around the south-east corner, so the L-shaped top costs no extra wire on either arm.
     - minor
     - Taken. The stage holds every spare to its level's own rail (``ECO_RAIL``: VDD in the top, VDD_SR in the
       solver), passes over a spare on another rail with a line that names it, and names each pick's supply in its
       record. The bad input ``refused_switched_spares`` moves every spare AND2 of the top onto VDD_SR in the
       stage's copy of the database, and the stage must stop with no AND2 on VDD.
     - The ``refused_switched_spares`` case of ``make eco-rehearsal`` and ``make VARIANT=landscape eco-rehearsal``
       in the release 1.6 run (``runs/landscape_1_6.rst``).
   * - 67
     - A top change that drives a solver input, such as a spare AND2 on ``job_start``, which the stage allows
       because it refuses only solver outputs. The solver is then one of the cells that the spare joins, and with
       its supply pins on VDD_SR and VSS the rule as written (the same supply net as the cells it joins) lets no
       top spare qualify, so a valid fix is refused. If the rule passes the macro over, the anchor still counts
       its place. In the derivative the pin stands on the solver's east edge (x 221.6 um) and its driver in the
       column near (229, 50), while ``u_solver`` stands at (1.296, 38.88) with its centre at (111.5, 77.8), so the
       anchor falls at (115.1, 44.4) or (170.2, 63.9) and the nearest band spare needs about 250 or 140 um of new
       wire where 10 um would do (in the base the pull is at most about 43 um, since the origin is the corner next
       to the south pins). Neither rehearsal change joins a solver pin, so nothing has exercised this.
     - major
     - Taken. The rail rule is the level's own rail, and a joined pin of a hardened block is exempt from it and
       counts at its own pin shape, not the block's centre. The case ``choice_solver_input`` gates ``job_start``
       with a spare AND2, and the choice must take a spare on VDD within the top's 20 um spare reach of the pin.
       On the release 1.5 databases it took a spare 19.7 um from the pin in the base and 6.1 um in the derivative.
     - The ``choice_solver_input`` case of both layouts' rehearsals in the release 1.6 run
       (``runs/landscape_1_6.rst``).
   * - 68
     - The same change lists on two layouts. In the base ``solver_flat_peak`` took ``spare_36_and2`` 12.3 um from
       its anchor, and in the derivative the 56 solver clusters reach every point within 14 um, with the detector
       in the 24 um between the eigenvector stack and the scan SRAM. The top change took spares from clusters 05
       and 00, 28 um apart and 17.7 to 22.0 um from their anchors, and in the derivative 18 clusters reach every
       top cell within 20 um, though the four capture SRAMs fill 33.6 um of the band's 35.64 um, so a spare across
       one is reached over it on M5 to M7. Such reaches cost a few ps against the +51.5 and +107.9 ps of setup
       left after the base's ECOs, and the change lists name no spare and no place. The committed sign-off
       configuration does, because its ``[frozen]`` table exempts the spare registers used by name, and that name
       (``spare_05_dff`` in the base) is the stage's pick on one database, so any rebuild of the derivative that
       moves the pick fails the frozen check on the spare register that the ECO did use.
     - minor
     - None beyond what stands. The ``[frozen]`` exemptions are written from the stage's own record, and the
       signoff-config step writes the configuration afresh from it and fails on any difference from the committed
       file before any sign-off check runs, so a pick that moves stops there with the diff. The derivative's top
       change takes ``spare_09_dff`` where the base takes ``spare_05_dff``, and each layout has its own committed
       configuration (``signoff/eco/*_landscape.toml``).
     - The signoff-config step of both layouts' rehearsals in the release 1.6 run (``runs/landscape_1_6.rst``).
   * - 69
     - Keeping the derivative top's tree. The solver's pin sees 195.1 ps at SS behind a 124 um leaf that runs 79
       um west from (184.5, 32.7) to the root gate, which stands 1.2 um from the pin as the specification asks,
       and the read clock trails the pin by 15.7 ps at SS and 7 ps at FF, inside the 100 ps trailing bound and
       never leading. Every flat slack across the boundary is positive, the least being +98.6 ps of hold on the
       control inputs. A buffer moved beside the root gate to shorten the path would stand in the strip between
       the pairs, where the ``clk`` port is and a spare cluster lies within 20 um, and it would rebuild the top
       from the clock tree on, void its release 1.5 sign-off and rehearsal, and put clock wire beside spares whose
       tie nets a later ECO destroys and reroutes. An ECO moves no cell, so the buffer would block no spare, but
       it would take pin access and tracks from the spare's new nets and couple them to the clock.
     - none
     - None needed. The tree stays as built.
     - Flat timing of both levels at SS and FF and ``make clock-paths`` on the derivative in the release 1.6 run
       (``runs/landscape_1_6.rst``), with the rehearsal on the same databases.
   * - 70
     - The top change joins the spare register's clock pin to the ungated leaf of
       ``u_capture.measurement_dropped``, and the stage destroys and reroutes the wires of every touched net, so
       the whole leaf is routed again with one more sink (from cluster 05 in the base). The specification bounds
       the slew at every clock pin at 100 ps and keeps about 20 ps of it for ECO buffers and rerouting, and only
       our own clock-slew check measures the bound, but it is not among the 37 steps of ``make eco-rehearsal``,
       which the release 1.6 changes run unchanged on the derivative. The ECO's clock pins are then never read at
       SS, TT or FF in any mode.
     - minor
     - Taken. The rehearsal has a clock-slew step: our own clock-pin slew check on both levels at SS, TT and FF in
       every mode, with the ECO's level from the ECO.
     - The clock-slew step of both layouts' rehearsals in the release 1.6 run (``runs/landscape_1_6.rst``).
   * - 71
     - The solver's current in two IR runs. Each network carries each current once. The capture SRAMs' 4 x 4 mW
       flow only in the top's run, and the four active solver SRAMs' 4 x 4 mW (28.6 mA at 1.25 times peak and 0.7
       V) and the solver's cells flow in the solver's run from its M7 pins and in the top's from the bumps to
       those pins, so the top's drop at the joints that feed a point plus the solver's own drop there is the
       point's total, provided the solver's sources are its joints with the top's straps (every M8 crossing, as
       row 52 takes them). The changes speak only of VDD_SR, but VSS is one net over the die and takes the
       solver's return at the same joints, so a top run that drops the macro's instance power and loads the joints
       on VDD_SR alone leaves at least 28.6 mA out of VSS (2.3 to 6.9 mV, 0.33% to 0.99% of 0.7 V, on a mesh like
       row 52's), and one that loads the joints beside the instance power counts the solver twice.
     - minor
     - Taken. The top's run draws the solver's load on both rails at its joints, from the via currents of the
       solver's own run, with the solver's instance power set to zero, and stops when the joints' currents differ
       from the solver's own power by more than 1% or when a joint lands on no pin. Release 1.6 did not add the
       check of the top's VSS against the sum of its VDD and VDD_SR currents, nor a case that leaves the instance
       power in. Release 1.7 adds both, with a second balance of the top's VDD_SR against the solver's own run,
       since a double count balances VSS too, and the feedback pass that bounds the ideal M7.
     - ``make own-ir`` on both layouts in the release 1.6 run (``runs/landscape_1_6.rst``), and its bad joint
       files in ``runs/ir_solver_joints.rst``. The balance, ``make own-ir-cases`` and ``make own-ir-feedback`` on the
       release 1.6 databases of the base and the landscape, and in the release 1.7 run of the memory derivative
       (``runs/ir_solver_joints.rst``).
   * - 72
     - Capture read data and the result path against their windows. Read data reach the solver 7 + 196 + 5 = 208
       ps after its pin at FF and 15.7 + 240 + 40 = 296 ps after it at SS (row 60's SRAM and wire figures), 128 ps
       above the budget's 80 ps and 84 ps below its 380 ps, and the 33 ps fall of hold (+196.1 to +163.3 ps)
       matches the read clock moving 28 ps earlier against the pin (35 to 7 ps trailing). The result path lost 108
       ps of setup (+348.8 to +240.4 ps) because the top's registers trail the solver's pin by 18.2 ps at SS
       (213.3 less 195.1) where they trailed by 128.9 ps (254.6 less 125.7), a change of 110.7 ps, and its hold
       (+152.2 ps) stands while the result register is clocked less than about 150 ps after the pin (row 57).
     - none
     - None needed.
     - Flat timing of both levels at SS and FF in the release 1.6 run (``runs/landscape_1_6.rst``).
   * - 73
     - Row 60 says that the base clocks the capture SRAMs 95 ps ahead of the solver's pin at FF, and the release
       1.6 trace says that the base's read clock trails the pin by 35 ps at FF. The flat slacks side with the
       trace. Capture read data hold fell 33 ps from the base to the derivative, as a read clock moving from 35 to
       7 ps trailing gives, where one moving from 95 ps leading to 7 ps trailing would have raised it by about 100
       ps unless the solver's own insertion at FF grew by about 135 ps, nearly all of its 155 ps (row 57). So row
       60's base figure and its margin of 26 ps are wrong, though its window rests on the budget and the SRAM's FF
       delay and stands.
     - minor
     - Taken. Row 60's 95 ps is the insertion difference D against the solver's registers, not against its pin:
       the solver's views give 141 to 171 ps of its own insertion at FF, so its registers see the clock at about
       214 to 244 ps against the read clocks' 107 to 109 ps. Against the pin the base's read clock trails by 35 ps
       at FF, so the lead that the window allows, 121 ps, is unused. Row 60 keeps its window and names this row.
     - A document fix, from ``make clock-paths`` on both layouts and the solver's FF views.
   * - 74
     - Base-only statements left in the specification. Its Clocking table has ``clk`` enter at mid-height of the
       west edge and ``pclk`` on the south edge, its Power domains and grid section puts the clamps in the channel
       around the solver and in the south band, and its csi_rd round trip counts a wire across the column in the
       address leg. In the derivative ``clk`` enters at the middle of the south edge, ``pclk`` on the east edge,
       the clamps of ``det_*`` and ``phase`` stand at the east column's north end, and the address runs down a
       channel of the band. The Landscape derivative section overrides only what stands above it, and these follow
       it, so after the release 1.6 change to the Data flow section they are still true of the base alone.
     - minor
     - Taken. The specification's Clocking table, its Power domains and grid section and its csi_rd round trip
       name both layouts, as its Data flow section does.
     - A document fix.
   * - 75
     - The peak window's cuts. Covariance accumulation reads one capture half and writes the other, so all eight
       capture cuts are clocked, with the four covariance cuts and the four eigenvector cuts; the bin store is
       stopped. That is 16 of 18 cuts, 32 mW on each rail at 4 mW a cut, where the base clocks 8 of its 9 SRAMs.
     - none
     - None needed. The plan's Peak window section gives the count.
     - Our own power check's SRAM lines for the peak window on the final netlists of the release 1.7 run
       (``runs/rf64_1_7.rst``), and sign-off's power and IR checks of both levels.
   * - 76
     - The scan phase uses the copied covariance columns, the eigenvectors and the bin store, whose two cuts take
       every access. VDD_SR's own worst window can then be the scan window, with up to all ten solver cuts (71.4
       mA of SRAM current at 1.25 times, against 57.1 mA in the peak), which the plan never checks.
     - major
     - Taken as a measurement. The specification's rule is the peak window, and the IR checks run there. Our own
       power check gives every window's cut count and standard-cell power. In the release 1.7 run the scan window
       clocks four solver cuts (the bin store's two and one eigenvector cut of each bank), 33.3 mW of VDD_SR load
       with its 17.25 mW of cells, against the peak's eight cuts and 53.1 mW, so the solver's worst window is the
       peak.
     - Our own power check's scan window in the release 1.7 run (``runs/rf64_1_7.rst``).
   * - 77
     - A 64-word cut has 18 supply bars of each rail where a 128-word cut has 44. With three M5 straps a cut there
       are 54 via joints instead of 132, so each bar and via carries 0.132 mA against 0.054 mA (2.44 times), with
       25.6 against 10.5 mA/um\ :sup:`2` in the bars, and the local drop from the bars to M6 grows by 13% to 21%
       while the SRAM current of each rail doubles.
     - major
     - Taken. Every cut's M5 straps stand at 1.35 um, six of each rail, in both levels. On the first trial
       layout, on the base's grids, our own check read 3.60% on VSS at ``u_eig_mem0.u_cut1``, 8.83 mV of it in the
       solver and 16.88 mV in the top; with the straps and the top's M9 at half the pitch over the solver it read
       2.65%, the solver's part 3.52 mV. The rest lay in the top's ground lattice, whose last column left the die
       (row 78).
     - Our own IR check on the final layouts of the release 1.7 run, with the feedback pass.
   * - 78
     - The plan's grid section says only that the grids are the base's and gives no IR figure per rail, where the
       issue asks for the straps and bump rows sized for the doubled load before the grid is drawn.
     - major
     - Taken. The plan's Power grid and bumps section derives the changes and gives each rail's drop with its
       cut count. The base's ground lattice put its last column at 138 um, whose pad leaves the 143.4 um die, so
       the nearest ground bumps stood 38 um from the regfile columns; the derivative's ground lattice starts 7.4
       um across, its last column at 135.4 um over those cuts (20 ground bumps), and the own check read 1.42% on
       VSS, 0.84% on VDD_SR and 1.93% on VDD on the trial of commit 39a7cbe.
     - Our own IR check and sign-off's IR check on the release 1.7 run.
   * - 79
     - The CSI read buses at the solver's boundary. The read selection sits in the top, so 263 signals cross the
       solver's west edge as in the base (519 if it sat in the solver). Each pair faces 628 M4 tracks, and M6 over
       a cut has about 380 tracks beside the straps for about 71 nets. The base's pins put pairs 0 and 3's data
       8 to 17 um from their cuts along the solver's west channel.
     - none
     - None needed.
     - Global and detailed routing of the top with no overflow and no violation, and sign-off's routing check, in
       the release 1.7 run.
   * - 80
     - The read selection at SS with the high gating. 970 ps less the read of 239.8 ps with its derate, 52 to 59
       ps of multiplexer and 51 to 60 ps for the cut's own gate, if the tree does not balance it, leaves about
       610 ps for wire, logic and setup. The selection register's fan-out of 64 reaches the multiplexers in about
       165 ps, before the data.
     - none
     - None needed.
     - Sign-off's slack check of both levels and our own flat timing, whose ``read_cut_gate`` leg times the cut
       gates' enables, in the release 1.7 run.
   * - 81
     - The csi_rd round trip with one more gate on the capture cuts' clocks. With a gate of 51 to 60 ps the
       insertion difference D falls by as much, the address leg gains it and the data leg loses it and the
       multiplexer: 711 ps at D = 100 ps, against 830 ps in the base. D itself can fall to 40 to 50 ps, below the
       specification's band of 100 to 250 ps, and the plan does not give it.
     - minor
     - Taken as a measurement. ``make clock-paths`` gives the capture cuts' read clocks and the solver's pin, and
       our own flat timing checks the read port in both directions on the built tree. In the release 1.7 run the
       read clocks stand 4.6 ps before to 0.3 ps after the solver's pin at SS, and the flat read legs read +127.2
       ps (address) and +193.9 ps (data) of setup and +99.6 and +170.7 ps of hold.
     - ``make VARIANT=rf64 clock-insertion clock-paths`` and ``make VARIANT=rf64 own-flat-timing`` in the release
       1.7 run.
   * - 82
     - A Jacobi cycle that reads and writes the same bank, in one cut and in two. Covariance rows 0 to 7 and 8
       to 15 hold 50 and 18 words of a bank, eigenvector columns 0 to 7 and 8 to 15 64 words a cut. Equal
       addresses always land in one cut, so a read during a write to the same word is the base's case, and
       otherwise the two ports are separate. The selection register changes only on reads, so a held output
       stays selected.
     - none
     - None needed.
     - The wrappers' bench (read and write of one word in one cycle, reads alternating between cuts) and the
       store checks bound into the testbench, which fail on both cuts of a store read or written at one edge,
       run by sign-off on both levels.
   * - 83
     - The capture's buffer swap at a measurement boundary. Beat 127 is accepted at edge a, its write reaches the
       job's half at a + 1, the solver's first read at a + 2 or later, and the next measurement's first word the
       other half at a + 3 or later.
     - none
     - None needed. The store checks assert at every edge of every run that no capture half is read and
       written at one edge, and the wrappers' bench that each request enables only its own cut.
     - The store checks in sign-off's benches of both levels, and the wrappers' bench.
   * - 84
     - VDD_SR off and on with a selection register unknown. In the solver the register is unknown until the first
       read, which follows the first write of the covariance phase. The capture's ``read_half`` sits in the
       always-on top without a reset, unknown from ``rst_n`` until the first capture read.
     - minor
     - Not taken as a reset. The register selects read data only, no control, and the first read that the
       solver can take defines it. The power-cycle netlist simulation makes the solver's selection registers and
       cut gates unknown at every power-down and power-up, and the four-state reset run holds that no control
       output is unknown after reset.
     - ``make VARIANT=rf64 power-cycle-sim reset-x-sim`` on the final netlists of the release 1.7 run.
   * - 85
     - Scan shift through the cuts' clock gates. The wrappers have no test port, so the cut gates' test enables
       are tied, and ``test_mode`` does not open them.
     - minor
     - Not taken. No register is clocked behind a cut gate, so every chain shifts without them, and the cuts
       are in no chain. Joining them to ``test_mode`` in the top would also make the top's proof, which leaves
       ``test_mode`` free, fail at the 16 capture gates, as the first trial showed. The floorplan keeps every RTL
       gate on its tie and joins only the gates that synthesis infers.
     - ``make VARIANT=rf64 scan-sim`` through all 8 chains, and sign-off's equivalence of both levels, in the
       release 1.7 run.
   * - 86
     - Spare reach around the eight capture cuts. Disks of 20 um over the top's placeable area need about 16 to 17
       sites, so the share passes 2% unless each cluster is made of the smallest cells.
     - major
     - Partly taken. The top's logic is kept out of the column west of the channels and of the rows over the
       solver's north and east edges, which it does not need, and 12 clusters of the base's 13 cells, one of them
       under the solver's control pins, then reach every cell within 19.81 um on the trial layout of commit
       ae3626b, 2.40% of the top's cells. The share is counted in cells, so smaller cells would not lower it; it
       stays open beside the base's.
     - ``make VARIANT=rf64 spare-check`` in the release 1.7 run, and ``own:spare_share_toa_top_rf64`` in
       ``signoff/pending``.
   * - 87
     - The outline. The solver at 104.976 x 209.52 um (21,994.6 um\ :sup:`2` for the 21,779 needed) and the top at
       143.424 x 231.12 um (33,148.2 um\ :sup:`2`, aspect 1.611) against the frozen 34,378.01 um\ :sup:`2`. The
       rows are about 52.9% full against the base's 51.5%, because halos and channels grew by about 1,230
       um\ :sup:`2` more than the cuts did.
     - none
     - None needed.
     - The derivative's target check in CI and sign-off's goals of both levels.
   * - 88
     - The pin halo. The cut's pins stand 0.096 um apart against 0.144 um on the base's cut, 1.5 times denser,
       where the plan scales by the 19% of the pin count per edge; by the pitch the halo would be 3.24 um.
     - minor
     - Not taken. The pins use every other M4 track, and both levels route with no violation and no overflow on
       the 2.592 um halos, with the outline unchanged.
     - Detailed routing of both levels and sign-off's routing and DRC checks in the release 1.7 run.
   * - 89
     - The plan's documents: its region table ends the column at 34.06 um where the pair and its halos reach 34.28
       um, it calls the pairs' gaps equal where they are 23.84, 21.68 and 23.84 um, it cites a Memory derivative
       section that the specification lacked, and its workload figures name no run.
     - minor
     - Taken. The plan gives 34.28 um and the gaps, the specification and the interface specification name the
       18 cuts, and each figure names its run.
     - A document fix.
   * - 90
     - A register-file cut's two ports share one gate, so a cycle that reads one cut and writes the other clocks
       four clock pins where the base clocked two, which doubles the SRAM clock power in those cycles; the 4 mW a
       cut rule hides it.
     - minor
     - Taken as counted. The rule charges every cut whose clocks toggle in the window at 4 mW, so both cuts are
       counted in such a window.
     - Our own power check's SRAM lines in the release 1.7 run.
