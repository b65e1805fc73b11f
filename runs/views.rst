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
                                                      Liberty of the same corner and the final SPEF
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
  on the solver's own extracted Liberty, and all carry leakage but no internal power (the integration
  notes give the power by state instead) and leave out the exceptions with ``-to``.
- The shift views' setup and hold carry the SDC's 5% derates, while their clock to output does not.
  With ideal clocks the timer moves the model's clock by its clock-tree arcs, so the views hold for
  propagated clocks.
- The LEF abstracts carry no antenna data.
- The check reads the three mode SDCs in one session, one after another.
