Release 1.2
===========

We cloned commit 65afcd4 into an empty folder, with a copy of the locked limits beside it, and ran
``make signoff views SIGNOFF_FLAGS=--record`` there with an empty ``HOME``, a bare ``PATH`` and no build
folder. It started at 23:56:59 UTC and ended at 00:57:18 after 3,619 s with ``make signoff passed``. Both levels
ended with SIGNOFF PASS. The release commit adds to 65afcd4 the records of this run (``runs/``), the figures in
``doc/``, the README, and the text of the project's own row in ``signoff/pending``, which now gives this run's
top-alone setup figure and which sign-off reads but does not judge. Every design input of the release (RTL,
constraints, the layout's scripts and settings, the Makefile, ``tools/`` and the configurations' checks) is byte
for byte the one that this run built. What changed since release 1.1 and why is in ``closure_1_2.rst``, and
where the solver's cells went is in ``area_1_2.rst``.

The same command on commit 3d707e1, the pre-release run, failed four items, and each fix is a commit of its
own: sign-off's electrical check found ``job_start`` meeting a gate with no buffer (145b697), its sdc check found
the solver's early input edges inside the window at FF on the smaller die (32a6dcb), the top's four-state runs
found the Jacobi unit's load parity check firing before the unit had seen its registered reset, and the pivot
start run's probe read that reset too early (both 65afcd4). Runs started on the commits between were stopped once
the next fault was known.

Steps
-----

============================== ================= ===========================================================
Step                           Time (UTC)        Result
============================== ================= ===========================================================
Synthesis, layout and GDS      23:57 to 23:59    both levels, then the solver's abstract and the views
``signoff`` on the solver      23:59 to 00:42    ``SIGNOFF PASS toa_solver: 28 passed``
``signoff`` on the top         00:42 to 00:57    ``SIGNOFF PASS toa_top: 29 passed``
Own checks                     23:59 to 00:17    ``own checks passed``
Netlist simulations            00:17 to 00:24    scan, reset, power cycle and pivot start all pass
View check                     to 00:24          ``views-check passed``
Equivalence of the netlists    00:24 to 00:26    ``equivalence of the final netlists passed``
============================== ================= ===========================================================

The two verdicts::

    SIGNOFF PASS toa_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS toa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because this run wrote ``runs/signoff.csv``, which the release commit holds. The
goals of this release pass in both: the solver at most 62,000 cells at synthesis (55,740), the latency at most
27,000 cycles (24,418), and the die areas (20,282.3 and 27,799.5 um2). The equivalence steps, each a full proof::

    toa_solver rtl: EQUIVALENT (exit 0) ... (90 s)
    toa_solver paired: EQUIVALENT (exit 0) ... (3 s)
    toa_top rtl: EQUIVALENT (exit 0) ... (0 s)
    toa_top paired: EQUIVALENT (exit 0) ... (1 s)

The run's files (first 16 hex digits of the SHA-256). The solver's synthesis netlist is the one of the
pre-release runs and of ``area_1_2.rst``, and the top's is release 1.1's, whose RTL is unchanged:

======================== ==================
File                     SHA-256
======================== ==================
toa_solver/1_synth.v     ec5e13b1af225f84
toa_solver/6_final.def   09e329fde083f7b9
toa_solver/6_final.gds   6424010d3d3a6a91
toa_top/1_synth.v        97543026d5a4d2d2
toa_top/6_final.def      5d72aad290ad0c08
toa_top/6_final.gds      ecda6d715d4ef90e
======================== ==================

Before and after
----------------

Release 1.1's figures are those of its release run (``release_1_1.rst``).

=================================== ============================= =============================
Figure                              Release 1.1                   Release 1.2
=================================== ============================= =============================
Cells at synthesis (sign-off)       77,767 and 3,391              55,740 and 3,391
Registers (solver, top)             12,803 and 965                9,921 and 965
Cells placed (sign-off)             87,698 and 6,627              61,867 and 6,179
Cell area placed (sign-off)         12,639.7 and 805.4 um2        9,405.5 and 759.4 um2
Solver units placed (cells):        30,442, 12,190, 23,898,       18,315, 6,091, 22,661,
Jacobi, covariance, array, scan     6,377                         4,945
Solver partition                    120.960 x 213.840 um          106.704 x 190.080 um
Top die                             146.016 x 235.440 um          131.328 x 211.680 um
                                    (34,378.0 um2)                (27,799.5 um2)
Placed utilization (sign-off)       57.9% and 83.0%               57.5% and 82.1%
Peak, standard cells (VDD, VDD_SR)  29.184 mW (1.001, 28.183)     19.143 mW (0.826, 18.317)
Jacobi slice                        23.422 mW                     17.193 mW
Coarse scan                         16.823 mW                     15.244 mW
Idle within a burst                 0.420 mW (0.345, 0.075)       0.374 mW (0.300, 0.074)
VDD_SR off (VDD alone)              0.218 mW                      0.205 mW
SRAMs clocked: peak, Jacobi, scan   8, 4, 3                       8, 4, 3
SRAMs clocked: idle, VDD_SR off     0, 0                          0, 0
Sign-off power, solver, peak        30.6 mW                       20.9 mW
Sign-off power, both levels         41.1 mW                       31.1 mW
Latency on ``workload``             24,418 cycles                 24,418 cycles
``clk`` insertion at SS, registers  229.4, 267.7, 337.3 ps        235.6, 277.8, 328.3 ps
(min, mean, max)
Capture SRAM read clocks at SS      309.2 to 321.6 ps             230.9 to 235.1 ps
Solver ``clk`` pin at SS            211.8 ps                      139.5 ps
Solver's mean register clock, SS    318.2 ps                      296.7 ps
Setup, solver alone (SS)            +30.0 ps                      +28.8 ps
Hold, solver alone (FF)             +13.8 ps                      +14.1 ps
Setup, top alone (SS)               +156.4 ps (open)              +66.2 ps (open)
Hold, top alone (FF)                +20.3 ps                      +17.7 ps
Port skew of the top at SS          50.6 ps                       25.1 ps
Setup, flat (SS)                    +21.5 ps                      +14.5 ps
Hold, flat (FF)                     +14.0 ps                      +14.5 ps
Clock-pin slew at SS                77.2 ps, 68.8 ps              81.2 ps, 69.5 ps
IR at 1.25 times peak               VDD 0.91, VDD_SR 1.15,        VDD 0.97, VDD_SR 1.39,
                                    VSS 2.18%                     VSS 2.10%
IR, sign-off (solver; top rails)    0.33%; 0.43, 0.60, 0.64%      0.30%; 0.39, 0.69, 0.59%
SLVT share                          3.94%                         5.36%
Coverage, solver (lines, branches)  99.4%, 99.1%                  99.3%, 98.9%
Coverage, top (lines, branches)     99.1%, 98.6%                  99.0%, 98.5%
Mutants, solver; top                26/30, 17/20; 25/30, 19/20    26/30, 17/20; 26/30, 19/20
=================================== ============================= =============================

The release's targets are met: the solver is 55,740 cells at synthesis against at most 62,000, the latency 24,418
cycles against at most 27,000, the pivot loop 31 cycles at every rotation against at most 32, the peak 19.143 mW
against release 1.1's 29.184 mW, and idle 0.374 mW against 0.92 mW with no SRAM clock toggling in idle. The die
is the one that 53% gives for the new netlists.

Figures worse than release 1.1's, with their causes:

- Setup of the top alone, +66.2 ps against +156.4 ps. Its worst path now runs inside the top, from the latency
  counter through the 24-bit compare into the latency maximum, while the top's synthesis netlist is release
  1.1's; the paths into the solver read +95.8 ps, since the top's tree now balances its gated and ungated
  registers near 278 ps while the solver's pin stays at 139.5 ps (``closure_1_2.rst``). Open in
  ``signoff/pending``.
- Flat setup, +14.5 ps against +21.5 ps, limited inside the solver's lanes, whose multiplier stage is the
  critical logic; the solver alone reads +28.8 ps.
- Solver setup alone, +28.8 ps against +30.0 ps, and the top's hold, +17.7 ps against +20.3 ps: within the
  spread of repair from one layout to the next.
- Clock-pin slew at SS, 81.2 ps against 77.2 ps in the solver, at the input of a leaf buffer of the array's
  gated tree (``clkbuf_leaf_27__0682_/A``); we did not trace it further. The limit is 100 ps.
- IR at 1.25 times peak on VDD (0.97% against 0.91%) and VDD_SR (1.39% against 1.15%): the smaller die carries
  fewer bumps on each rail (VDD 7, VDD_SR 8), while the SRAMs' 4 mW each, which set most of the current, stayed.
  The limit is 3% and VSS, the highest, fell.
- SLVT share, 5.36% against 3.94%: repair on the denser, gated solver took more SLVT cells (3,644 in the solver);
  the limit is 25%.
- Coverage fell by about 0.1 point at both levels, with the rewritten units; the bars are 90%.

Figures of the README
---------------------

Every figure of the README's table comes from this run, and the records named in its last column hold the
lines behind them: ``own_checks.rst``, ``flat_timing.rst``, ``netlist_sims.rst``, ``signoff_solver.rst``,
``signoff_top.rst``, ``views.rst`` and ``mutants.rst``. The clock insertion figures come from ``make
clock-insertion`` on this run's final files. The layout pictures (``toa_top_route.png``,
``toa_solver_route.png``, and the placements ``toa_top_place_1_2.png`` and ``toa_solver_place_1_2.png``) and
the IR maps (``ir_VDD.png``, ``ir_VDD_SR.png``, ``ir_VSS.png``) are this run's layouts.
