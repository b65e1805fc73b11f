Release 1.4
===========

We cloned commit 5bdaac5 into an empty folder, with a copy of the locked limits beside it, and ran
``make signoff views SIGNOFF_FLAGS=--record`` there with an empty ``HOME``, a bare ``PATH`` and no build
folder. It started at 07:22:03 UTC and ended at 08:25:49 after 3,826 s with ``make signoff passed``. Both levels
ended with SIGNOFF PASS, with ``clk`` at 1.000 ns. ``make eco-rehearsal`` ran in the same folder from 07:34:19,
once the final layouts stood, to 08:24:56 (3,037 s), beside the sign-off, and ended ``make eco-rehearsal
passed`` (``eco_rehearsal.rst``). The release commit adds to 5bdaac5 the records of these runs (``runs/``), the
figures in ``doc/``, the README and the open row's figure in ``signoff/pending``, so every design input (RTL,
constraints, the layout's scripts and settings, the Makefile, ``tools/``, the design files and the
configurations' checks) is byte for byte the one that this run built.

Release 1.4 adds spare cells to both levels (``spares_1_4.rst``), rehearses two metal-only ECOs on the release's
own databases (``eco_rehearsal.rst``), and settles the release 1.3 review: the shift-mode hold pass
(``shift_hold_1_4.rst``), the power benches (``netlist_sims.rst``), the Liberty views' leakage (``views.rst``)
and the covariance and Jacobi checks (design review rows 35 and 40). The function is unchanged bit for bit: the
synthesis netlists of both levels are byte for byte release 1.3's (SHA-256 below), and every bench run prints
release 1.3's figures (latency 24,418 cycles).

Steps
-----

============================== ================= ===========================================================
Step                           Time (UTC)        Result
============================== ================= ===========================================================
Synthesis, layout and GDS      07:22 to 07:25    both levels, then the solver's abstract and the views
``signoff`` on the solver      07:25 to 08:11    ``SIGNOFF PASS toa_solver: 28 passed``
``signoff`` on the top         08:11 to 08:26    ``SIGNOFF PASS toa_top: 29 passed``
Spare check and its bad cases  07:25 to 07:26    ``SPARES PASS`` solver, ``SPARES OPEN`` top (listed share)
Own checks at 1 GHz            07:26 to 07:44    ``own checks passed``
Power and flat timing, 900 MHz 07:44 to 08:00    both pass
Netlist simulations            08:00 to 08:18    scan, reset, power cycle, ``rst_n`` alone, 68 bad inputs,
                                                 pivot start
View check                     to 08:18          ``views-check passed``
Equivalence of the netlists    08:18 to 08:20    ``equivalence of the final netlists passed``
ECO rehearsal                  07:34 to 08:25    ``make eco-rehearsal passed``, 37 steps
============================== ================= ===========================================================

The two verdicts::

    SIGNOFF PASS toa_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS toa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both read ``period_ns=1``, and the goals pass in both: the period at most 1.000 ns, the solver at most 62,000
cells at synthesis (55,631), the latency at most 27,000 cycles (24,418), and the die areas (20,282.3 and
27,799.5 um2). Sign-off took the spare cells with no entry in either configuration. The equivalence steps, each
a full proof, with the spares' one-sided points accounted (112 in the solver, 22 in the top)::

    toa_solver rtl: EQUIVALENT (exit 0) ... (96 s)
    toa_solver paired: EQUIVALENT (exit 0) ... (3 s)
    toa_top rtl: EQUIVALENT (exit 0) ... (1 s)
    toa_top paired: EQUIVALENT (exit 0) ... (0 s)

After the run, ``make views-pins PINS_BEFORE=`` release 1.3's views compared both LEFs with release 1.3's::

    lef toa_top: size 131.328 x 211.68 um, 274 pins, 451 pin shapes
    lef pins identical
    lef toa_solver: size 106.704 x 190.08 um, 386 pins, 424 pin shapes
    lef pins identical

The run's files (first 16 hex digits of the SHA-256):

======================== ================== =====================
File                     SHA-256            Release 1.3
======================== ================== =====================
toa_solver/1_synth.v     2298c5eae16d97b9   the same
toa_solver/6_final.def   98ca2ac65326929b   cfa69fbadf7e4fe9
toa_solver/6_final.gds   57eba38680288c49   ab09893e5ec320cd
toa_top/1_synth.v        d532e0193a6a90cb   the same
toa_top/6_final.def      93b26d2608d20cc6   5dde0f30c4df4f6c
toa_top/6_final.gds      cecb11b01521dcc6   bf57f93cbcd3d2c3
======================== ================== =====================

Before and after
----------------

Release 1.3's figures are those of its release run (``release_1_3.rst``). Power is standard-cell power on the
final netlists at TT with the SPEF, as ``make own-power`` gives it. Delay cells are the HB cells of the final
netlists, with their LEF area and the kit's state-average leakage at TT.

=================================== ============================= =============================
Figure                              Release 1.3                   Release 1.4
=================================== ============================= =============================
Period of ``clk``                   1.000 ns                      1.000 ns
Setup, solver alone (SS)            +45.6 ps                      +51.5 ps
Hold, solver alone (FF)             +11.0 ps                      +9.3 ps
Setup, top alone (SS)               +109.7 ps                     +119.2 ps
Hold, top alone (FF)                +17.5 ps                      +19.8 ps
Setup, flat (SS)                    +33.2 ps; +144.2 ps at 1.111  +31.5 ps; +142.5 ps at 1.111
Hold, flat (FF)                     +12.1 ps                      +10.2 ps
Port skew at SS, solver and top     20.9 ps, 20.6 ps              12.7 ps, 18.6 ps
Cells at synthesis (sign-off)       55,631 and 3,237              55,631 and 3,237 (same netlists)
Cells placed, spares included       63,151 and 5,892              62,488 and 5,909
Spare cells (clusters)              none                          728 (56) and 143 (11)
Spare share of placed cells         none                          1.17% and 2.42% (2.23% untied)
Spare area; leakage at TT           none                          98.79 and 19.41 um2; 117.0 and
                                                                  23.0 nW
Largest distance to a spare kind    none                          15.18 um and 18.68 um
Delay cells, solver                 5,094, 346.1 um2, 245.6 nW    3,691, 263.7 um2, 174.6 nW
Delay cells, top                    1,341, 82.9 um2, 67.1 nW      1,209, 73.5 um2, 60.7 nW
Cell area placed (sign-off)         9,494.5 and 740.5 um2         9,536.7 and 752.3 um2
Placed utilization (layout report)  58% and 82%                   58% and 82%
SLVT share (solver, top, all)       10.11%, 0%, 9.24%             9.93%, 0%, 9.07%
Peak at 1 GHz (VDD, VDD_SR)         21.521 mW (0.878, 20.643)     21.574 mW (0.876, 20.697)
Jacobi slice, scan, at 1 GHz        19.694, 17.340 mW             19.792, 17.452 mW
Idle at 1 GHz (VDD, VDD_SR)         0.448 mW (0.332, 0.115)       0.487 mW (0.374, 0.114)
VDD_SR off at 1 GHz                 0.284 mW (0.225, 0.059)       0.331 mW (0.271, 0.060)
Peak at 900 MHz (VDD, VDD_SR)       19.385 mW (0.796, 18.589)     19.433 mW (0.794, 18.638)
Idle at 900 MHz (VDD, VDD_SR)       0.419 mW (0.304, 0.115)       0.455 mW (0.341, 0.114)
SRAMs clocked: peak, Jacobi, scan   8, 4, 3                       8, 4, 3
SRAMs clocked: idle, VDD_SR off     0, 0                          0, 0
Sign-off power, solver; both levels 23.5; 34.7 mW                 23.5; 34.7 mW
Latency on ``workload``             24,418 cycles                 24,418 cycles
Pivot loop                          31 cycles at every rotation   31 cycles at every rotation
Clock-pin slew at SS (solver, top)  77.4 ps, 78.0 ps              78.0 ps, 75.4 ps
``clk`` insertion at SS, top's      237.0, 267.5, 288.6 ps        225.9, 254.6, 277.4 ps
registers (min, mean, max)
Solver ``clk`` pin at SS            153.0 ps                      125.7 ps
Clock buffers of the top's tree     67 (31 BUFx12f)               70 (49 BUFx12f)
IR at 1.25 times peak               VDD 0.97, VDD_SR 1.43,        VDD 0.97, VDD_SR 1.43,
                                    VSS 2.10%                     VSS 2.10%
IR, sign-off (solver; top rails)    0.44%; 0.43, 0.78, 0.65%      0.33%; 0.43, 0.78, 0.65%
Leakage of the top's views, TT      none                          1,251.2 uW (VDD 516.6, VDD_SR
                                                                  734.6; SRAMs 1,160.1)
Coverage, solver (lines, branches)  99.3%, 98.9%                  99.3%, 98.9%
Coverage, top (lines, branches)     99.0%, 98.5%                  99.0%, 98.5%
Mutants, solver; top                26/30, 17/20; 26/30, 19/20    26/30, 17/20; 26/30, 19/20
Netlist bad inputs failed           49 of 49 (release 1.2's       68 of 68 (this run's netlists)
                                    netlists)
=================================== ============================= =============================

The release's targets are met: ``clk`` at 1.000 ns at SS on both levels and flat, hold at FF in every mode, the
peak at 1 GHz 21.574 mW against at most 23.4 mW, idle 0.487 mW against at most 0.92 mW and 2.26% of the peak
against at most 15%, no SRAM clock toggling in idle, the latency 24,418 cycles against at most 27,000, the pivot
loop 31 cycles against at most 32, the solver 55,631 cells at synthesis against at most 62,000, SLVT 9.07%
against at most 25%, clock-pin slew 78.0 ps against 100 ps, and IR at most 2.10% against 3% a rail. The outline,
the pins, the macro places and the bumps are release 1.3's. The spares reach every register and logic cell of
both levels within 20 um; the top's share, 2.42%, is over its bound of 2% and listed open (``spares_1_4.rst``).

Figures worse than release 1.3's, with their causes:

- Hold of the solver alone, +9.3 ps against +11.0 ps, and flat, +10.2 ps against +12.1 ps, on a scan path from
  Q to SI in lane 3 at FF. The layout's own timing reads the solver's hold at +10.2 ps, which meets the repair's
  10 ps margin, so the routed repair added no delay cell (930 in release 1.3); sign-off's extraction reads it
  0.9 ps lower. The limit is 0.
- Idle power at 1 GHz, 0.487 mW against 0.448 mW, and at 900 MHz, 0.455 mW against 0.419 mW, with VDD_SR off
  0.331 mW against 0.284 mW: the top's clock power on VDD, 0.187 mW against 0.140 mW in idle. The tree builder
  made the top's tree of 70 buffers, 49 of them BUFx12f, against 67 with 31 in release 1.3; we did not trace why
  it sized them up on this layout. The spares' own leakage is 0.14 uW. The limit is 0.92 mW.
- The peak at 1 GHz, 21.574 mW against 21.521 mW (+0.25%), and the Jacobi and scan slices: the same clock
  power of the top, and VDD_SR's clock power 3.234 against 3.139 mW on the solver's new tree.
- Setup flat, +31.5 ps against +33.2 ps, on the new layout of both levels; the limit is 0.
- The solver's clock-pin slew at SS, 78.0 ps against 77.4 ps, at ``u_jacobi.cache_r_im[83]``; the limit is
  100 ps.
- The top's share of spare cells is over its bound (above).

Figures of the README
---------------------

Every figure of the README's table comes from these runs, and the records named in its last column hold the
lines behind them: ``spares_1_4.rst``, ``eco_rehearsal.rst``, ``shift_hold_1_4.rst``, ``own_checks.rst``,
``flat_timing.rst``, ``netlist_sims.rst``, ``signoff_solver.rst``, ``signoff_top.rst``, ``views.rst`` and
``mutants.rst``. The clock insertion figures come from ``make clock-insertion`` on this run's final files, run
in the same folder after the run. The layout pictures (``toa_top_route.png``, ``toa_solver_route.png``, each spare cluster ringed in red)
and the IR maps (``ir_VDD.png``, ``ir_VDD_SR.png``, ``ir_VSS.png``) are this run's layouts.

.. image:: toa_solver_route.png
   :width: 220

.. image:: toa_top_route.png
   :width: 220
