Release 1.8: transfers across rst_n, and the bin store's derate
================================================================

Release 1.8 changes the always-on register block and the top's constraints, and lays out the top of each of the
three layouts again: the base, the landscape derivative and the memory derivative. The solvers are unchanged.
The first release runs ran on commit 435caba from clean checkouts with a copy of the lock beside each, an empty
``HOME``, a bare ``PATH`` and no build folder, side by side from 07:28:15 UTC:

- The base: ``make signoff views base-identity eco-rehearsal SIGNOFF_FLAGS=--record``.
- The landscape: ``make VARIANT=landscape signoff views landscape-identity eco-rehearsal SIGNOFF_FLAGS=--record``.
- The memory derivative: ``make VARIANT=rf64 signoff views eco-rehearsal SIGNOFF_FLAGS=--record``.

Every level ended SIGNOFF PASS at 1.000 ns::

    SIGNOFF PASS toa_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS toa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS toa_solver_rf64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS toa_top_rf64: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS toa_solver_landscape: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS toa_top_landscape: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The landscape and the memory derivative were run again on later commits, as the runs below say. Each run, with
its start and end in UTC:

- Base, commit 435caba, from 07:28:15: ``make signoff passed`` (every own check, netlist simulation with its bad
  inputs, the view check and the four proofs), every line of ``make base-identity``
  OK (the solver's synthesis netlist, floorplan and final DEFs, GDS and both LEFs are release 1.4's byte for
  byte), then the ECO rehearsal until it was stopped (section ECO rehearsal). ``make clock-insertion clock-paths
  port-budgets port-budgets-cases`` ran afterwards in the same folder: every port group within its budget in every
  mode, and each of the four bad inputs stopped the check.
- Memory derivative, commit 0254f71, from 09:07:12: the chain's top sign-off stopped at once with "SIGNOFF ERROR:
  build/signoff/toa_top_rf64 holds files that signoff did not write; give another --out". A top sign-off of the
  first, stopped run of 435caba, which that run's chain had started after its solver's sign-off was stopped, had
  gone on writing into the same path of the new checkout until 09:20. ``make VARIANT=rf64 signoff-top`` then
  passed alone in the same checkout, but ``make signoff`` had read failed for it, and its bad inputs and view check
  had not ended when the first record of this release was written. Its ECO rehearsal ran in a second checkout of
  0254f71 (section ECO rehearsal).
- Memory derivative, commit f6029c6 (the design inputs of 3fc217e), from 13:21:51 to 15:20:35:
  machine: ``make VARIANT=rf64 signoff views SIGNOFF_FLAGS=--record`` in a clean checkout with an empty build
  folder ended ``make signoff passed``. Both levels SIGNOFF PASS; every own check (target check, spare check and
  its bad inputs, own checks at 1 GHz, power and flat timing at 900 MHz); scan, reset-X, power cycle, ``rst_n``
  alone and the APB reset bench on the final netlists; ``fail cases: 70 of 70 runs failed as expected``; pivot
  start; ``views-check passed`` on its 23 files; and the four full proofs (115, 3, 1 and 0 s). Its synthesis and
  final netlists, DEFs, SPEFs, GDS and LEFs of both levels and every view but the Liberty files are byte for byte
  those of the run of 0254f71; the Liberty files differ only in the commit named in their leakage comment. The
  sign-off figures written to ``runs/signoff.csv`` are those of that run, figure for figure. ``make VARIANT=rf64
  clock-insertion port-budgets port-budgets-cases`` ran beside it in the same folder once the views were written:
  every port group within its budget, and each of the four bad inputs stopped the check.
- Landscape, commit 3fc217e, from 09:40:31 to 12:30: ``make signoff passed`` (every own check, netlist simulation
  with the APB reset bench, 68 of 68 bad inputs failing as required, pivot start, view check and four full proofs),
  and every line of ``make VARIANT=landscape landscape-identity`` read OK. ``make VARIANT=landscape clock-insertion clock-paths
  port-budgets port-budgets-cases`` ran beside it in the same folder once the views were written: every port group
  within its budget, and each of the four bad inputs stopped the check. Its solver's synthesis netlist, DEFs, GDS
  and LEF are byte for byte those of the first landscape run of 435caba and, by ``sha256sum --check`` on the solver's
  lines of ``runs/landscape_1_5.sha256``, release 1.5's.

Results
-------

Release 1.8 against the earlier release of each layout (release 1.6's runs for the base and the landscape,
release 1.7's for the memory derivative). Slack in ps, power in mW.

=============================================== ===================== ===================== =====================
Figure                                          Base                  Landscape             Memory derivative
=============================================== ===================== ===================== =====================
Top setup at SS, sign-off                       +119.2 -> +124.1      +206.2 -> +164.0      +123.7 -> +162.8
Top hold at FF, sign-off                        +19.8 -> +19.9        +19.3 -> +18.2        +19.8 -> +19.2
Top port skew, sign-off                         18.6 -> 17.1          15.7 -> 13.2          10.8 -> 16.9
Solver setup / hold, sign-off                   +51.5 / +9.3          +45.5 / +12.7         +46.5 / +9.4
Flat setup at 1.000 ns / 1.111 ns, hold         +31.5 / +142.5, +10.2 +40.8 / +151.8, +12.8 +36.3 / +147.3, +11.9
Top cells at synthesis                          3,237 -> 3,250        3,237 -> 3,250        3,556 -> 3,559
Top placed cells                                5,909 -> 5,968        5,822 -> 5,992        6,508 -> 6,443
Peak power, own, 1 GHz                          21.574 -> 21.542      21.523 -> 21.535      22.016 -> 21.986
Idle power, own, 1 GHz                          0.487 -> 0.438        0.433 -> 0.441        0.450 -> 0.442
Sign-off power, both levels                     34.74 -> 34.69        34.67 -> 34.68        35.69 -> 35.67
Top clock-path slew at SS                       75.4 -> 73.8          67.1 -> 58.6          63.9 -> 75.9
SLVT share                                      9.07% -> 9.06%        9.76% -> 9.74%        9.29% -> 9.30%
Own IR at 1.25 times (VDD, VDD_SR, VSS)         0.97, 2.00, 1.48%     1.28, 0.88, 1.94%     1.93, 0.84, 1.42%
Sign-off IR, top (VDD, VDD_SR, VSS)             0.43, 0.78, 0.65%     0.55, 0.23, 0.58%     0.92, 0.38, 0.61%
Top spares: share, farthest cell                2.42% -> 2.40%, 18.68 4.02% -> 3.91%, 18.99 2.40% -> 2.62%, 19.35
Mutants, top (all, control)                     26, 19                26, 19                27, 19
Coverage, top (lines, branches)                 99.0, 98.5%           99.0, 98.5%           99.0, 98.5%
=============================================== ===================== ===================== =====================

The solver figures, the flat timing and our own IR are those of the earlier releases, since the solvers are
unchanged and no flat worst path or IR worst point lies in the top's new logic. The base's idle power is 0.049 mW
lower than release 1.4's layout, nearly all in the top's clock tree (0.140 against 0.187 mW), whose builder used
fewer large buffers (34 BUFx12f of 69 clock buffers, against 49 of 70). The memory derivative's top setup gained
39 ps and its clock slew rose 12 ps with its 13th cluster; neither was traced further. The base's 900 MHz figures
are 19.404 mW peak and 0.411 mW idle, the landscape's 19.398 and 0.414 mW, the memory derivative's 19.804 and 0.414
mW.


Transfers across rst_n
----------------------

On ``pclk``, ``rst_n`` acted through the synchronous clears of the registers behind the synchronized reset, so
each of them still held its old value at the first ``pclk`` edge of the reset. At that edge the register block
could complete a statistics read or a CONFIG or THRESHOLD write that was waiting, ``pready`` stayed high through
the reset (it was gated by ``presetn`` alone), and STATUS and IRQ_STATUS reads returned the solver ready bit and
the interrupt bits from before the reset. A read could also load ``prdata`` from held statistics that the ``clk``
side was clearing at its own first edge of the reset, with no timing relation to ``pclk``; the crossing's
exception is written for held data that stay still while the acknowledge crosses.

The fix, in ``rtl/toa_regs.sv`` and ``rtl/toa_regs_core.sv``:

- A flag set at the start of each transfer marks the two kinds that wait, and ``pready`` falls with the
  synchronized ``rst_n`` for them. Such a transfer completes after the release.
- The held statistics change only at a capture that the ``pclk`` side requested, or with ``presetn``, which ends
  the transfer. A read therefore loads them safely at any edge of ``rst_n``: one that loaded before the reset
  returns those values after the release, and one still waiting samples again after it and returns the cleared
  counts.
- A requester that sampled ``pready`` just before ``rst_n`` gated it has ended its transfer, so the block takes
  the next setup phase or idle cycle as the end of it. Without this, the register block's own bench, which samples
  0.1 ns before the edge, completed the next transfer with the old read data.
- STATUS ready and IRQ_STATUS are masked by the synchronized ``rst_n``, so they read 0 from the assertion.

Tests
~~~~~

================================================ ============================= ============================
Bench                                            Previous RTL (commit e7d3e68) This release
================================================ ============================= ============================
Register block unit bench (``make unit``)        fails, 120 errors             passes
``make apb-reset-rtl`` (top RTL)                 fails, 18 errors              passes
``make apb-reset-sim`` (synthesis netlists)      fails, 18 errors              not run
``make apb-reset-sim`` (final netlists)          not run                       passes, three layouts
================================================ ============================= ============================

The unit bench adds 32 directed trials: a RESULTS read and a CONFIG write with ``rst_n`` asserted 0.3, 2.5 and
4.7 ns into the cycle in which ``pready`` is high and at 13 steps of 0.37 ns through the cycle before it rises,
each repeated from the same start without the reset first, so that a trial that misses its cycle fails. STATUS and
IRQ_STATUS are read with their setup edge the first ``pclk`` edge of ``rst_n``, 0.01 to 4.9 ns after it falls.
Two monitors run through the whole bench: no ``pready`` of a waiting kind at a ``pclk`` edge in ``rst_n`` or its
synchronized copy, and no statistics load within 1.0 ns after a held value changed. On the previous RTL the
failures were 41 ``pready`` errors in the bench's earlier random resets, 64 in the directed trials (completion in
the reset and ``pready`` high in it), 3 loads 0.722 ns after the held clear, 6 STATUS reads of 0x3B and 6
IRQ_STATUS reads of 0x08. Each check that the previous RTL does not trip (read value, write response, core copy,
read-back) failed on an edited copy with its own message.

``tests/netlist/apb_reset_tb.sv`` drives the top's ports only, so it runs on the RTL and on the netlists. It
powers up, reads IRQ_STATUS and STATUS with their setup edge at the first ``pclk`` edge of ``rst_n`` at five
offsets (0.1 to 4.9 ns), and runs a DROPPED read and a CONFIG write with ``rst_n`` falling 1.0 ns before the edge at
which ``pready`` rises and 3.0 ns after it. On the previous RTL its 18 errors were the ten reads and, for each of the
four transfers, ``pready`` high in the reset and completion before the release. On this RTL the reads return 0x33
and 0x00, and each transfer completes after the release (setup edge +9 or +10), DROPPED with 2, its count before
the reset. ``make signoff`` runs it on the final netlists, and ``make ci`` on the RTL.

The bin store's derate
----------------------

The top's functional SDC times the whole design flat and is the SDC of the hand-off views. It derated the
128-word register files by 10% (the capture SRAMs and, flat, the solver's covariance and eigenvector stores) but
not the bin store, which got only the general 5%. Every top SDC now names the bin store too, as the solver's own
constraints do. Flat timing on the development layouts, which the release runs rebuilt byte for byte, with the
functional SDC before and after (worst slack of paths through the bin store, in ps):

============== =========== ================ ======= ======= =====================================================
Layout         Check       Direction        Before  After   Path (in ``u_solver``)
============== =========== ================ ======= ======= =====================================================
Base           setup, SS   from the store   683.2   672.3   ``u_scan_mem.u_macro/rd_out[63]`` to ``u_detect.word[63]``
Base           setup, SS   into the store   330.5   330.5   ``u_scan.total[34]`` to ``u_scan_mem.u_macro/wd_in[36]``
Base           hold, FF    from the store   173.3   162.4   ``u_scan_mem.u_macro/rd_out[31]`` to ``u_detect.word[31]``
Base           hold, FF    into the store   28.6    28.6    ``u_scan.ram_addr[2]`` to ``u_scan_mem.u_macro/addr_in[2]``
Memory deriv.  setup, SS   from the store   675.3   664.4   ``u_cut_high/rd_out[17]`` to ``u_detect.word[49]``
Memory deriv.  setup, SS   into the store   266.0   266.0   ``u_seq.phase[2]`` to ``u_cut_low/addr_in[3]``
Memory deriv.  hold, FF    from the store   175.3   164.4   ``u_cut_low/rd_out[14]`` to ``u_detect.word[14]``
Memory deriv.  hold, FF    into the store   30.2    30.2    ``u_scan.even_score[3]`` to ``u_cut_low/wd_in[3]``
============== =========== ================ ======= ======= =====================================================

The derate acts on the store's clock-to-output delay, 218 ps in its view, which goes from 228.9 to 239.8 ps at
SS and from 207.1 to 196.2 ps at FF, so only the paths from the store move, by 10.9 ps. The landscape shares the
base's SDC and netlists, and its figures were not measured separately. The worst flat figures of every layout are
elsewhere and unchanged (table below). The hand-off SDCs in the release runs' views are written from the new file.

Layouts
-------

The top's synthesis netlist changed (one register more, ``transfer_waits``), and each top was laid out again
by the flow unchanged. The solvers' synthesis netlists, floorplan and final DEFs, GDS and LEFs are release 1.4's
(base) and release 1.5's (landscape) byte for byte; ``make base-identity`` and ``make landscape-identity`` now
compare only those lines, and commit c623efd compares both levels. The ECO rehearsal chose another spare
register for its top change on each new layout, so its three top configurations in ``signoff/eco/`` were
written again by its own step (commit 435caba).

Trial layouts and the two repairs
---------------------------------

The development build laid out the three tops on the new RTL and constraints first (rows ``top_dev_1_8`` of
``runs/runs.csv``): setup +118.1, +159.2 and +67.3 ps and hold +21.1, +19.1 and +18.9 ps in the layout's timing
(base, landscape, memory derivative), flat timing unchanged, and the APB reset bench passing on all three final
netlists. The release runs of commit 435caba then found two faults that the layout's own checks had not:

- The memory derivative's spare check failed: the slew repair buffer ``load_slew1473`` in the solver's west
  channel lay 20.09 um from its nearest spare inverter, over the 20 um reach. The fit had left every free row
  within 19.29 um of a cluster's centre, and a kind's cell stands up to about 1.2 um from that centre, so 12
  clusters leave no margin. With 13 (commit 0254f71) the free rows lie within 18.13 um, and the farthest logic
  cell is 19.35 um from a spare of each kind, at a share of 2.62%. The top's setup in the layout's timing went from
  +67.3 to +153.4 ps on that layout. That run was stopped, and the derivative was run again on 0254f71.
- Sign-off's electrical check failed the landscape top: ``u_solver/test_mode`` at 307.8 ps against its 290.9 ps
  limit, in every mode. Case analysis holds ``test_mode`` and ``scan_en`` constant in every SDC, so the layout's
  timer gave their trees no transitions (4.9 ps at that pin with the case analysis, 316 ps without), and the
  placement's timing repair had rebuffered the net blind: one BUFx2 drove 15 pins from the east column to the
  solver's pin and the solver's clock gate, 110 um west. Repairing the slew with the ports switching alone read
  303 ps after routing, since the placement's timing repair rebuffered the tree after it. Commit 3fc217e repairs slew
  and load with the ports switching and keeps their trees from the placement and tree steps' timing repair, as
  the routing and ECO steps already did; the pin then reads 256 ps. It is set for the landscape top alone
  (``TOP_TEST_PORTS``): the base and memory derivative tops read 53 and 48 ps there without case analysis, and the
  flow of 3fc217e rebuilds them byte for byte. The landscape's first run was stopped after its solver's SIGNOFF
  PASS, and the derivative was run again from an empty folder on 3fc217e.

The ECO rehearsal chose another spare register for the top change on each new layout (base ``spare_07_dff``,
landscape ``spare_12_dff``, memory derivative ``spare_09_dff``), so its three top configurations were written
again by its own signoff-config step on the development layouts.

ECO rehearsal
-------------

The rehearsals did not finish. To give the two last sign-offs the machine, we stopped them at 11:22 UTC, after
every step that had run had been read:

- Base (the release run of 435caba): ``solver_flat_peak`` passed its first 18 steps, layout to
  ``signoff-electrical`` (spare ``spare_36_and2`` on VDD_SR, as in release 1.6, the DEF compare 0 differences, proofs, benches, sign-off's
  routing, drc, lvs, slack and electrical on the patched copy), and was stopped in ``signoff-frozen``. The top
  change did not start.
- Memory derivative (a second checkout of 0254f71 running ``make VARIANT=rf64 eco-rehearsal`` alone):
  ``solver_flat_peak`` passed all 19 steps. ``top_strays_after_reset`` passed layout, gds, both compares, the
  moved-cell cases, synthesis and the proof against the patched RTL, then failed ``equivalence-release``, then
  passed both directed benches, the power cycle, the clock slew, ``signoff-config`` and ``signoff-routing``, and
  was stopped in ``signoff-drc``.
- Landscape (a second checkout of 3fc217e): ``solver_flat_peak`` passed all 19 steps. ``top_strays_after_reset``
  passed the same steps up to the proof, failed ``equivalence-release``, passed both directed benches and was
  stopped in the power cycle.

``equivalence-release`` must see the release netlist fail the proof against the patched RTL, and see the
patch's register among the differences. On both new tops the proof did fail, without an answer, because the
patch's new register has no partner in the release netlist, but the diagnosis names only the first four of its
differing points, and none of them is the patch's register::

    diagnosis: points that differ, with registers paired by name or behaviour (182): u_result.u_word_clock_gate.u_cell:input,
      u_capture.u_job_clock_gate.u_cell:input, u_stats.u_copy_clock_gate.u_cell:input, u_stats.latency_count[5]... and 178 more
    diagnosis: registers without partner (none found): golden u_capture.awaiting_first$_SDFFE_PP1P_
    toa_top paired: FAILED, no answer (4 s)
    the proof of the release netlist does not name u_capture.measurement_dropped among the differences

Whether the named points follow from the patch's register was not traced, and the step's check cannot tell it
from the log. It stays failed, as a listed miss, and the rehearsal as a whole is not claimed for release 1.8; the release 1.7 rehearsals of commit c623efd
passed all 41 steps on the earlier layouts.
