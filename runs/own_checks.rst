Own checks of the targets that sign-off does not measure
=========================================================

Sign-off leaves out the SLVT share, idle power, IR drop at 1.25 times peak power with the IR
maps, clock-pin slew where the SDC limits it, and flat timing across both levels. The scripts
in ``scripts/signoff/`` cover them, and ``make own-checks`` runs them in that order on the
layout views it is given. Every check runs even after an earlier one has failed, and the run
ends with the list of those that failed.

Release 1.4 layouts
-------------------

``make signoff`` of the release 1.4 run ran ``make own-checks`` on the final layouts of commit 5bdaac5, with the
spare cells in both levels, from about 07:26 to 07:44 UTC, with every activity run clocked at 1.000 ns. It ended
``own checks passed``, and ``own-power-900`` and ``own-flat-timing-900`` passed after it (to 08:00).

=========================== ====================== =============================== =============================== ========
Target                      Limit                  Release 1.3                     Release 1.4                     Verdict
=========================== ====================== =============================== =============================== ========
SLVT share                  25% of cells           10.11% solver, 9.24% both       9.93% solver, 9.07% both        pass
Idle standard-cell power    0.92 mW, 15% of peak   0.448 mW, 2.08% (1 GHz)         0.487 mW, 2.26% (1 GHz)         pass
SRAM clocks in idle         none                   0 of 9 SRAMs                    0 of 9 SRAMs                    pass
Peak standard-cell power    23.4 mW at 1 GHz       21.521 mW (1 GHz)               21.574 mW (1 GHz)               pass
Static IR drop, VDD         3%                     0.97%                           0.97%                           pass
Static IR drop, VDD_SR      3%, top 2%, solver 1%  0.66% top, 0.76% solver, 1.43%  0.67% top, 0.76% solver, 1.43%  pass
Static IR drop, VSS         3%, top 2%, solver 1%  1.33% top, 0.77% solver, 2.10%  1.33% top, 0.77% solver, 2.10%  pass
Clock-pin slew (SS)         100 ps                 77.4 ps solver, 78.0 ps top     78.0 ps solver, 75.4 ps top     pass
Flat timing, setup (SS)     0 ps                   +33.2 ps (1.000), +144.2 (1.111) +31.5 ps (1.000), +142.5 (1.111) pass
Flat timing, hold (FF)      0 ps                   +12.1 ps                        +10.2 ps                        pass
=========================== ====================== =============================== =============================== ========

Power by window (mW, standard cells)::

    power peak      netlist VDD   0.876 mW  VDD_SR  20.697 mW  standard cells  21.574 mW     (1 GHz)
    power idle      netlist VDD   0.374 mW  VDD_SR   0.114 mW  standard cells   0.487 mW     (1 GHz)
    power idle      netlist VDD    clock   0.187, register   0.107, logic   0.080 mW, of which leakage   0.001 mW
    power peak     standard cells  19.433 mW (limit 23.400 mW) ok                             (900 MHz)
    power idle     standard cells   0.455 mW (limit 0.920 mW) ok                              (900 MHz)

The idle window rose by 39 uW, all of it on VDD and nearly all in the top's clock (0.187 against 0.140 mW):
the top's tree came out with 49 BUFx12f among its 70 buffers, against 31 of 67 in release 1.3. The spares'
leakage is 0.14 uW at TT (``make spare-check``).

Release 1.3 layouts
-------------------

``make signoff`` of the release 1.3 run ran ``make own-checks`` on the final layouts of commit b7152aa, which the same
run had built from a clean checkout, from about 03:13 to 03:31 UTC, with every activity run clocked at 1.000 ns
(``OWN_PERIOD_NS``). It ended ``own checks passed``. ``own-power-900`` and ``own-flat-timing-900`` then repeated
the power by window and the flat timing at 1.111 ns in ``build/own_checks_900`` (to 03:46), and both passed. The
peak limit is 23.4 mW, release 1.2's 19.143 mW scaled by the clock plus 10%.

=========================== ====================== =============================== =============================== ========
Target                      Limit                  Release 1.2                     Release 1.3                     Verdict
=========================== ====================== =============================== =============================== ========
SLVT share                  25% of cells           5.89% solver, 5.36% both        10.11% solver, 9.24% both       pass
Idle standard-cell power    0.92 mW, 15% of peak   0.374 mW, 1.95% (900 MHz)       0.448 mW, 2.08% (1 GHz)         pass
SRAM clocks in idle         none                   0 of 9 SRAMs                    0 of 9 SRAMs                    pass
Peak standard-cell power    23.4 mW at 1 GHz       19.143 mW (900 MHz)             21.521 mW (1 GHz)               pass
Static IR drop, VDD         3%                     0.97%                           0.97%                           pass
Static IR drop, VDD_SR      3%, top 2%, solver 1%  0.62% top, 0.76% solver, 1.39%  0.66% top, 0.76% solver, 1.43%  pass
Static IR drop, VSS         3%, top 2%, solver 1%  1.33% top, 0.77% solver, 2.10%  1.33% top, 0.77% solver, 2.10%  pass
Clock-pin slew (SS)         100 ps                 81.2 ps solver, 69.5 ps top     77.4 ps solver, 78.0 ps top     pass
Flat timing, setup (SS)     0 ps                   +14.5 ps (1.111 ns)             +33.2 ps (1.000), +144.2 (1.111) pass
Flat timing, hold (FF)      0 ps                   +14.5 ps                        +12.1 ps                        pass
=========================== ====================== =============================== =============================== ========

Power by window (mW, standard cells), at both clocks::

    power peak      netlist VDD   0.878 mW  VDD_SR  20.643 mW  standard cells  21.521 mW     (1 GHz)
    power idle      netlist VDD   0.332 mW  VDD_SR   0.115 mW  standard cells   0.448 mW     (1 GHz)
    power peak     standard cells  19.385 mW (limit 23.400 mW) ok                             (900 MHz)
    power idle     standard cells   0.419 mW (limit 0.920 mW) ok                              (900 MHz)
    ir VDD_SR total       1.43% of 0.7 V at 1.25 times peak power (limit 3%) ok
    ir VSS    total       2.10% of 0.7 V at 1.25 times peak power (limit 3%) ok

The idle window's VDD_SR power is leakage (0.115 mW against 0.074 mW in release 1.2), which the larger SLVT
share raised. The IR maps of this run are ``ir_VDD.png``, ``ir_VDD_SR.png`` and ``ir_VSS.png``.

Release 1.2 layouts
-------------------

``make signoff`` of the release 1.2 run ran ``make own-checks`` on the final layouts of commit 65afcd4, which the
same run had built from a clean checkout, from about 23:59 to 00:18 UTC. It ended ``own checks passed``. The peak
limit is now release 1.1's measured peak of 29.184 mW, in place of 29.68 mW, and the idle limit stays at 0.92 mW.

=========================== ====================== =============================== =============================== ========
Target                      Limit                  Release 1.1                     Release 1.2                     Verdict
=========================== ====================== =============================== =============================== ========
SLVT share                  25% of cells           4.24% solver, 3.94% both        5.89% solver, 5.36% both        pass
Idle standard-cell power    0.92 mW                0.420 mW, 1.44% of the peak     0.374 mW, 1.95% of the peak     pass
SRAM clocks in idle         none                   0 of 9 SRAMs                    0 of 9 SRAMs                    pass
Peak standard-cell power    29.184 mW              29.184 mW                       19.143 mW                       pass
Static IR drop, VDD         3%                     0.91%                           0.97%                           pass
Static IR drop, VDD_SR      3%, top 2%, solver 1%  0.36% top, 0.79% solver, 1.15%  0.62% top, 0.76% solver, 1.39%  pass
Static IR drop, VSS         3%, top 2%, solver 1%  1.38% top, 0.80% solver, 2.18%  1.33% top, 0.77% solver, 2.10%  pass
Clock-pin slew (SS)         100 ps                 77.2 ps solver, 68.8 ps top     81.2 ps solver, 69.5 ps top     pass
Flat timing, setup (SS)     0 ps                   +21.5 ps                        +14.5 ps                        pass
Flat timing, hold (FF)      0 ps                   +14.0 ps                        +14.5 ps                        pass
=========================== ====================== =============================== =============================== ========

The top's SLVT share is 0.00% in both releases. The IR totals are summed before rounding. Lines of the run, from
``build/own_checks/``::

    all levels      68046    14355    50047     3644    5.36 ok
    power table peak    30399 to 33051 ns  both     3.094    7.485   8.563    0.060   19.143  8 of 9, 32.000 mW
    power table idle    27941 to 30941 ns  both     0.125    0.105   0.144    0.075    0.374  0 of 9, 0.000 mW
    power idle     standard cells   0.374 mW (limit 0.920 mW) ok
    power peak     standard cells  19.143 mW (limit 29.184 mW) ok
    ir VDD    toa_top    worst drop   6.82 mV  0.97%
    ir VDD_SR toa_top    worst drop   4.36 mV  0.62% (share 2%) ok
    ir VDD_SR total       1.39% of 0.7 V at 1.25 times peak power (limit 3%) ok
    ir VSS    total       2.10% of 0.7 V at 1.25 times peak power (limit 3%) ok
    clock slew toa_solver func  SS:  11639 pins, worst   81.2 ps at clkbuf_leaf_27__0682_/A, limit 100.0 ps, 0 over, 0 held by case analysis, ok
    flat setup func  SS propagated worst slack     14.5 ps ok
    flat hold  func  FF propagated worst slack     14.5 ps ok

The peak fell by a third, mostly in the registers (14.439 to 7.485 mW) and the clock (5.070 to 3.094 mW). The
netlists now hold 9,921 registers on VDD_SR against 12,803, and 854 clock cells against 337, among them the 450
clock gates that synthesis puts in front of the register groups (``power:`` lines of ``build/own_checks/power.log``
and the solver's netlist). Idle power fell in the always-on logic (0.106 to 0.075 mW on VDD). The idle share rose
to 1.95% only because the peak fell.

Four targets read worse than in release 1.1, each within its limit:

- SLVT share. The solver keeps about as many SLVT cells as before (3,644 against 3,719) among 61,867 cells against
  87,698, so its share rose from 4.24% to 5.89%.
- IR drop in the top, VDD from 0.91% to 0.97% and VDD_SR from 0.36% to 0.62%. The bump map of the smaller die
  gives the top's grid fewer sources: 104 on VDD, 72 on VDD_SR and 180 on VSS, against 136, 180 and 225
  (``build/own_checks/ir/*.vsrc``). The loads did not grow. The top's VDD power is 16.8 mW against 17.0 mW, and
  the solver's load on VDD_SR is 34.7 mW against 44.9 mW (``build/own_checks/ir/toa_top.log``). VSS, with 180
  sources, improved.
- Solver clock-pin slew, 77.2 to 81.2 ps at SS. The worst pins are now the inputs of the 67 leaf buffers behind
  the array's clock gate (``u_gate_array``). In release 1.1 they were behind the covariance gate, which had 59. We
  did not trace the difference further. The top's worst rose by 0.7 ps, to 69.5 ps at a capture register.
- Flat setup, +21.5 to +14.5 ps, on a lane path inside the solver (see the record Flat timing of both routed
  levels).

The RTL-activity figures (the ``_rtl`` windows, which are reported but not judged) now map 10,915 of the 11,365
registers and clock gates onto the RTL dump, against 13,797 of 13,797. The 450 left out match the count of clock
gates that synthesis inserts in the solver (``clockgate$`` instances of its netlist), which have no RTL signal of
their own. Every judged figure comes from the netlist runs. The maps ``runs/ir_VDD.png``, ``runs/ir_VDD_SR.png``
and ``runs/ir_VSS.png`` are now those of this run (copies of ``build/own_checks/ir/``).

Release 1.1 layouts
-------------------

``make signoff`` of the release 1.1 run (``release_1_1.rst``) ran ``make own-checks`` on the final layouts of
commit a6027e0, built from a clean checkout, and it ended ``own checks passed``. The power check now measures
five windows on the netlists and holds the release's three power targets, the netlist runs are held to 1 ps
(``closure_1_1.rst``), the clock-slew check counts the pins that a mode holds constant apart, and flat timing
reports the capture SRAM read legs.

=========================== ============================== ====================================== ========
Target                      Limit                          Measured                               Verdict
=========================== ============================== ====================================== ========
SLVT share                  25% of cells                   4.24% solver, 0.00% top, 3.94% both    pass
Idle standard-cell power    0.92 mW (release 1.1)          0.420 mW, 1.44% of the peak            pass
SRAM clocks in idle         none                           0 of 9 SRAMs                           pass
Peak standard-cell power    29.68 mW (release 1.1)         29.184 mW                              pass
Static IR drop, VDD         3%                             0.91%                                  pass
Static IR drop, VDD_SR      3% (top 2.0%, solver 1.0%)     0.36% top + 0.79% solver = 1.15%       pass
Static IR drop, VSS         3% (top 2.0%, solver 1.0%)     1.38% top + 0.80% solver = 2.18%       pass
Clock-pin slew              100 ps, every mode and corner  77.2 ps solver, 68.8 ps top (SS)       pass
Flat timing, setup          0 ps                           +21.5 ps (func and off, SS)            pass
Flat timing, hold           0 ps                           +14.0 ps (every mode, FF)              pass
=========================== ============================== ====================================== ========

Lines of the run::

    all levels      94325    11737    78869     3719    3.94 ok
    power table peak    30399 to 33051 ns  both     5.070   14.439   9.675    0.062   29.184  8 of 9, 32.000 mW
    power table jacobi  41054 to 43706 ns  both     3.682   10.016   9.724    0.052   23.422  4 of 9, 16.000 mW
    power table scan    51583 to 56160 ns  both     2.158    6.067   8.598    0.064   16.823  3 of 9, 12.000 mW
    power table idle    27941 to 30941 ns  both     0.139    0.105   0.176    0.076    0.420  0 of 9, 0.000 mW
    power table off     1020 to 4020 ns    both     0.139    0.083   0.041    0.046    0.264  0 of 9, 0.000 mW
    power idle     standard cells   0.420 mW (limit 0.920 mW) ok
    power peak     standard cells  29.184 mW (limit 29.680 mW) ok
    power idle     SRAM clocks toggling in 0 of 9 SRAMs (limit 0) ok
    ir sram toa_solver u_scan_mem.u_macro   clk 0                   0.129 mW clock still, leakage
    ir VDD    total       0.91% of 0.7 V at 1.25 times peak power (limit 3%) ok
    ir VDD_SR total       1.15% of 0.7 V at 1.25 times peak power (limit 3%) ok
    ir VSS    total       2.18% of 0.7 V at 1.25 times peak power (limit 3%) ok
    clock slew toa_top    off   SS:   1169 pins, worst   68.8 ps at u_capture.even_tones[2]$_DFF_P_/CLK, limit 100.0 ps, 0 over, 17 held by case analysis, ok
    flat setup func  SS propagated worst slack     21.5 ps ok
    flat hold  func  FF propagated worst slack     14.0 ps ok

The table columns are clock, register, logic, leakage (included in the others) and total, in mW. The windows
are those of the integration notes (section Power by state). Eight SRAMs count as active at the peak: the scan
SRAM's clock is stopped there now, so the IR check charges it its leakage. The maps are ``runs/ir_VDD.png``,
``runs/ir_VDD_SR.png`` and ``runs/ir_VSS.png``.

Release 1.0 layouts
-------------------

``make signoff`` of the release run (``release_1_0.rst``) ran ``make own-checks`` on the final
layouts of commit 7d28875, built from a clean checkout, with their extracted SPEF. It ended ``own
checks passed``. Since the first pass the IR check counts every SRAM whose clock runs in the peak
window at 4 mW and judges VSS, the idle share is netlist over netlist, and the clock-pin slew is
measured against the SDCs' new 100 ps limit (``closure.rst``).

=========================== ============================== ====================================== ========
Target                      Limit                          Measured                               Verdict
=========================== ============================== ====================================== ========
SLVT share                  25% of cells                   5.43% solver, 0.00% top, 5.12% both    pass
Idle standard-cell power    15% of peak                    1.849 mW against 29.680 mW, 6.23%      pass
Static IR drop, VDD         3%                             0.91%                                  pass
Static IR drop, VDD_SR      3% (top 2.0%, solver 1.0%)     0.39% top + 0.82% solver = 1.20%       pass
Static IR drop, VSS         3% (top 2.0%, solver 1.0%)     1.40% top + 0.80% solver = 2.20%       pass
Clock-pin slew              100 ps, every mode and corner  78.1 ps solver, 69.7 ps top (SS)       pass
Flat timing, setup          0 ps                           +17.3 ps (func and off, SS)            pass
Flat timing, hold           0 ps                           +10.0 ps (every mode, FF)              pass
=========================== ============================== ====================================== ========

Lines of the run::

    all levels      93052    13371    74914     4767    5.12 ok
    power peak      netlist VDD   2.091 mW  VDD_SR  27.589 mW  standard cells  29.680 mW
    power idle      netlist VDD   1.757 mW  VDD_SR   0.092 mW  standard cells   1.849 mW
    power idle      netlist VDD    clock   0.567, register   1.034, logic   0.156 mW, of which leakage   0.001 mW
    power idle     over peak        6.23% (limit 15% of peak) ok
    ir sram toa_solver u_eig_mem0.u_macro   rclk 4640, wclk 4640    4.000 mW active
    ir sram toa_solver u_scan_mem.u_macro   clk 433                 4.000 mW active
    ir VDD    total       0.91% of 0.7 V at 1.25 times peak power (limit 3%) ok
    ir VDD_SR total       1.20% of 0.7 V at 1.25 times peak power (limit 3%) ok
    ir VSS    total       2.20% of 0.7 V at 1.25 times peak power (limit 3%) ok
    clock slew toa_solver func  SS:  13477 pins, worst   78.1 ps at u_array.g_lane[3].u_lane.factor_d[6]$_DFF_P_/CLK, limit 100.0 ps, 0 over, ok
    clock slew toa_top    func  SS:   1058 pins, worst   69.7 ps at u_capture.even_tones[11]$_DFFE_PP_/CLK, limit 100.0 ps, 0 over, ok
    flat setup func  SS propagated worst slack     17.3 ps ok
    flat hold  func  FF propagated worst slack     10.0 ps ok

All nine SRAMs count as active (the list is in ``closure.rst``). The maps are ``runs/ir_VDD.png``,
``runs/ir_VDD_SR.png`` and ``runs/ir_VSS.png``. In the top the solver is one load at its centre, as in
sign-off.

Final layouts of the first pass
-------------------------------

This run (09:13 to 09:30 UTC) took the final layouts of both levels with their extracted SPEF: the
solver of commit ebbe927 (RTL of e625c54, rebuilt byte for byte at 07:20), and the top of commit
883b4ce, with M8 at half the pitch over the solver; its netlist is byte for byte that of its build at
06:06. A first run at 06:12, on the top before the M8 change, read the same except VDD_SR (top 0.41%,
total 1.20%)::

    make own-checks OWN_TOP_SPEF=build/toa_top/6_final.spef OWN_SOLVER_SPEF=build/toa_solver/6_final.spef

It ended ``own checks passed``.

=========================== ============================ ====================================== ========
Target                      Limit                        Measured                               Verdict
=========================== ============================ ====================================== ========
SLVT share                  25% of cells                 5.47% solver, 0.00% top, 5.13% both    pass
Idle standard-cell power    15% of peak                  2.01 mW against 31.05 mW, 6.46%        pass
Static IR drop, VDD         3%                           0.91%                                  pass
Static IR drop, VDD_SR      3% (top 2.0%, solver 1.0%)   0.27% top + 0.79% solver = 1.06%       pass
Clock-pin slew              only with a clock-path limit no SDC sets one                        n/a
Flat timing, setup          0 ps                         +7.9 ps (func and off, SS)             pass
Flat timing, hold           0 ps                         +14.2 ps (every mode, FF)              pass
=========================== ============================ ====================================== ========

The lines of the run::

    level           cells      LVT      RVT     SLVT  SLVT %
    toa_solver      87891    12480    70607     4804    5.47 ok
    toa_top          5708      400     5308        0    0.00 ok
    all levels      93599    12880    75915     4804    5.13 ok
    power peak_rtl  RTL     VDD   1.992 mW  VDD_SR  88.033 mW  standard cells  90.025 mW
    power scan_rtl  RTL     VDD   1.707 mW  VDD_SR  55.251 mW  standard cells  56.958 mW
    power idle_rtl  RTL     VDD   1.918 mW  VDD_SR   0.088 mW  standard cells   2.006 mW
    power peak      netlist VDD   2.283 mW  VDD_SR  28.770 mW  standard cells  31.053 mW
    power idle_rtl over peak        6.46% (limit 15% of peak) ok
    ir VDD    toa_top    worst drop   6.34 mV  0.91%
    ir VDD_SR toa_top    worst drop   1.92 mV  0.27% (share 2%) ok
    ir VDD_SR toa_solver worst drop   5.53 mV  0.79% (share 1%) ok
    ir VDD_SR total       1.06% of 0.7 V at 1.25 times peak power (limit 3%) ok
    flat setup func  SS propagated worst slack      7.9 ps ok
    flat hold  func  FF propagated worst slack     14.2 ps ok
    flat setup shift SS propagated worst slack    786.2 ps ok
    flat hold  shift FF propagated worst slack     14.2 ps ok

(the off mode repeats func, and TT reads +315.4 ps of setup and +23.9 ps of hold in every mode).
The IR figures take the bump map of the sign-off configuration (``scripts/bumps.py``), and the
eigenvector and scan SRAMs still count at their leakage in the peak window, as below; counted at
4 mW each, the solver's share would be higher than the 0.79% read here, which was not run. In the
top the solver is one load at its centre, as in sign-off. Flat timing now gives the SDC the top's
own port reference register, found in a session of the top alone (``flat_reference.tcl``; see
``flat_timing.rst``). The maps of this run are ``runs/ir_VDD.png`` and ``runs/ir_VDD_SR.png``
(copies of ``build/own_checks/ir/``).

Run on the placed top
---------------------

These runs (03:05 to 03:40 UTC) took the solver's final layout of 02:46 (86,603 cells,
routed, with its extracted SPEF) and the top's placement of 02:37 (4,900 cells, no clock tree,
parasitics estimated from the placement)::

    make own-checks OWN_TOP_NETLIST=.../3_place.v OWN_TOP_DEF=.../3_place.def \
      OWN_SOLVER_SPEF=build/toa_solver/6_final.spef OWN_CLOCKS=ideal

Results
-------

=========================== ============================ ====================================== ========
Target                      Limit                        Measured                               Verdict
=========================== ============================ ====================================== ========
SLVT share                  25% of cells                 4.01% solver, 0.00% top, 3.79% both    pass
Idle standard-cell power    15% of peak                  1.25 mW against 30.3 mW, 4.12%         pass
Static IR drop, VDD         3%                           1.46%                                  pass
Static IR drop, VDD_SR      3% (top 2.0%, solver 1.0%)   1.06% top + 0.98% solver = 2.04%       pass
Clock-pin slew              only with a clock-path limit no SDC sets one                        n/a
Flat timing, setup          0 ps                         +8.1 ps (func and off, SS)             pass
Flat timing, hold           0 ps                         -9.0 ps (every mode, FF)               fail
=========================== ============================ ====================================== ========

The flat timing and the top's share of the IR drop are estimates until the top has its clock
tree and routing. The SRAM figures rest on typical-only models and are estimates too.

SLVT share
----------

``slvt_share.py`` counts the flavours of the standard cells in each netlist, leaving out fill,
decap and taps. The solver's placement repair now needs far less SLVT than in the record "SLVT
in the solver's placement repair" (3,472 cells against 13,717), since the RTL has changed::

    level           cells      LVT      RVT     SLVT  SLVT %
    toa_solver      86603    12930    70201     3472    4.01 ok
    toa_top          4900      767     4133        0    0.00 ok
    all levels      91503    13697    74334     3472    3.79 ok

Idle power
----------

The workload of the testbench gives the windows (peak 30,399 to 33,051 ns, idle 544,223 to
550,889 ns). ``activity_dump.sv`` dumps only those windows and the scan phase of the next job
(51,583 to 56,160 ns), and ``split_windows.py`` makes one dump of each. Power is the typical
corner's, standard cells only, with the clocks ideal because the top has no tree yet.

The peak window is simulated on both netlists, which takes 7 minutes. The idle window would take
the netlist run about two hours to reach, so it is simulated on the RTL, and ``rtl_activity.py``
gives each register and clock gate of the netlists the activity of its RTL signal by name (all
13,777 map). The timer then propagates activity through the logic. Both methods on the same peak
window show how far that propagation overstates the datapath::

    power peak_rtl  RTL     VDD   1.238 mW  VDD_SR  87.158 mW  standard cells  88.396 mW
    power scan_rtl  RTL     VDD   1.033 mW  VDD_SR  55.268 mW  standard cells  56.301 mW
    power idle_rtl  RTL     VDD   1.170 mW  VDD_SR   0.078 mW  standard cells   1.248 mW
    power peak      netlist VDD   1.600 mW  VDD_SR  28.719 mW  standard cells  30.319 mW
    power idle_rtl over peak        4.12% (limit 15% of peak) ok

We judge the idle window from the RTL against the peak from the netlists. The idle figure from
the RTL is high rather than low, so the share is conservative. In the idle window every solver
clock gate is closed (VDD_SR 0.08 mW), and the top's always-on logic draws the rest. Against
the scan phase the idle share is 2.22% on the RTL's figures. The scan phase draws less than the
peak on VDD_SR (55 against 87 mW, both from the RTL).

IR drop
-------

``ir_drop.tcl`` solves each level's grid at the netlists' peak activity, with 4 mW on each of
the six SRAMs of the peak. M8 and M9 get 8.4e-3 and 8.9e-3 ohm/um, since the platform gives them
no resistance. The solver is fed at its own M7 pins, and its 33.8 mW (SRAMs included) is then
drawn at those pins in the top, which is fed from the bumps of the sign-off configuration's
power sources. The drop is linear in current, so ``ir_report.py`` scales it by 1.25 and adds
the levels of VDD_SR. It also draws the maps ``build/own_checks/ir/ir_VDD.png`` and
``ir_VDD_SR.png``, where each lower level starts from the worst drop above it::

    ir VDD    toa_top    worst drop  10.23 mV  1.46%
    ir VDD_SR toa_top    worst drop   7.39 mV  1.06% (share 2%) ok
    ir VDD_SR toa_solver worst drop   6.86 mV  0.98% (share 1%) ok
    ir VDD_SR total       2.04% of 0.7 V at 1.25 times peak power (limit 3%) ok

The first runs failed VDD_SR, for two causes:

- The peak from the RTL overstates the logic three times (96 mW in the solver), which put the
  top's share at 3.00%.
- The eigenvector SRAMs are idle in the peak window (one write each in 2.65 us), but their
  clocks run, and their typical-only model then charges 4.8 mW each. The worst drop sat at their
  supply pins on the solver's east edge. They now get the model's leakage (0.13 mW), and so does
  the scan SRAM, since the specification counts six active SRAMs at the peak.

===================== ================ ================== ==================
VDD_SR drop           RTL peak         Netlist peak       Netlist peak, idle
                      (Liberty SRAMs)  (Liberty SRAMs)    SRAMs at leakage
===================== ================ ================== ==================
top (share 2.0%)      3.00%            1.36%              1.06%
solver (share 1.0%)   1.74%            1.69%              0.98%
total (limit 3%)      4.74%            3.05%              2.04%
===================== ================ ================== ==================

The solver has no margin left on its share (0.98% of 1.0%). If the eigenvector SRAMs do count
as active at the peak, it misses by about 0.7 points, and its grid needs more straps near the
east stack.

VSS was solved too but is not judged here. With the sign-off configuration's VSS sources the
top read 37%, which suggests that those points miss the VSS straps. That was not looked into.

Clock-pin slew
--------------

No SDC in ``constraints/`` sets ``set_max_transition -clock_path``, so the specification's rule
to measure clock-pin slew does not apply. The target fails if such a limit appears, until a
script measures it.

Flat timing
-----------

``flat_timing.tcl`` links both netlists, reads the top's parasitics and the solver's with
``-path u_solver``, and times one mode and corner a session with the SDC's 5% derates. Setup
is judged at SS and TT, hold at FF and TT. ASAP7 has one set of extraction rules, so the same
parasitics serve every corner. With ideal clocks the worst setup is a boundary path::

    Startpoint: u_rst_sync_clk.rst_n_out$_DFF_PN0_
    Endpoint: u_solver/u_seq.phase[2]$_SDFFE_PP0P_
    flat setup func  SS ideal      worst slack      8.1 ps ok
    flat hold  func  FF ideal      worst slack     -9.0 ps FAIL

The hold misses are at the capture SRAMs' ``wdata_in`` (FF) and ``u_capture.beat_data`` (TT),
which the top's placement has not yet repaired. With the top's tree built, the same command
with ``OWN_CLOCKS=propagated`` and the top's final SPEF is the real figure. The script also ran
in OpenROAD for func at SS (28.1 ps there, against 8.1 ps, in 50 s against 2.4 s).

Seen to fail
------------

Each check was run once on an input made to fail:

- SLVT: the top's netlist with every RVT cell renamed to SLVT gave 92.79% and exit 1. A missing
  netlist also exits 1.
- Idle power: the peak window given as the idle window gave 100.00% and exit 1.
- IR drop failed on the first runs' inputs above (VDD_SR 4.74% and 3.05%, exit 1), and flat
  timing fails on the real inputs.
- Clock-pin slew: an SDC with ``set_max_transition 60 -clock_path`` exits 1.
- ``split_windows.py`` exits 1 when the dump holds more windows than are named, and
  ``rtl_activity.py`` exits 1 when fewer than 90% of the registers map (79.5% on a dump
  without unpacked arrays).
- Every target exits 1 on a missing layout view, SPEF or SDC, and never starts a flow stage.

Open
----

- The figures of the placed top above are superseded by those of the final layouts at the head
  of this record.
- The scan-phase figure rests on the RTL alone.
- No clock-pin slew script exists, since no limit is set.
- VSS drop is not judged by this script; sign-off judges it (``signoff_top.rst``).
