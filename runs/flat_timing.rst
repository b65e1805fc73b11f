Flat timing of both routed levels
=================================

Release 1.4 layouts
-------------------

The release 1.4 run's ``make signoff`` ran ``own-flat-timing`` at 1.000 ns and ``own-flat-timing-900`` at
1.111 ns on the final layouts of commit 5bdaac5, with the spare cells in both levels. All twenty-four sessions
meet:

============ ====== ========================= ========================= ==========================
Mode         Corner 1.000 ns (setup, hold)    1.111 ns (setup, hold)    Release 1.3 at 1.000 ns
============ ====== ========================= ========================= ==========================
func, off    SS     +31.5                     +142.5                    +33.2
func, off    FF     +10.2                     +10.2                     +12.1
func         TT     +252.6, +17.7             +363.6, +17.7             +242.9, +23.5
shift        SS     +693.7                    +693.7                    +694.7
shift        FF     +10.2                     +10.2                     +12.1
============ ====== ========================= ========================= ==========================

The capture read legs at 1.000 ns read +251.5 ps (address), +242.8 ps (read enable), +230.0 ps (read data) and
+256.7 ps (read gate) of setup at SS, and +39.5 ps of hold on the address at FF. Flat hold at FF is the solver's
scan path from Q to SI in lane 3 that sign-off reads at +9.3 ps alone (``release_1_4.rst``).

Release 1.3 layouts
-------------------

The release 1.3 run's ``make signoff`` ran ``own-flat-timing`` at 1.000 ns and ``own-flat-timing-900`` at
1.111 ns on the final layouts of commit b7152aa. All twenty-four sessions meet:

============ ====== ========================= ========================= ==========================
Mode         Corner 1.000 ns (setup, hold)    1.111 ns (setup, hold)    Release 1.2 at 1.111 ns
============ ====== ========================= ========================= ==========================
func, off    SS     +33.2                     +144.2                    +14.5
func, off    FF     +12.1                     +12.1                     +14.5
func         TT     +242.9, +23.5             +353.9, +23.5             +309.3, +24.1
shift        SS     +694.7                    +694.7                    +780.9
shift        FF     +12.1                     +12.1                     +14.5
============ ====== ========================= ========================= ==========================

The capture read legs at 1.000 ns, setup at SS and hold at FF::

    flat leg   setup func  SS address     worst slack    301.2 ps
    flat leg   setup func  SS read_enable worst slack    326.4 ps
    flat leg   setup func  SS read_data   worst slack    170.7 ps
    flat leg   setup func  SS read_gate   worst slack    330.1 ps
    flat leg   hold  func  FF address     worst slack     40.3 ps
    flat clock func  SS u_csi_mem0.u_macro/rclk                     214.1    249.4 ps

The read gate's enable, which lost 135 ps from release 1.1 to 1.2, and the address's hold, which lost 15 ps, were
traced (``closure_1_3.rst``); at 1.000 ns they read +330.1 ps and +40.3 ps. Flat hold at FF is +12.1 ps on a
scan path of the covariance unit. The class of every path near the limit is in ``speed_1_3.rst``.

Release 1.2 layouts
-------------------

The release 1.2 run's ``make signoff`` ran ``own-flat-timing`` on the final layouts of commit 65afcd4, which the same
run had built from a clean checkout. All twelve sessions meet. Hold gained 0.5 ps, and setup at SS lost 7.0 ps in
the functional modes:

============ ====== ============ ============ =========================
Mode         Corner Setup (ps)   Hold (ps)    Release 1.1 (setup, hold)
============ ====== ============ ============ =========================
func, off    SS     +14.5                     +21.5
func, off    FF                  +14.5        +14.0
func         TT     +309.3       +24.1        +309.2, +24.1
off          TT     +309.4       +24.1        +314.1, +24.1
shift        SS     +780.9                    +768.9
shift        FF                  +14.5        +14.0
shift        TT     +887.8       +24.1        +882.7, +24.1
============ ====== ============ ============ =========================

The release 1.1 figures come from that run's ``build/signoff_steps/scripts.log``. Its off mode read +314.1 ps at
TT, which the table below for release 1.1 gives as func's +309.2 ps. The lines of this run
(``build/own_checks/flat_timing.rpt``)::

    flat setup func  SS propagated worst slack     14.5 ps ok
    flat hold  func  FF propagated worst slack     14.5 ps ok
    flat setup shift SS propagated worst slack    780.9 ps ok
    flat clock func  SS u_csi_mem0.u_macro/rclk                     217.7    253.1 ps

The worst setup path at SS still lies in a solver lane, now from ``u_array.g_lane[1].u_lane.factor_b[1]`` to
``b_high[14]`` through a chain of full adders (``build/own_checks/flat_func_SS.rpt``). Its data path takes
1,016.4 ps, against 989.6 ps on release 1.1's worst path (lane 3, ``c_low[10]`` to ``sum_im[28]``). A shorter
setup time at the capture register (30.7 against 45.8 ps) gives back part of that. The worst hold path at FF is a
scan input of a lane's result register (``result_re[40]``), where release 1.1's was one in the pivot unit.

The legs of the solver's reads of the capture SRAMs (functional mode):

=================== ============ ============ ============ ============
Leg                 Setup SS     Release 1.1  Hold FF      Release 1.1
=================== ============ ============ ============ ============
address             +418.8       +176.5       +39.1        +54.2
read enable         +350.7       +253.5       +139.3       +105.8
read data           +263.2       +201.3       +217.1       +217.2
read gate's enable  +181.0       +316.0       +341.0       +271.1
=================== ============ ============ ============ ============

The capture SRAMs' read clocks now arrive at 213.9 to 253.1 ps at SS (early to late), against 285.1 to 348.0 ps,
and at 111.6 to 133.6 ps at FF, against 156.3 to 195.6 ps, on the top's new tree, in which the solver's pin is a
plain sink (the release 1.2 closure record, section The top's clock tree). Two legs lost margin: the read gate's
enable at SS (135.0 ps less) and the address at FF (15.1 ps less). The sessions print no path for a leg, so neither
loss was traced to a path.

Release 1.1 layouts
-------------------

The release 1.1 run's ``make signoff`` ran ``own-flat-timing`` on the final layouts of commit a6027e0
(``release_1_1.rst``). All twelve sessions meet, and both figures gained on release 1.0:

============ ====== ============ ============ =========================
Mode         Corner Setup (ps)   Hold (ps)    Release 1.0 (setup, hold)
============ ====== ============ ============ =========================
func, off    SS     +21.5                     +17.3
func, off    FF                  +14.0        +10.0
func, off    TT     +309.2       +24.1        +334.5, +19.2
shift        SS     +768.9                    +776.0
shift        FF                  +14.0        +10.0
shift        TT     +882.7       +24.1        +885.0, +19.2
============ ====== ============ ============ =========================

The sessions now also report the legs of the solver's reads of the capture SRAMs apart, since the read port's
clock gate moves time between them (``flat leg`` lines, functional mode):

=================== ============ ============ ============ ============
Leg                 Setup SS     Release 1.0  Hold FF      Release 1.0
=================== ============ ============ ============ ============
address             +176.5       +201.8       +54.2        +76.6
read enable         +253.5       +197.1       +105.8       +225.1
read data           +201.3       +295.9       +217.2       +101.4
read gate's enable  +316.0                    +271.1
=================== ============ ============ ============ ============

The capture SRAMs' read clocks arrive at 285.1 to 348.0 ps at SS (early to late), against 139.7 to 179.1 ps in
release 1.0. The release 1.0 figures of the legs come from the same script run on that release's final files.

Release layouts
---------------

The release run's ``make signoff`` ran ``own-flat-timing`` on the final layouts of commit 7d28875 with
their extracted SPEF, both netlists linked flat and the port reference of each session found first.
All twelve sessions meet:

============ ====== ============ ============
Mode         Corner Setup (ps)   Hold (ps)
============ ====== ============ ============
func, off    SS     +17.3
func, off    FF                  +10.0
func, off    TT     +334.5       +19.2
shift        SS     +776.0
shift        FF                  +10.0
shift        TT     +885.0       +19.2
============ ====== ============ ============

Alone, the solver's sign-off read +12.4 ps of setup and +13.1 ps of hold, and the top's
+198.5 ps and +9.5 ps. The trees of this layout were built against the 100 ps clock-path limit, and the flat
hold margin came down from the first pass's +14.2 ps to +10.0 ps.

Final layouts of the first pass (06:29)
---------------------------------------

``make own-checks`` ran ``own-flat-timing`` at 06:29 with the final SPEF of both levels
(``OWN_TOP_SPEF=build/toa_top/6_final.spef OWN_SOLVER_SPEF=build/toa_solver/6_final.spef``), on the
solver of commit ebbe927 and the top of commit 07d938e: both netlists linked flat, the solver's
parasitics read under ``u_solver``, propagated clocks, one corner a session, every mode. All twelve
sessions meet:

============ ====== ============ ============
Mode         Corner Setup (ps)   Hold (ps)
============ ====== ============ ============
func, off    SS     +7.9
func, off    FF                  +14.2
func, off    TT     +315.4       +23.9
shift        SS     +786.2
shift        FF                  +14.2
shift        TT     +889.2       +23.9
============ ====== ============ ============

The worst paths lie inside the solver (``u_solver/u_cov.sum_im[22]`` at SS, a scan input of a lane
register at FF). Alone, the solver's sign-off read +15.1 ps of setup and +13.9 ps of hold on the same
layout, and the flow's own timing +4.3 ps of setup at SS.

Port reference
~~~~~~~~~~~~~~

The SDC places every port budget against the register nearest the mean clock arrival
(``at_mean_arrival``). In the top's own timing the solver is a macro and that mean counts the top's
registers only. Read flat, it took in the solver's 12,000 registers as well, whose clock comes about
320 ps after the top's, and the first flat run (04:55) read -147.7 ps of setup on ``csi_valid`` into
``u_capture`` and -138.6 ps of hold on the ``res_data`` outputs, which the top's sign-off meets. Each
flat session is now preceded by ``scripts/signoff/flat_reference.tcl``: the top's netlist and SPEF
with the solver's Liberty view of that corner, the mode's SDC, and ``at_mean_arrival`` for ``clk`` and
``pclk``. Its answer (for example ``u_regs.u_core.cfg_threshold[23]$_SDFFE_PP0P_/CLK`` for ``clk``
at SS) goes to the flat session, which gives it to the SDC as ``::port_reference``. Without that
variable the SDC is read as before, which is how sign-off and the flow read it.

Each session stops with exit 2 when it cannot give a reference: a reference file without ``pclk``
made ``flat_timing.tcl`` stop (``flat: no port reference of clk and pclk``), and an SDC without clocks
made ``flat_reference.tcl`` stop before writing one. The flat check itself was seen to fail on the
real inputs of 04:55 (below).

First run (04:55)
-----------------

``make own-flat-timing`` at 04:55, on the layouts of that time, before the port reference:

============ ====== ============ ============
Mode         Corner Setup (ps)   Hold (ps)
============ ====== ============ ============
func, off    SS     -147.7
func, off    FF                  -138.6
func, off    TT     +93.0        -176.1
shift        SS     +792.9
shift        FF                  -138.6
============ ====== ============ ============

Every path inside a level and between the levels met; the misses were the port paths above, five at
SS and five at FF::

    u_capture.job_busy$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1220.8 1368.5 -147.7 (VIOLATED)
    Startpoint: u_result.res_data[59]$_SDFFE_PP0P_   Endpoint: res_data[59]   -138.6 (VIOLATED)
