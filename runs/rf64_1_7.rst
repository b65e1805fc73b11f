Release 1.7: the memory derivative
==================================

Release 1.7 adds a derivative of the block on 64-word register files, for an SoC whose memory compilers have no
128-word two-port cut: 18 cuts where the base has 9, its own memory wrappers and synthesis, and its own layout on
the base's outline rule and edges (``doc/rf64.rst``). The base of release 1.4 and the landscape of release 1.5 stay
as built. The release runs ran on commit c623efd from clean checkouts with a copy of the lock beside each, an
empty ``HOME``, a bare ``PATH`` and no build folder, side by side:

- The memory derivative: ``make VARIANT=rf64 signoff views eco-rehearsal SIGNOFF_FLAGS=--record``, 20:47:32 to
  22:59:00 UTC (7,888 s), with ``make VARIANT=rf64 clock-insertion clock-paths port-budgets port-budgets-cases`` in the same folder
  once ``make signoff`` had passed. Beside it, from 21:39:30, a second clean checkout of the same commit ran ``make
  VARIANT=rf64 eco-rehearsal`` alone, so that the rehearsal would end before the landing; it builds the same layout
  from the same inputs.
- The base: ``make base-identity eco-rehearsal``, 20:47:52 to 21:45:59 (3,487 s).
- The landscape: ``make VARIANT=landscape landscape-identity eco-rehearsal``, 20:47:52 to 21:44:50 (3,418 s).

Both derivative levels ended SIGNOFF PASS at 1.000 ns, and ``make signoff passed``:

::

    SIGNOFF PASS toa_solver_rf64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS toa_top_rf64: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff passed

Every line of ``make base-identity`` and of ``make VARIANT=landscape landscape-identity`` read OK: both synthesis
netlists, the floorplan and final DEFs, the GDS and the LEFs of each layout are release 1.4's and release 1.5's
byte for byte. Both rehearsals passed all 41 steps with the spares, wire and slack of release 1.6's runs; their
summaries differ from release 1.6's only in the step times and in the base's sign-off column, which reads "not
run" because these runs ran no sign-off of the base.

Trial layouts
-------------

Five trial layouts in the development build decided the release's floorplan and grid. Each is a row of
``runs/runs.csv``.

- The first (the wrappers of commit 6ec98ca, before 149077a) routed both levels with no violation, the solver at
  +37.8 ps and the top at +146.0 ps of setup in the layout's timing. At 28 um between cuts every other regfile
  cut's pins fell between the M4 tracks, and the router found no access point for 800 pins, so the stack pitch is
  28.08 um. Sign-off's equivalence of the top failed at the 16 capture cut gates, whose test enables the scan swap
  had joined to ``test_mode`` while the RTL ties them, so the floorplan now keeps every RTL gate on its tie (design
  review row 85). Our own IR check read 3.60% on VSS at ``u_eig_mem0.u_cut1`` (16.88 mV in the top, 8.83 mV in
  the solver), over 3%.
- The second (54b046c) kept the top's logic out of the column west of the channels and the rows over the solver's
  north and east edges, and 12 spare clusters reached every cell within 19.77 um. Sign-off of the solver passed
  every check but mutants (25 of 30, three survivors in the wrappers) and the die-area goal, which the
  configuration had rounded down by 0.002 um\ :sup:`2`. Sign-off of the top failed DRC with four "M6 may not bend"
  markers at the top of ``u_csi_mem2.u_cut1``, where an SRAM strap's via to an M6 core strap stuck out 4 nm
  below the strap's edge.
- Between the second and the third, the mutants' watchers moved from the wrappers into the cut models, since
  sign-off draws its mutants from a flattened design in which the wrappers are gone. Both draws then reached 26
  of 30 (``runs/mutants.rst``).
- The third (39a7cbe) strapped every cut at 1.35 um, put the top's M9 over the solver at half the pitch, counted
  the stacks' 0.08 um gaps as abutting and took out every via where a strap ends inside an M6 strap of its net.
  Sign-off's DRC passed on both levels, and our own IR read 2.65% on VSS, with the top's part at the solver's
  joints 2.18%, over its 2% share. The base's ground lattice put its last column at 138 um, whose pad would leave
  the 143.4 um die, so the nearest ground bumps stood 38 um from the regfile columns.
- The fourth (c2c3ed3) started the ground lattice 7.4 um across, its last column at 135.4 um over those cuts:
  VDD 1.93%, VDD_SR 0.84%, VSS 1.42%, the top's share at the joints 0.34%.
- The fifth (ae3626b) stood one spare cluster under the solver's control pins, since the ECO rehearsal's choice
  case found the nearest VDD AND2 21.3 um from ``job_start`` along the wires; it is now 3.6 um away, and every
  logic cell lies within 19.81 um of a spare of each kind.

Base against derivative
-----------------------

Every derivative figure is from the release 1.7 run of commit c623efd; every base figure from the release 1.6
run of 09f20fb, whose layout is release 1.4's and which release 1.7 rebuilt byte for byte.

=============================================== ============================ ===============================
Figure                                          Base                         Memory derivative
=============================================== ============================ ===============================
Die (top, solver)                               27,799.5 um2, 106.704 x 190.08 33,148.2 um2, 104.976 x 209.52
Synthesis cells (solver, top)                   55,631, 3,237                56,731, 3,556
Setup at SS, sign-off (solver, top)             +51.5, +119.2 ps             +46.5, +123.7 ps
Hold at FF, sign-off (solver, top)              +9.3, +19.8 ps               +9.4, +19.8 ps
Port skew, sign-off (solver, top)               12.7, 18.6 ps                16.3, 10.8 ps
Flat timing, 1.000 ns (setup SS, hold FF)       +31.5, +10.2 ps              +36.3, +11.9 ps
Flat setup at 1.111 ns                          +142.5 ps                    +147.3 ps
Flat solver SRAM outputs, setup SS              +290.1 ps                    +77.5 ps
Flat solver SRAM inputs, hold FF                +24.4 ps                     +11.9 ps
Sign-off power, solver and both levels          23.52, 34.74 mW              23.98, 35.69 mW
Sign-off IR, solver                             0.33%                        0.35%
Sign-off IR, top (VDD, VDD_SR, VSS)             0.43, 0.78, 0.65%            0.92, 0.38, 0.61%
Own IR at 1.25 times (VDD, VDD_SR, VSS)         0.97, 2.00, 1.48%            1.93, 0.84, 1.42%
Cuts clocked in the peak window                 8 of 9                       16 of 18
Peak standard-cell power, 1 GHz and 900 MHz     21.574, 19.433 mW            22.016, 19.831 mW
Idle, 1 GHz and 900 MHz                         0.487, 0.455 mW (2.26%)      0.450, 0.422 mW (2.04%)
SRAM clocks in idle                             none of 9                    none of 18
Clock-path slew at SS (solver, top)             78.0, 75.4 ps                75.6, 63.9 ps
SLVT share (all, solver)                        9.07%, 9.93%                 9.29%, 10.21%
Spares, solver                                  728, 1.17%, 15.18 um         728, 1.10%, 15.39 um
Spares, top                                     143, 2.42%, 18.68 um         156, 2.40%, 19.81 um
Coverage, lines and branches (solver, top)      99.3, 98.9; 99.0, 98.5%      99.3, 98.9; 99.0, 98.5%
Mutants, all and control (solver, top)          26, 17; 26, 19               26, 17; 27, 19
Latency, pivot loop                             24,418 cycles, 31            24,418 cycles, 31
Netlist bad inputs                              68 of 68                     70 of 70
=============================================== ============================ ===============================

The coverage figures are the design's own bench alone; with the derivative's two extra benches the figures are
the same to the tenth. The derivative's mutants need those benches: by the locked bench alone they are 25 of 30 on
both levels (``runs/mutants.rst``).

Flat timing by group, setup at SS and hold at FF, at 1.000 ns (base from the release 1.6 run):

======================= ====================== ======================
Group                   Base                   Memory derivative
======================= ====================== ======================
Capture read address    +251.5 / +39.5 ps      +127.2 / +99.6 ps
Capture read data       +230.0 / +196.1 ps     +193.9 / +170.7 ps
Solver SRAM outputs     +290.1 / +160.9 ps     +77.5 / +171.8 ps
Solver SRAM inputs      +44.4 / +24.4 ps       +36.3 / +11.9 ps
Result                  +348.8 / +122.0 ps     +279.3 / +170.6 ps
Capture cut gates       none                   +140.2 / +139.9 ps
======================= ====================== ======================

Figures worse than the base's
-----------------------------

- Die and cells. The capture column grows from 20 to 33 um for four facing pairs, and the cuts, halos and
  channels add 749 um2 of SRAM and about 1,230 um2 more of halos and channels (design review row 87), so the top
  is 19% larger; the wrappers' read
  selection (four 64-bit multiplexers in the top and four in the solver), selection registers and 26 cut gates
  add about 1,100 solver and 320 top cells at synthesis.
- Solver setup, +46.5 against +51.5 ps. The worst path is in a lane's multiplier (``coef_im`` to ``d_low``), as in
  the base, and no SRAM path is near it; the die is 1.7 um narrower and 19 um taller, and repair closed that path
  5 ps lower.
- The solver's SRAM outputs, +77.5 against +290.1 ps of flat setup. The worst is the Jacobi unit's eigenvector
  write-back, ``u_eig_mem0.u_cut1/rdata_out[5]`` through the read selection into ``u_eig_mem1.u_cut1/wdata_in``:
  the multiplexer and the 112 um stacks lengthen a path that crosses from one stack to the other. This is the
  specification's known risk on the SRAM-to-array paths, and it costs no cycle.
- The capture read address, +127.2 against +251.5 ps of flat setup, and the read data, +193.9 against +230.0 ps:
  the address now fans out to two cuts a chain, with the wrappers' half decode in front of the cut gates, and the
  data passes the read selection in the channel; neither path was traced further. Both stay far inside the round
  trip's window, and the capture cuts' read clocks now
  stand 4.6 ps before to 0.3 ps after the solver's pin at SS. The result path, +279.3 against +348.8 ps, was not
  traced further.
- The solver's SRAM inputs, +11.9 against +24.4 ps of flat hold at FF, and the solver's port skew, 16.3
  against 12.7 ps. The cut gates put one more gate between the tree and the cuts; the skew's cause was not traced
  further. Both stay above the solver's 10 ps hold margin and within sign-off's bounds.
- Power. The solver's sign-off power is 0.46 mW higher and our own peak 0.44 mW higher. The wrappers add the
  multiplexers, selection registers and cut gates; the split between them was not measured.
- IR on VDD: sign-off's top 0.92% against 0.43% and our own 1.93% against 0.97%, worst at ``u_csi_mem1.u_cut1``.
  The west column carries eight capture cuts at 4 mW where the base's carries four, and its VDD bumps stand in one
  column at x 8 um; both stay within their bounds (1.6% and 3%).
- SLVT, 9.29% against 9.07%, from the solver's 10.21% against 9.93%: the solver's repair on the new floorplan
  took more; which paths took it was not traced.
- The top's spare reach, 19.81 against 18.68 um, at 2.40% of its cells: one cluster of the 12 stands under the
  solver's control pins for the rehearsal's choice, and the others reach a strip about 335 um long.

Memory set, peak window and scan window
---------------------------------------

Our own power check lists the cuts that each window clocks. The peak window clocks the eight capture cuts (half 0
written, 120 write edges each; half 1 read, 4,192 read edges each), the four covariance cuts (178 to 396 edges)
and the four eigenvector cuts (128 edges each), and stops the bin store; that is 32 mW of SRAM on each rail. The
scan window clocks four cuts: the bin store's two (256 edges each) and the lower eigenvector cut of each bank
(4,096 edges each), with 17.250 mW of VDD_SR standard cells. Its VDD_SR load is 33.3 mW against the peak's 53.1
mW, so the solver's drop there is smaller than at the peak (design review row 76).

IR feedback
-----------

``make own-ir-feedback`` on the derivative's final layout moved 14.1% of the VDD_SR joint current and 18.3% of the
VSS one. The solver's drop went from 4.46 to 4.45 mV on VDD_SR and from 4.62 to 4.42 mV on VSS, and the sums
from 0.84% to 0.84% and from 0.96% to 0.93%: with the ground column over the regfile cuts, the top's drops at the
joints are below 2.5 mV and move little current. In the release run the step's recipe did not wait for its two
solves, so it passed without judging them; both ran to the end and read "ok". The recipe now waits for them by
process id (commit 6a52f56), and the fixed step failed on a copy of the derivative's VSS current file that holds
no pins (``toa_top_VSS.csv holds no pins``, exit 2) while its VDD_SR solve passed.

ECO rehearsal
-------------

``make VARIANT=rf64 eco-rehearsal`` in the second checkout, 21:39:30 to 22:38:02 (3,512 s), ended ``make
eco-rehearsal passed``, 41 of 41 steps. It built the layout itself from the same commit, and its synthesis
netlists, final DEFs and GDS of both levels are the main run's byte for byte (SHA-256 compared). Its summary:

- ``solver_flat_peak`` took ``spare_47_and2`` on VDD_SR, 13.1 um from its anchor; 4 nets changed, all of them
  the change list's; the DEF compare and the GDS compare of every base layer found 0 differences, and both failed
  on the moved-cell copy. The proof against the patched RTL passed and the release netlist failed it; the
  directed and power-cycle benches passed. Sign-off's routing, drc, lvs, slack, electrical and frozen checks
  passed on the patched copy, with setup +46.5 ps and hold +9.4 ps, the release's.
- ``top_strays_after_reset`` took ``spare_00_dff``, ``spare_00_nor2``, ``spare_07_or2`` and ``spare_00_and2``, all
  on VDD, 10.4 to 23.4 um from their anchors; 10 nets changed, all of them the change list's; the same compares,
  proofs and benches passed, and the spare register was paired with ``u_capture.awaiting_first`` in the proof.
  Sign-off's checks passed, setup +123.7 -> +115.8 ps, hold +19.8 ps.
- The choice cases: ``refused_unclamped`` stopped with "net _0090_ comes straight from u_solver/det_valid",
  ``refused_switched_spares`` with "no free spare of kind and2 on VDD for start_gate", and
  ``choice_solver_input`` took ``spare_10_and2`` on VDD, 4.2 um from ``job_start`` along the wires, from the
  cluster under the solver's control pins.

The main run's own rehearsal, at the end of ``make VARIANT=rf64 signoff views eco-rehearsal``, ended ``make
eco-rehearsal passed`` too, 41 of 41 steps in 3,463 s, and the main run ended at 22:59:00 (7,888 s). Its summary is
the second checkout's line for line, except that its sign-off column before the ECO holds the release's figures
(+46.5 and +9.4 ps in the solver, +123.7 and +19.8 ps in the top) where the second checkout, which ran no sign-off,
reads "not run".

Open
----

- The top's spare share, 2.40%, over the 1% to 2% bound (``own:spare_share_toa_top_rf64``).
- The derivative's mutant scores rest on its two extra benches, which sign-off does not count at a release;
  by the locked bench alone both levels catch 25 of 30.
- The cut gates' test enables stay tied, so ``test_mode`` does not open them; no register is clocked behind
  them, and the cuts are in no scan chain (design review row 85).
- The SRAM figures rest on the kit's abstracts with a typical-only Liberty and on the specification's 4 mW a cut,
  so timing, power and IR through the cuts are estimates.

