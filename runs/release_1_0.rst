Release 1.0
===========

We cloned commit 7d28875 into an empty folder, with a copy of the locked limits beside it, and ran
``make signoff views SIGNOFF_FLAGS=--record`` there with an empty ``HOME``, a bare ``PATH`` and no build
folder. It started at 13:24 UTC and ended after 3,516 s with ``make signoff passed``. The release
commit adds only the records of this run (``runs/``), the figures in ``doc/`` and the README to
7d28875, so every design input of the release is byte for byte the one that this run built.

Steps
-----

============================== ================= ===========================================================
Step                           Time (UTC)        Result
============================== ================= ===========================================================
Synthesis, layout and GDS      13:24 to ~13:27   both levels, then the solver's abstract and the views
``signoff`` on the solver      ~13:27 to 14:04   ``SIGNOFF PASS toa_solver: 27 passed``
``signoff`` on the top         14:04 to 14:22    ``SIGNOFF PASS toa_top: 29 passed``
Own checks                     beside the above  ``own checks passed``
Netlist simulations            beside the above  scan, reset, power cycle and pivot start all pass
View check                     beside the above  ``views-check passed``, 64 items, none failed
============================== ================= ===========================================================

The two verdicts::

    SIGNOFF PASS toa_solver: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS toa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because this run wrote ``runs/signoff.csv``, which the release commit holds.
Both levels came out byte for byte equal to an earlier clean build of commit 4549cb3, whose layout
inputs are the same (first 16 hex digits of the SHA-256):

======================== ==================
File                     SHA-256
======================== ==================
toa_solver/1_synth.v     10f4440263f6711e
toa_solver/6_final.def   1cd7e6d0b3345999
toa_solver/6_final.gds   73c3606c01147d1d
toa_top/1_synth.v        def27901629fa102
toa_top/6_final.def      ca0cbed553c117ee
toa_top/6_final.gds      d16e1369548eddda
======================== ==================

The netlists of synthesis are also those of the first signed-off pass, since the RTL is unchanged.

Figures of the README
---------------------

================================= ================================================== =========================
README figure                     This run                                           Record
================================= ================================================== =========================
Setup at SS, sign-off             solver +12.4 ps, top +198.5 ps                     signoff_solver.rst, _top
Hold at FF, sign-off              solver +13.1 ps, top +9.5 ps                       same
Flat timing                       setup +17.3 ps, hold +10.0 ps                      flat_timing.rst
Clock-path slew at SS             solver 78.1 ps, top 69.7 ps (limit 100 ps)         own_checks.rst
SLVT share                        5.12%                                              own_checks.rst
Idle power                        6.23% of peak, both on the netlists                own_checks.rst
IR drop at 1.25 times peak        VDD 0.91%, VDD_SR 1.20%, VSS 2.20%                 own_checks.rst
IR drop, sign-off                 solver 0.39%; top VDD 0.92%, VDD_SR 0.94%,         signoff_solver.rst, _top
                                  VSS 1.30%
Power over the peak window        solver 47.9 mW, both levels 70.0 mW                same
Coverage                          solver 99.4% and 99.1%, top 99.1% and 98.8%        same
Mutants                           solver 26 of 30 and 17 of 20, top 27 of 30 and     mutants.rst
                                  19 of 20
Latency                           24,418 cycles                                      bench ``workload``
Cells at synthesis                77,779 solver, 3,504 top                           signoff_solver.rst
================================= ================================================== =========================

The view check's lines, in part::

    PASS  manifest               commit 7d288755db182ca68c336b69c1f6f5e438660d1e, tree clean
    PASS  lef/toa_top/VDD_SR     51 shapes on M8,M9
    PASS  lef/toa_top/signals    271 signal pins, each on the outline
    PASS  lib/toa_top_SS         arcs against clk 343, pclk 172
    PASS  link/toa_top.pg.v      26162 instances of 111 cells, 5814 nets
    PASS  spef/toa_top.v         4 drivers unannotated (0 with loads), 0 in part
    PASS  sdc/off                2 clocks
    views-check passed

The layout pictures (``toa_top_route.png``, ``toa_solver_route.png``) and the IR maps
(``ir_VDD.png``, ``ir_VDD_SR.png``, ``ir_VSS.png``) come from this run's folder. CI (``.ci/run`` in a
clean clone with an empty ``HOME`` and a bare ``PATH``) passed on commit 7d28875 in 8 minutes, while
this run was in its top's sign-off.

Not covered by this run: the flow's own timing reports were written but are not part of the
verdict, and the SRAMs' typical-only models make every figure through them an estimate.
