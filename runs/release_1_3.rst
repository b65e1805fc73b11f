Release 1.3
===========

We cloned commit b7152aa into an empty folder, with a copy of the locked limits beside it, and ran
``make signoff views SIGNOFF_FLAGS=--record`` there with an empty ``HOME``, a bare ``PATH`` and no build
folder. It started at 03:09:23 UTC and ended at 04:11:02 after 3,699 s with ``make signoff passed``. Both levels
ended with SIGNOFF PASS, with ``clk`` at 1.000 ns. The release commit adds to b7152aa the records of this run
(``runs/``), the figures in ``doc/`` and the README, so every design input of the release (RTL, constraints, the
layout's scripts and settings, the pin positions, the Makefile, ``tools/``, the design files and the
configurations' checks) is byte for byte the one that this run built. How the 1 GHz grade was reached is in
``speed_1_3.rst``, and the findings of the release 1.2 review in ``closure_1_3.rst``.

The same command without ``--record`` on commit e230f10, the pre-release run, failed sign-off's power and IR
items on both levels: the design files still clocked the workload at 1.111 ns while the SDCs gave 1.000 ns, so
the power at the signed-off clock was not known (fixed in e7e9287). Its record items failed on the new figures,
as they must without ``--record``, and the top's levels item on the solver's verdict. Every other item, the own
checks, the netlist simulations and the equivalence passed there. Its layouts had moved most pins, which the
release freezes (039554e), and the release also keeps the solver's control inputs' hold chains (5be486b).

Steps
-----

============================== ================= ===========================================================
Step                           Time (UTC)        Result
============================== ================= ===========================================================
Synthesis, layout and GDS      03:09 to 03:12    both levels, then the solver's abstract and the views
``signoff`` on the solver      03:13 to 03:56    ``SIGNOFF PASS toa_solver: 28 passed``
``signoff`` on the top         03:56 to 04:11    ``SIGNOFF PASS toa_top: 29 passed``
Own checks at 1 GHz            03:13 to 03:31    ``own checks passed``
Power and flat timing, 900 MHz 03:31 to 03:46    both pass
Netlist simulations            03:46 to 03:53    scan, reset, power cycle, ``rst_n`` alone and pivot start
View check                     to 03:53          ``views-check passed``
Equivalence of the netlists    03:53 to 03:55    ``equivalence of the final netlists passed``
============================== ================= ===========================================================

The two verdicts::

    SIGNOFF PASS toa_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS toa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both read ``period_ns=1``, and the goals pass in both: the period at most 1.000 ns, the solver at most 62,000
cells at synthesis (55,631), the latency at most 27,000 cycles (24,418), and the die areas (20,282.3 and
27,799.5 um2). The top's clock pin of the solver reads a minimum-period slack of 4e-06 ns at SS, as in release
1.2: the solver's view gives that pin the period of the SDC it was written from. The equivalence steps, each a
full proof::

    toa_solver rtl: EQUIVALENT (exit 0) ... (94 s)
    toa_solver paired: EQUIVALENT (exit 0) ... (3 s)
    toa_top rtl: EQUIVALENT (exit 0) ... (1 s)
    toa_top paired: EQUIVALENT (exit 0) ... (1 s)

Sign-off's own equivalence check passed on the solver with the note that 1,473 of 30,577 compare points, in the
lanes' partial products, rest on 20,000 random cycles and not on a proof. The project's two-step proof above
covers them.

After the run, ``make views-pins PINS_BEFORE=`` release 1.2's views compared both LEFs with release 1.2's::

    lef toa_top: size 131.328 x 211.68 um, 274 pins, 451 pin shapes
    lef pins identical
    lef toa_solver: size 106.704 x 190.08 um, 386 pins, 424 pin shapes
    lef pins identical

The run's files (first 16 hex digits of the SHA-256). The final DEFs equal those of the candidate timed in
``speed_1_3.rst``:

======================== ==================
File                     SHA-256
======================== ==================
toa_solver/1_synth.v     2298c5eae16d97b9
toa_solver/6_final.def   cfa69fbadf7e4fe9
toa_solver/6_final.gds   ab09893e5ec320cd
toa_top/1_synth.v        d532e0193a6a90cb
toa_top/6_final.def      5dde0f30c4df4f6c
toa_top/6_final.gds      bf57f93cbcd3d2c3
======================== ==================

Before and after
----------------

Release 1.2's figures are those of its release run (``release_1_2.rst``), at 1.111 ns unless a row says
otherwise. Power is standard-cell power on the final netlists at TT with the SPEF, as ``make own-power`` gives it.

=================================== ============================= =============================
Figure                              Release 1.2                   Release 1.3
=================================== ============================= =============================
Period of ``clk``                   1.111 ns                      1.000 ns
Setup, solver alone (SS)            +28.8 ps                      +45.6 ps
Hold, solver alone (FF)             +14.1 ps                      +11.0 ps
Setup, top alone (SS)               +66.2 ps                      +109.7 ps
Hold, top alone (FF)                +17.7 ps                      +17.5 ps
Setup, flat (SS)                    +14.5 ps; -96.5 ps at 1.000   +33.2 ps; +144.2 ps at 1.111
Hold, flat (FF)                     +14.5 ps                      +12.1 ps
Failing endpoints at 1.000 ns, flat 810 in eight classes          none
Port skew at SS, solver and top     17.5 ps, 25.1 ps              20.9 ps, 20.6 ps
Cells at synthesis (sign-off)       55,740 and 3,391              55,631 and 3,237
Registers (solver, top)             9,921 and 965                 9,919 and 965
Cells placed (sign-off)             61,867 and 6,179              63,151 and 5,892
Cell area placed (sign-off)         9,405.5 and 759.4 um2         9,494.5 and 740.5 um2
Solver units placed (um2): array,   3,370.6, 3,132.2, 1,018.3,    3,406.1, 3,132.5, 1,002.4,
Jacobi, covariance, scan, detector  788.3, 359.0                  780.0, 359.3
Placed utilization (sign-off)       57.5% and 82.1%               58.0% and 82.0%
SLVT share (solver, top, all)       5.89%, 0%, 5.36%              10.11%, 0%, 9.24%
Peak at 1 GHz (VDD, VDD_SR)         21.255 mW (1.2's layout)      21.521 mW (0.878, 20.643)
Jacobi slice, scan, at 1 GHz        19.389, 16.924 mW             19.694, 17.340 mW
Idle at 1 GHz (VDD, VDD_SR)         0.402 mW                      0.448 mW (0.332, 0.115)
VDD_SR off at 1 GHz (VDD alone)     0.262 mW total                0.225 mW (VDD_SR cells 0.059)
Peak at 900 MHz (VDD, VDD_SR)       19.143 mW (0.826, 18.317)     19.385 mW (0.796, 18.589)
Jacobi slice, scan, at 900 MHz      17.193, 15.244 mW             17.474, 15.622 mW
Idle at 900 MHz (VDD, VDD_SR)       0.374 mW (0.300, 0.074)       0.419 mW (0.304, 0.115)
VDD_SR off at 900 MHz (VDD alone)   0.205 mW                      0.207 mW
SRAMs clocked: peak, Jacobi, scan   8, 4, 3                       8, 4, 3
SRAMs clocked: idle, VDD_SR off     0, 0                          0, 0
Sign-off power, solver; both levels 20.9; 31.1 mW (900 MHz)       23.5; 34.7 mW (1 GHz)
Latency on ``workload``             24,418 cycles                 24,418 cycles
Pivot loop                          31 cycles at every rotation   31 cycles at every rotation
``clk`` insertion at SS, top's      248.0, 277.3, 312.7 ps        237.0, 267.5, 288.6 ps
registers (min, mean, max)
Capture SRAM read clocks at SS      230.9 to 235.1 ps             229.4 to 231.4 ps
Solver ``clk`` pin at SS            139.5 ps                      153.0 ps
Solver's mean register clock, SS    296.7 ps                      295.5 ps
Clock-pin slew at SS (solver, top)  81.2 ps, 69.5 ps              77.4 ps, 78.0 ps
IR at 1.25 times peak               VDD 0.97, VDD_SR 1.39,        VDD 0.97, VDD_SR 1.43,
                                    VSS 2.10% (900 MHz)           VSS 2.10% (1 GHz)
IR, sign-off (solver; top rails)    0.30%; 0.39, 0.69, 0.59%      0.44%; 0.43, 0.78, 0.65%
Coverage, solver (lines, branches)  99.3%, 98.9%                  99.3%, 98.9%
Coverage, top (lines, branches)     99.0%, 98.5%                  99.0%, 98.5%
Mutants, solver; top                26/30, 17/20; 26/30, 19/20    26/30, 17/20; 26/30, 19/20
=================================== ============================= =============================

The 1 GHz figures of release 1.2's layout are those of the own checks run on its files at 1.000 ns while the
checks were changed; the peak is the same measure as this release's target. The release's targets are met:
``clk`` at 1.000 ns at SS on both levels and flat, the peak at 1 GHz 21.521 mW against at most 23.4 mW, idle
0.448 mW against at most 0.92 mW and 2.08% of the peak against at most 15%, no SRAM clock toggling in idle, the
latency 24,418 cycles against at most 27,000, the pivot loop 31 cycles against at most 32, the solver 55,631
cells at synthesis against at most 62,000, SLVT 9.24% against at most 25%, clock-pin slew 78.0 ps against
100 ps, and IR at most 2.10% against 3% a rail. The outline, the pins and the bumps are release 1.2's.

Figures worse than release 1.2's, with their causes:

- Hold of the solver alone, +11.0 ps against +14.1 ps, and flat, +12.1 ps against +14.5 ps, both on a scan
  path from Q to SI in the covariance unit at FF. Hold repair aims at a 10 ps margin, and the kept control-input
  chains no longer take the later stages' padding; the limit is 0.
- SLVT share, 9.24% against 5.36%: placement and routed repair met 1.000 ns with 6,383 SLVT cells in the
  solver. The standard-cell leakage on VDD_SR rose with it, so the idle window at 900 MHz reads 0.419 mW against
  0.374 mW (VDD_SR 0.115 against 0.074 mW, all leakage). The limit is 0.92 mW.
- The peak at 900 MHz, 19.385 mW against 19.143 mW, and the solver's placed cells (+1,284) and cell area
  (+0.9%): the arithmetic built for 1.000 ns is wider.
- Clock-pin slew of the top at SS, 78.0 ps against 69.5 ps, at ``u_regs.u_core.results[0]``, a leaf of the new
  top tree; the limit is 100 ps.
- The solver's clock pin at SS, 153.0 ps against 139.5 ps, on the top's new tree; the block's port budgets and
  sign-off's port skew (20.6 ps of 50) pass.
- IR at 1.25 times the peak on VDD_SR, 1.43% against 1.39%, and sign-off's drop on every rail: the peak current
  at 1 GHz, on the same grid and bumps.

Figures of the README
---------------------

Every figure of the README's table comes from this run, and the records named in its last column hold the
lines behind them: ``speed_1_3.rst``, ``own_checks.rst``, ``flat_timing.rst``, ``netlist_sims.rst``,
``signoff_solver.rst``, ``signoff_top.rst``, ``views.rst`` and ``mutants.rst``. The clock insertion figures
come from ``make clock-insertion`` on this run's final files. The layout pictures (``toa_top_route.png``,
``toa_solver_route.png``) and the IR maps (``ir_VDD.png``, ``ir_VDD_SR.png``, ``ir_VSS.png``) are this run's
layouts.

.. image:: toa_solver_route.png
   :width: 220

.. image:: toa_top_route.png
   :width: 220
