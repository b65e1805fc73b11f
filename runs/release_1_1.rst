Release 1.1
===========

We cloned commit a6027e0 into an empty folder, with a copy of the locked limits beside it, and ran
``make signoff views SIGNOFF_FLAGS=--record`` there with an empty ``HOME``, a bare ``PATH`` and no build
folder. It started at 19:05 UTC and ended at 20:03 after 3,450 s with ``make signoff passed``, since sign-off returns success on SIGNOFF OPEN. The release commit adds only
the records of this run (``runs/``), the figures in ``doc/``, ``tools/README.rst`` and the README to a6027e0, so
every design input of the release is byte for byte the one that this run built. What changed since release 1.0
and why is in ``closure_1_1.rst``.

Steps
-----

============================== ================= ===========================================================
Step                           Time (UTC)        Result
============================== ================= ===========================================================
Synthesis, layout and GDS      19:05 to 19:08    both levels, then the solver's abstract and the views
``signoff`` on the solver      19:08 to 19:45    ``SIGNOFF PASS toa_solver: 27 passed``
``signoff`` on the top         19:45 to 20:03    ``SIGNOFF OPEN toa_top: 28 passed; open: mutants``
Own checks                     19:08 to 19:30    ``own checks passed``
Netlist simulations            19:30 to 19:43    scan, reset, power cycle and pivot start all pass
View check                     to 19:43          ``views-check passed``, 121 items, none failed
Equivalence of the netlists    19:43 to 19:45    ``equivalence of the final netlists passed``
============================== ================= ===========================================================

The two verdicts::

    SIGNOFF PASS toa_solver: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN toa_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because this run wrote ``runs/signoff.csv``, which the release commit holds.
The equivalence steps, each a full proof::

    toa_solver rtl: EQUIVALENT (exit 0) ... (112 s)
    toa_solver paired: EQUIVALENT (exit 0) ... (4 s)
    toa_top rtl: EQUIVALENT (exit 0) ... (0 s)
    toa_top paired: EQUIVALENT (exit 0) ... (1 s)

Both levels came out byte for byte equal to the build in the working tree from which the pre-release runs
were made (first 16 hex digits of the SHA-256):

======================== ==================
File                     SHA-256
======================== ==================
toa_solver/1_synth.v     0f8f1c589bedf65b
toa_solver/6_final.def   2e582538733d30a1
toa_solver/6_final.gds   03d9f884b668fe69
toa_top/1_synth.v        97543026d5a4d2d2
toa_top/6_final.def      c02089f076189100
toa_top/6_final.gds      9a57e9271fe4843a
======================== ==================

Before and after
----------------

Release 1.0's figures are those of its release run, except its own power figures, which are taken again on its
final netlists with the 1 ps fix of the netlist runs (the figures as released, on a 1.120 ns netlist clock, in
brackets).

=================================== ============================= =============================
Figure                              Release 1.0                   Release 1.1
=================================== ============================= =============================
Peak, standard cells (VDD, VDD_SR)  30.300 mW (2.121, 28.178)     29.184 mW (1.001, 28.183)
                                    (29.680 as released)
Jacobi slice                        24.577 mW (1.550, 23.026)     23.422 mW (0.323, 23.100)
Coarse scan                         18.045 mW (1.551, 16.494)     16.823 mW (0.323, 16.499)
Idle within a burst                 1.851 mW (1.759, 0.092)       0.420 mW (0.345, 0.075)
                                    (1.849 as released)
VDD_SR off (VDD alone)              1.535 mW                      0.218 mW
SRAMs clocked: peak, Jacobi, scan   9, 8, 9                       8, 4, 3
SRAMs clocked: idle, VDD_SR off     4, 4                          0, 0
Sign-off power, solver, peak        47.9 mW (SRAMs 20.0)          30.6 mW (SRAMs 2.8)
Sign-off power, both levels         70.0 mW                       41.1 mW
``clk`` insertion at SS, registers  181.5, 200.3, 221.0 ps        229.4, 267.7, 337.3 ps
(min, mean, max)
Capture SRAM read clocks at SS      150.2 to 167.7 ps             309.2 to 321.6 ps
Solver ``clk`` pin at SS            236.8 ps                      211.8 ps
Setup, solver alone (SS)            +12.4 ps                      +30.0 ps
Hold, solver alone (FF)             +13.1 ps                      +13.8 ps
Setup, top alone (SS)               +198.5 ps                     +156.4 ps (open)
Hold, top alone (FF)                +9.5 ps                       +20.3 ps
Setup, flat (SS)                    +17.3 ps                      +21.5 ps
Hold, flat (FF)                     +10.0 ps                      +14.0 ps
Clock-pin slew at SS                78.1 ps, 69.7 ps              77.2 ps, 68.8 ps
IR at 1.25 times peak               VDD 0.91, VDD_SR 1.20,        VDD 0.91, VDD_SR 1.15,
                                    VSS 2.20%                     VSS 2.18%
IR, sign-off (solver; top rails)    0.39%; 0.92, 0.94, 1.30%      0.33%; 0.43, 0.60, 0.64%
SLVT share                          5.12%                         3.94%
Cells at synthesis (sign-off)      77,779 and 3,504              77,767 and 3,391
Cells placed (own count)            87,739 and 5,313              87,698 and 6,627
=================================== ============================= =============================

The idle target of the release (0.92 mW, half of release 1.0's) is met with 0.420 mW, no SRAM clock toggles
in idle, and the peak stays under release 1.0's stated 29.68 mW. The setup margin of the top alone fell, which
stands open (``closure_1_1.rst``, section The top's clock tree). The placed cells of the top include the 21
balance buffers and the extra hold buffers of the 16 ps margin.

Figures of the README
---------------------

Every figure of the README's table comes from this run, and the records named in its last column hold the
lines behind them: ``own_checks.rst``, ``flat_timing.rst``, ``netlist_sims.rst``, ``signoff_solver.rst``,
``signoff_top.rst``, ``views.rst`` and ``mutants.rst``. The layout pictures (``toa_top_route.png``,
``toa_solver_route.png``) and the IR maps (``ir_VDD.png``, ``ir_VDD_SR.png``, ``ir_VSS.png``) are this run's
layouts.
