Release 1.4: the shift-mode hold pass
=====================================

The route stage repairs hold twice, first under the functional constraints and then under the shift
constraints, with ``test_mode`` and ``scan_en`` held at 1 and ``clk`` at 10 ns. The release 1.3 review found
that the second pass pads functional D pins, which capture nothing while ``scan_en`` is high
(``closure_1_3.rst``).

Cause
-----

The kit's scan flop (SDFH) checks hold at D in three arcs. Two of them hold only with SE low, and the third
has no condition, so the timer keeps checking D with SE held high. SI has the same third arc, which is why the
functional pass already times and repairs the chains' Q to SI paths. The shift pass therefore saw every
functional end again, now with 10 ns of setup behind it, and padded those that met the hold margin (10 ps in
the solver, 16 ps in the top) narrowly.

We repeated the route stage's two repairs on release 1.3's tree databases and listed every end under 30 ps of
hold after each. Of those ends, none but SI pins reads less hold in the shift mode than in the functional mode,
on either level. Before the shift pass no end missed the margin on the top. On the solver only four ``u_seq``
registers did (8.7 to 9.3 ps), loaded from control inputs whose hold chains are kept as the tree step built
them, so no pass may pad them.

================================ ============================== ===============================
Shift pass, release 1.3          Solver                         Top
================================ ============================== ===============================
Delay cells added                350                            5
Pins they drive                  273 SI, 55 D, 6 SRAM inputs,   5 capture SRAM ``wdata_in``
                                 13 delay cells, 4 gates
================================ ============================== ===============================

Fix
---

The pass reads a constraints file of its own, ``constraints/shift_hold_pass.sdc``, after the level's shift
constraints. It sets ``set_false_path -hold`` to every register and macro data pin other than SI and a block's
``scan_in`` pins, to every output other than ``scan_out``, and to the clock gates' enables. Hold in the pass is
then checked only where a shift captures. Sign-off reads only the shift constraints it always read, so its
shift mode still checks every end. Both route stamps now include the new file.

Runs
----

Each run started from release 1.3's build (design inputs of b7152aa), with the change:

- Run S: the solver from the route stage, then ``signoff run signoff/toa_solver.toml --only slack,electrical``.
- Run T1: the top from the route stage on release 1.3's solver views, then the same check of the top.
- Run T2: the top as ``make`` rebuilds it on run S's solver views, from the floorplan, since the solver's LEF
  and Liberty are written again. Its figures follow the new views as much as the change.

A second build of runs S and T2 with the final text of the file gave the same final DEFs byte for byte.

The shift pass now adds 293 delay cells in the solver, 292 of them before SI pins and one before another of
them. On the top it adds one, before an SI pin, in run T1 and three in run T2. Release 1.3's figures below are
those of its recorded sign-off run. Cells are the final netlist's standard cells without fill, tap and decap,
area is the cells' LEF area and leakage is the mean over states from the kit's Liberty.

============================= ============ ============ ============ ============ ============
Figure                        Solver 1.3   Run S        Top 1.3      Run T1       Run T2
============================= ============ ============ ============ ============ ============
Shift pass delay cells        350          293          5            1            3
Standard cells                63,151       63,145       5,892        5,878        5,786
Delay cells (HB)              5,094        5,089        1,341        1,321        1,204
Buffers                       1,387        1,386        1,023        1,029        1,065
Cell area (um2)               9,494.48     9,494.00     740.52       740.40       735.36
Leakage, TT (uW)              113.78       113.67       1.126        1.149        1.102
Leakage, SS (uW)              826.37       825.73       14.27        14.49        14.06
Setup, func SS (ps)           +45.6        +47.9        +109.7       +106.5       +119.0
Setup, func FF (ps)           +360.3       +360.2       +317.0       +315.8       +328.9
Hold, func SS (ps)            +36.1        +36.2        +56.3        +54.7        +52.0
Hold, func FF (ps)            +11.0        +11.2        +17.5        +17.0        +15.6
Setup, shift SS (ps)          +6,893.8     +6,895.1     +699.2       +699.4       +650.2
Setup, shift FF (ps)          +7,077.5     +7,077.5     +850.4       +850.3       +833.4
Hold, shift SS (ps)           +36.1        +36.2        +56.3        +54.7        +52.0
Hold, shift FF (ps)           +11.0        +11.2        +17.5        +17.0        +15.6
============================= ============ ============ ============ ============ ============

``slack`` and ``electrical`` passed in every run, with no pin over a slew or capacitance limit. The solver's worst
hold at FF stays the scan path ``u_cov.data_word[149]`` to ``data_word[150]/SI`` in both modes, and the top's is
a capture SRAM's write data in both modes.

What the final netlists keep
----------------------------

The saving is far smaller in the final netlists than in the pass. The routed repair pads narrow ends of the
functional mode on its own, and it added 981 delay cells in run S against 930 in release 1.3. Counted by the
ends they lead to, the solver's delay cells before D pins fell from 1,710 to 1,677 and those before SI pins rose
from 2,800 to 2,834, because the pass now spends its padding on SI pins alone. The top's rise in buffers and
leakage in run T1 comes from the routed repair's buffering, not from the pass.

At the 82 ends of the solver that release 1.3's pass had padded, setup at SS on the final SPEF moved by +7.8 ps
on average (39 better, 37 worse by more than 0.5 ps), and the worst of them reads +51.1 ps against +65.6 ps.
None of them comes near the block's worst path. The top's five read over +600 ps of setup in both builds.

A pass that adds nothing where the margin is met
------------------------------------------------

No end that the pass may pad missed the margin when it began, so every cell it adds pads an end that already
meets it. The functional mode times the same SI paths to within 1.5 ps. We also built the solver with the pass
limited to ends that miss the margin, an option of the router's own repair. The pass then added no cell, and
the final solver had 63,038 cells (4,982 delay cells, 9,487.76 um2, 113.67 uW at TT) with +47.6 ps of setup at
func SS and +11.3 ps of hold at FF in both modes. That option is not in the change: it would have to stand in
``tools/`` as a hook, and the top was not built with it.

Not checked
-----------

The whole sign-off, flat timing, the netlist simulations and the equivalence of the final netlists were not
run on these layouts, nor was the change built together with the spare cells.

Release 1.4 run
---------------

In the release run (commit 5bdaac5), on the layouts with spare cells, the shift pass added 152 delay cells to the
solver, where release 1.3's run added 350. The routed repair then read the solver's hold at +10.2 ps, which meets
its 10 ps margin, and added none, where release 1.3's added 930. The delay cells of the final netlists:

============ ================================ ================================
Level        Release 1.3                      Release 1.4
============ ================================ ================================
toa_solver   5,094 cells, 346.1 um2, 245.6 nW 3,691 cells, 263.7 um2, 174.6 nW
toa_top      1,341 cells, 82.9 um2, 67.1 nW   1,209 cells, 73.5 um2, 60.7 nW
============ ================================ ================================

Area is the cells' LEF area and leakage the kit's state-average figure at TT. The spares and the new layouts
change the tree and the repairs too, so the runs above, on release 1.3's databases, give this change's own
share: 57 cells of the shift pass in the solver. Sign-off's slack moved to +51.5 ps of setup and +9.3 ps of hold
in the solver and +119.2 and +19.8 ps in the top (``release_1_4.rst``); its shift mode passes on both levels.
