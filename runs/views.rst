Hand-off views
==============

``make views`` writes the views for chip integration from the final databases of both levels into
``build/views/``, and ``make views-check`` reads each one back in the layout tool. ``make signoff``
builds the views before its sign-off runs and runs the check with the own checks.

=========== ========================================= ==============================================
Folder      Files                                     Made by
=========== ========================================= ==============================================
gds         ``toa_top.gds``, ``toa_solver.gds``       the top's stream already holds the solver, so it
                                                      is copied; the solver's stream as built
lef         ``toa_top.lef``, ``toa_solver.lef``       the top's abstract with its signal pins on the
                                                      outline, obstructions on M1 to M7 and supply
                                                      pins on the M8 and M9 straps of VDD, VDD_SR and
                                                      VSS; the solver's abstract as built
lib         ``toa_top_{SS,TT,FF}.lib``,               one session a corner, from the functional SDC
            ``toa_solver_{SS,TT,FF}.lib``             without its driving cells, with the solver's
                                                      Liberty of the same corner and the final SPEF,
                                                      then the leakage of the final netlists by rail
lib         ``toa_top_shift_{SS,TT,FF}.lib``          the same from the shift SDC, on a shift-mode
                                                      Liberty of the solver made alongside
verilog     ``toa_top.v``, ``toa_top.pg.v``,          final netlists, plain and with supply pins
            ``toa_solver.v``, ``toa_solver.pg.v``
spef        ``toa_top.spef``, ``toa_solver.spef``     the final extraction; the kit's rules hold one
                                                      RC model, so one SPEF serves SS, TT and FF
sdc         ``toa_top_{func,off,shift}.sdc``          the committed SDCs of each mode in sign-off's
                                                      order, headed by the port reference registers
                                                      found on the final layout at each corner
upf         ``toa_top.upf``                           both domains
=========== ========================================= ==============================================

``MANIFEST`` holds the commit, whether the tree was clean, notes on what the views rest on, and the
SHA-256 of every file.

Leakage
-------

In the release 1.4 run (commit 5bdaac5, tree clean) ``make views-check`` passed with every leakage check, on the
layouts with spares. The functional views read, in uW:

====== ========== ====== ======== ============= ============= ======== ======== ============
Corner VDD cells  VDD    VDD      VDD_SR cells  VDD_SR SRAMs  VDD_SR   Total    Shift views,
                  SRAMs                                                         total
====== ========== ====== ======== ============= ============= ======== ======== ============
SS     13.230     515.6  528.830  649.322       644.5         1293.822 1822.652 1966.418
TT     1.003      515.6  516.603  90.106        644.5         734.606  1251.208 1270.500
FF     0.611      515.6  516.211  56.630        644.5         701.130  1217.341 1229.036
====== ========== ====== ======== ============= ============= ======== ======== ============

The figures below that name commit 3ce95bd are those of the first runs, on release 1.3's layouts.

Release 1.3's Liberty views carried no power. Each held a ``leakage_power_unit`` and nothing else of power,
although the list at the end of this record said that they carried leakage. The layout tool's
``write_timing_model`` writes port checks, arcs, clock tree delays, pin loads and limits, and its help names no
power option. No command of the tool writes a power group into a Liberty file, so we add the leakage ourselves and
leave internal and switching power out.

``make views`` now writes each timing model into ``build/views.work/model/`` and adds the leakage in two steps:

- ``flow/views_leakage.tcl`` loads a level's final database and SPEF at the view's corner with the SDC of its mode,
  and sums the timer's leakage of every instance by the net of its power pin, standard cells and SRAMs apart. It
  also checks that the sum equals the timer's own total for the design. The solver is one instance on VDD_SR in the
  top's database, and its view carries no leakage, so the top's report only names it. Fill, tap and decap cells
  have no Liberty in the kit and count as zero.
- ``flow/views_power.py`` writes the view: ``cell_leakage_power``, one ``leakage_power`` group for each supply pin
  (VDD and VDD_SR in the top, VDD_SR in the solver) and a comment with the split, the reports and the commit they
  were made on. The top's VDD_SR group is the solver's report of the same corner and mode.

The timer ignores case analysis when it propagates activity, so the first reports had ``scan_en`` and ``test_mode``
at a duty of 0.5 in both modes, and the solver's functional and shift figures were equal. The script now gives
each port that the SDC holds its constant, which took the solver's standard cells at TT from 66.359 uW to
89.496 uW in the functional mode and to 110.422 uW in the shift mode. No group has a ``when`` condition, because
the leakage follows the state of the block's registers and not its pins. Whether VDD_SR is up is for the UPF, and a
flow that reads it can leave the VDD_SR group out while that rail is off.

We ran ``make views THREADS=4`` and ``make views-check THREADS=4`` in a working tree of commit 3ce95bd with this
change uncommitted, so every figure names that commit with "tree modified". The inputs were the final files of the
release 1.3 run (design inputs of b7152aa), copied into the tree's build folder. From an empty views folder,
``make views`` took 48.9 s and the check 10.6 s, and the check ended ``views-check passed``. Every file except the
nine Liberty views came out byte for byte as release 1.3's, and so did the six timing models of the top. The
Liberty views differ only by the lines added (11 in the solver's, 16 in the top's).

Leakage of the functional views, in uW (``build/views.work/leakage_*.rpt``):

====== ========== ====== ======== ============= ============= ======== ======== ============
Corner VDD cells  VDD    VDD      VDD_SR cells  VDD_SR SRAMs  VDD_SR   Total    Shift views,
                  SRAMs                                                         total
====== ========== ====== ======== ============= ============= ======== ======== ============
SS     12.956     515.6  528.556  648.609       644.5         1293.109 1821.665 1976.325
TT     0.981      515.6  516.581  89.496        644.5         733.996  1250.577 1271.568
FF     0.599      515.6  516.199  56.053        644.5         700.553  1216.751 1229.577
====== ========== ====== ======== ============= ============= ======== ======== ============

The solver's views carry the VDD_SR column. The shift views read 528.973, 516.646 and 516.255 uW on VDD and
1447.352, 754.922 and 713.322 uW on VDD_SR. The nine SRAMs count 128.9 uW each from their typical view at every
corner, which is 64% of the total at SS and 95% at FF. Lines of the check::

    PASS  leakage/toa_top_SS     VDD 528.556 uW, VDD_SR 1293.109 uW, total 1821.665 uW, read back 1821.665 uW, commit 3ce95bd, tree modified
    PASS  leakage/toa_top_SS/VDD_SR 1293.109 uW, toa_solver_SS 1293.109 uW
    PASS  leakage/toa_top_TT     VDD 516.581 uW, VDD_SR 733.996 uW, total 1250.577 uW, read back 1250.577 uW, commit 3ce95bd, tree modified
    PASS  leakage/toa_top_shift_TT VDD 516.646 uW, VDD_SR 754.922 uW, total 1271.568 uW, read back 1271.568 uW, commit 3ce95bd, tree modified
    PASS  leakage/toa_solver_FF  VDD_SR 700.553 uW, total 700.553 uW, read back 700.553 uW, commit 3ce95bd, tree modified

Against the own checks
~~~~~~~~~~~~~~~~~~~~~~

The own checks of the release 1.3 run give the standard cells' leakage by window at TT (``own_checks.rst``), SRAMs
left out:

================================= ========== ============
Source                            VDD (mW)   VDD_SR (mW)
================================= ========== ============
Views, functional mode, TT        0.001      0.089
Peak window                       0.001      0.089
Idle within a burst               0.001      0.115
VDD_SR off                        0.001      (0.059)
================================= ========== ============

The views' figures lie within the windows' range and equal the peak window's. To see where the idle window's
higher figure comes from, we loaded the solver's final netlist at TT by hand with the idle dump of the release 1.3
run (``build/own_checks/windows/idle.vcd``, 264,111 pins annotated and none left) and summed the same leakage:
115.397 uW. The 26 uW between the two is therefore the registers' state with the solver's clock stopped, not the
method. The SS figures are 7.2 times the TT ones in the solver and 13.2 times in the top.

Seen to fail
~~~~~~~~~~~~

Each view below was spoiled in a copy of the views folder, and its leakage check exited non-zero:

============================================ ==========================================================
Spoiled view                                 Line
============================================ ==========================================================
release 1.3's ``toa_top_TT.lib``             ``FAIL leakage/toa_top_TT read back 0.000 uW, 0
                                             cell_leakage_power attributes, groups on none ...``, and
                                             ``FAIL leakage/toa_top_TT/VDD_SR no group``
the VDD_SR group 10% higher (TT)             ``... the groups sum to 1323.977 uW, the timer reads
                                             1323.977 uW``, and the share against ``toa_solver_TT``
``cell_leakage_power`` doubled (TT)          ``... total 2501.154 uW, read back 1250.577 uW ..., the
                                             groups sum to 1250.577 uW``
the VDD_SR group put on VDD (TT)             ``... a rail with several groups, groups on VDD and supply
                                             pins VDD,VDD_SR ...``
the solver's FF group and total at 0         ``... VDD_SR at 0.0 uW``
the comment removed (shift, SS)              ``... no run named``
a ``when`` on the VDD_SR group (TT)          ``FAIL leakage/toa_top_TT lib/toa_top_TT.lib: unparsed
                                             leakage_power group ...``
the solver's TT unit set to 1nW              ``FAIL leakage/toa_top_TT/VDD_SR 733.996 uW, toa_solver_TT
                                             733996.040 uW``
the solver's SS cell renamed                 ``... the timer reads 0.000 uW``
============================================ ==========================================================

The timer reads the groups, not ``cell_leakage_power``, as the doubled figure shows, so the check holds the two
equal. The leakage script stopped with an error on three bad inputs: the solver's Liberty view with leakage given
to the top's session (``u_solver (toa_solver) already has leakage in its view, which would be counted twice``), a
database copy in which one register's VDD pin was taken off its net (``has 0 power nets``), and a copy of the
script that skipped one capture SRAM (``leakage by instance 0.00038768... W against the design's 0.00051658...
W``). Its unit tests on small inputs were run during development and are not kept, since they test a build script.

What the leakage rests on:

- The SRAMs have a typical view only, and their 128.9 uW each is most of every figure.
- The figures come from the timer's state probabilities with the held ports at their constants, and the other
  inputs at its default duty of 0.5. The idle state reads 0.115 mW in the solver's standard cells at TT against
  the view's 0.089 mW.
- The top's shift views have no handed-off solver view to be compared with, and a solver view whose unit was
  spoiled passed its own check. Only the top's functional share caught it.
- Every figure was read back with the layout tool's own timer, not with the SoC's power tool.

Release 1.3 views
-----------------

The release 1.3 run's ``make signoff views`` wrote the views from the final databases of commit b7152aa, and
``make views-check`` ended ``views-check passed``::

    PASS  manifest               commit b7152aa485423499e013899619e103fededd8042, tree clean
    PASS  files                  23 files listed
    PASS  lef/toa_top/VDD_SR     45 shapes on M8,M9
    PASS  lef/toa_solver/VDD_SR  20 shapes on M7
    PASS  lib/toa_top/func/corners mean cell delay SS 439.2, TT 293.8, FF 214.8 ps
    PASS  lib/toa_top/shift/corners mean cell delay SS 455.4, TT 306.5, FF 224.1 ps
    PASS  lib/toa_solver/func/corners mean cell delay SS 495.6, TT 339.7, FF 249.1 ps
    PASS  link/toa_top.v         24218 instances of 93 cells, 6390 nets

The views are written at 1 GHz: the hand-off SDCs are the committed ones with ``clk`` at 1,000 ps, and each
Liberty view was timed from them, one corner a session. ``make views-pins`` then compared both LEFs with release
1.2's views, shape by shape, and found them identical (274 pins and 451 pin shapes in the top, 386 and 424 in the
solver, the same outlines). The same comparison failed on the first 1 GHz layout, whose pins had moved
(``speed_1_3.rst``, step 5).

Release 1.2 views
-----------------

The release 1.2 run's ``make signoff views`` wrote the views from the final databases of commit 65afcd4, which the
same run had built from a clean checkout, and ``make views-check`` read them back after the netlist simulations. It
ended ``views-check passed``, with no line failed::

    PASS  manifest               commit 65afcd468326ecb1ce645295691006bca62d74e0, tree clean
    PASS  files                  23 files listed
    PASS  lef/toa_top/VDD_SR     45 shapes on M8,M9
    PASS  lib/toa_top/func/corners mean cell delay SS 450.3, TT 298.6, FF 217.7 ps
    PASS  link/toa_solver.v      135258 instances of 268 cells, 67410 nets
    PASS  spef/toa_solver.v      105 drivers unannotated (0 with loads), 0 in part

========================================== ============================== ==============================
Figure                                     Release 1.1                    Release 1.2
========================================== ============================== ==============================
Files listed in the manifest               23, tree clean                 23, tree clean
Top abstract, supply shapes on M8 and M9   VDD 36, VDD_SR 51, VSS 116     VDD 31, VDD_SR 45, VSS 104
Solver abstract, supply shapes on M7       VDD_SR 22, VSS 22              VDD_SR 20, VSS 20
Signal pins on the outline, top and solver 271 and 384                    271 and 384
Top Liberty, arcs against clk and pclk     343 and 172, shift 364 and 172 343 and 172, shift 364 and 172
Solver Liberty, arcs against clk           630                            630
Mean cell delay, top func (SS, TT, FF)     406.5, 277.5, 201.8 ps         450.3, 298.6, 217.7 ps
Mean cell delay, top shift (SS, TT, FF)    426.1, 294.0, 212.5 ps         465.6, 310.5, 227.0 ps
Mean cell delay, solver (SS, TT, FF)       518.9, 357.1, 264.8 ps         484.9, 332.9, 245.8 ps
Top netlist                                27,431 instances, 7,125 nets   24,520 instances, 6,677 nets
Solver netlist                             181,708 instances, 93,007 nets 135,258 instances, 67,410 nets
Drivers without a load, top and solver     4 and 96                       4 and 105
========================================== ============================== ==============================

The release 1.1 figures come from that run's ``build/signoff_steps/scripts.log``, the release 1.2 ones from this
run's. The abstracts carry fewer supply shapes because the outlines are smaller (the release 1.2 closure record,
section The outline). The solver's netlist is a quarter smaller, and nine more of its unused adder outputs have no
SPEF net (105 against 96), which the check counts and passes, as before.

The mean cell delay of the top's views rose by 43.8 ps at SS in the functional mode and by 39.5 ps in the shift
mode, while the solver's fell by 34.0 ps. It is the mean over each view's arcs, and the check only asks that it
fall from SS to TT to FF, which it does. We did not trace which of the top's arcs grew. The top's tree was built
anew for release 1.2, and its registers now see the clock about 120 ps after the solver's pin (the closure record,
section The top's clock tree). That would lengthen the top's clock-to-output arcs, but it was not checked against
the views.

First build
-----------

The first build, in the working tree on the layouts of the first full pass (``own_checks.rst``), so
that its manifest read ``tree modified``, took 10.2 s, and the check 5.6 s. Two findings from it
changed the layout:

- VDD_SR had no block pin. The solver's grid in the top is a macro grid, which makes no pins, so the
  final DEF and GDS carried pins for VDD and VSS only. ``flow/pdn_top.tcl`` now gives the M9 straps over
  the solver to a VDD_SR pin (12 shapes).
- The top's GDS held 277 kit cells with every shape twice, because the merge reads the kit's cells
  and then the solver's stream, which holds its own copies. ``flow/gds_unique_shapes.py`` now removes
  the repeated shapes after the merge (32,573 in the first top).

The SDCs also sourced the sign-off's procedures for the port reference, which integration does not
have. The hand-off copies now begin with the reference registers of each corner, and the SDCs load
the procedures only when no reference is given.

Shift views
-----------

Release 1.1 adds the top's Liberty in the shift mode at each corner, since the SoC times its scan session
from it. The first shift views were built, like the functional ones, on the solver's own Liberty, and the
check failed on them with 18 faults (six ports at three corners), for example ``FAIL
lib/toa_top_shift_TT/scan_in[2] 1 arcs against clk, without setup_rising``. The solver's Liberty is timed
in its functional mode, where ``scan_en`` is 0 and its scan inputs have no setup check. The shift views
are therefore built on a Liberty of the solver in its shift mode, made in the views' work folder one corner
a session and not handed off. The functional views came out byte for byte as before.

The check now asserts of every listed Liberty view that it reads, that its cell sits in a library named
as the file, that its operating point is the kit's of its corner, that delays fall from SS to TT to FF
within a design and mode, and that no view is missing or unlisted. Of the shift views it also asserts
setup and hold from each ``scan_in`` bit and clock to output at each ``scan_out`` bit, on that chain's
own clock alone. On release 1.0's final files a fresh ``make views-check`` took 44.1 s and passed.

Seen to fail
------------

Each spoiled view below was made in a copy of the views folder, and each run of the check exited
non-zero with the line shown:

============================================ ==========================================================
Spoiled view                                 Line
============================================ ==========================================================
one net removed from the top's SPEF          ``FAIL spef/toa_top.v 5 drivers unannotated (1 with loads:
                                             u_csi_mem2.u_macro/rdata_out[26])``
a Liberty with an unclosed bracket           ``FAIL lib/toa_top_TT does not read``
the pclk arcs renamed to clk                 ``FAIL lib/toa_top_FF arcs against clk 515, pclk 0``
a netlist naming a cell that does not exist  ``FAIL link/toa_top.v``
the solver's Liberty left out                ``FAIL link ... without Liberty: toa_solver (1)``
a changed UPF, and an extra file             ``FAIL hash upf/toa_top.upf ...``, ``FAIL hash lef/stray.lef
                                             is not in the manifest``
the abstract before post-processing          ``FAIL ... obstructions ... which closes M8,M9``
``scan_in[3]``'s setup arc removed (SS)      ``FAIL lib/toa_top_shift_SS/scan_in[3] hold_rising against
                                             clk, without setup_rising``
a ``scan_out[1]`` arc on ``clk`` (FF)        ``FAIL lib/toa_top_shift_FF/scan_out[1] rising_edge against
                                             clk, pclk, where the chain's clock is pclk``
the TT shift view's library named as SS's    ``FAIL lib/toa_top_shift_TT no cell toa_top in library
                                             toa_top_shift_TT``
the SS shift view copied in as the FF one    ``FAIL lib/toa_top_shift_FF 0.63 V, 100 C, against FF's
                                             0.77 V, 0 C``, and the mean cell delays SS 397.6, TT 274.8,
                                             FF 397.6 ps
the same copy with FF's operating point      only the mean cell delay line fails
the TT shift view deleted                    ``FAIL lib/toa_top_shift_TT lib/toa_top_shift_TT.lib is
                                             missing``
============================================ ==========================================================

A driver without a load has no wire and no SPEF net, so the check counts it and passes it: 4 in the
top (``u_solver/det_data[39:36]``, which the result register replaces by the job sequence) and 87 in
the solver (unused adder outputs and the top 16 read bits of the eigenvector SRAMs).

What the views rest on
----------------------

- The SRAMs have a typical Liberty only, taken at every corner with the SDC's 10% derate, and no GDS
  (empty cells in both streams). Timing through them is an estimate.
- The top's Liberty models the functional and shift modes, not ``off``. The functional views are built
  on the solver's own extracted Liberty and leave out the exceptions with ``-to``. Every view carries leakage
  by rail (section Leakage) and no internal or switching power, for which the integration notes give the power
  by state instead.
- The shift views' setup and hold carry the SDC's 5% derates, while their clock to output does not.
  With ideal clocks the timer moves the model's clock by its clock-tree arcs, so the views hold for
  propagated clocks.
- The LEF abstracts carry no antenna data.
- The check reads the three mode SDCs in one session, one after another.
