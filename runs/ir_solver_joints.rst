Own IR check: the solver's load at its joints
=============================================

Our own IR check (``make own-ir``) solves each level's grid at the peak window and scales the drop by 1.25. The
solver's run feeds it at its own M7 pins, and the top's run feeds the top from the bumps of the sign-off
configuration. The release 1.5 review found that the derivative read VSS 2.52% and VDD 1.28% against 2.10% and
0.97% on the base, with a flat offset over the whole solver in the VSS map. We traced it on the release 1.5
run's databases of both layouts (final DEF, SPEF, LEF and the netlists' dump of the peak window) and changed
only the measuring scripts.

Cause
-----

The top's run took the solver as one instance drawing the solver's whole peak. Its VDD_SR and VSS pins are the
41 M7 straps of each rail (21 in the base), and the analysis hangs every pin of one instance on one node at its
centre, so the straps were tied together and the current entered the top's grid wherever the top's own
resistance was least, not where the solver draws it. The top's CSV held one VDD_SR voltage for the solver.

``ir_report.py`` then added the top's worst drop of each rail, wherever it lay, to the solver's worst. On VSS
the top's worst lies at a capture SRAM outside the solver (``u_csi_mem2`` at 138.5, 18.7 um in the
derivative, ``u_csi_mem3`` at 5.5, 176.4 um in the base), and the map drew that drop under every solver pin.
No current was counted twice, since each level drew the solver's peak once, but the total added two drops that
no cell sees together::

    ir VSS    toa_top    worst drop  13.53 mV  1.93% (share 2%) ok
    ir VSS    toa_solver worst drop   4.14 mV  0.59% (share 1%) ok
    ir VSS    total       2.52% of 0.7 V at 1.25 times peak power (limit 3%) ok

We split each worst place of the top into the part below M9 and the part of the bump lattice by solving again
with sources every micron along every M9 strap of the rail. We also solved without the solver's load and, for
the old model, without the top's own loads. The drops below are at 1.25 times the peak, in mV, with the new load
model where it matters (the capture SRAMs read the same with either model to 0.1 mV).

======================= ===================== ======= ======== ======= ======================
Place                   Layout, rail          Drop    Below M9 Bumps   One-load model
======================= ===================== ======= ======== ======= ======================
``u_csi_mem1``          derivative, VDD       8.96    7.12     1.84    8.96
``u_csi_mem2``          derivative, VSS       13.60   10.39    3.21    13.53
Joint (171.4, 111.0)    derivative, VDD_SR    2.64    0.32     2.32    3.37 at one node
Joint (154.6, 51.3)     derivative, VSS       3.25    0.87     2.38    2.61 at one node
``u_csi_mem0``          base, VDD             6.82    6.24     0.58    6.82
``u_csi_mem3``          base, VSS             9.29    6.48     2.81    9.32
Joint (128.7, 97.0)     base, VDD_SR          9.62    0.56     9.06    4.66 at one node
Joint (128.0, 96.6)     base, VSS             5.69    0.62     5.07    1.75 at one node
======================= ===================== ======= ======== ======= ======================

- VDD has no solver part. Its worst is at a capture SRAM on both layouts, and most of it lies below M9. The
  solver's current adds 0.25 mV to the band's VSS worst (13.35 mV without it).
- Below M9 the capture SRAMs' current runs sideways. With sources along every M9 strap, no M7 VSS strap crosses
  ``u_csi_mem2``, so all its 5.71 mA leaves its M5 straps along M6, and no M9 VDD strap crosses it, so 3.3 mA
  of its VDD leaves on M8. Each base SRAM has M7 and M9 straps of both rails over it and sends 3.9 to 4.2 mA
  straight up from M6. ``u_csi_mem1`` has both as well and still reads 7.12 mV below M9 on VDD against 5.7 to
  6.2 mV in the base, which we did not split further. This part is the derivative's straps against its SRAM
  places, not the bumps.
- At the solver the joints themselves (M8 over the solver, the V7 cuts onto the M7 pins and M7) take 0.3 to 0.9 mV.
  The rest is the lattice. The base's VDD_SR bumps land on two columns of straps (x 46.9 and 90.1 um), and a column
  at x 128 um would leave the die, so the eigenvector and covariance stacks on the solver's east edge are fed
  across 40 um of straps. The one-load model hid that: it read 4.66 mV where the worst joint reads 9.62 mV. On the
  derivative, where the solver has bumps over its whole width, it read 3.37 mV against 2.64 mV. The model is wrong
  both ways.

The bumps of the derivative are not the cause. We solved the top again for every supply lattice origin from x
22.2 to 27.6 um and y 8 to 16 um, and every ground origin from x 24.8 to 27.8 um and y 8 to 38 um, that keeps a
column of pads over the east column's two straps on the die (63 and 80 origins, same loads). The best supply
origin gains 0.20 mV on VDD (8.76 against 8.96 mV). The ground row must stand 20 um above the supply row so
that the pads do not meet, and among those rows the best gains 0.69 mV on VSS (12.91 mV at ground origin 26.3,
28.0 um), but needs the supply row at y 8 um, where VDD reads 9.26 mV. We kept the bumps of the sign-off
configuration.

Fix
---

- The solver's run writes the wire currents of both rails, and ``ir_report.py joints`` sums the current of
  the vias into its M7 pins at each joint (574 joints a rail in the derivative, 703 in the base).
- The top's run disconnects the solver's supply pins, draws their shapes as wires of the rail, and puts one load
  on M7 at each joint with that joint's current. The joints must add up to the solver's own power within 1%,
  and each must land on a pin shape, or the run stops. The solver's own power is set to zero there.
- The report adds, at every pin of the solver, its own drop to the top's drop at the nearest joint. The top's
  share (2%) is held at the joints, from the bumps to the solver's pins as the specification's IR budget section
  shares it, and at every other place of the top, such as the band, as before. Each rail's total is the worst
  of these sums, with its place and its two parts.

Every current is counted once. The solver's run holds its M7 pins at the supply and gives the drop from them to
each cell and the current through each joint. The top's run draws the same currents at the same joints (0.03735 W
on each rail in the derivative, 0.03709 W in the base, as the solver's run) and gives the drop from the bumps
through M9, M8 and M7 to each joint. The two drops are in series, so they add at each pin. VSS in the top carries
both rails' current. Two things are left out. The solver's joint currents are those of an ideal M7, and the top's
drop over the solver, which runs from near 0 to 3.25 mV in the derivative and to 9.62 mV in the base, would shift
some current toward the joints nearer the bumps, which a flat solve would show and we did not run. The top's drop
under a pin is that of the nearest joint, not interpolated between joints 5.4 um apart.

As a cross-check of scale only, sign-off's own top IR on VDD_SR (0.78% in the base, 0.23% in the derivative at
its solver power of 23.52 and 23.76 mW) reads 1.54% and 0.45% when scaled to our solver power and by 1.25,
nearer the joint model (1.37%, 0.38%) than the one-load model (0.67%, 0.48%). Sign-off's model of the solver is
its own.

Figures
-------

Each layout's ``make own-ir`` (``VARIANT=landscape`` for the derivative) ran with ``SOLVER`` and ``TOP`` set to
the release run's layout folders, ``OWN_TOP_SPEF`` and ``OWN_SOLVER_SPEF`` set to their final SPEFs, and the
release run's workload log and netlist dump of the peak window in the own-check folder, with make's ``-o`` on
them so that the netlist runs were not repeated. Each took about 90 s at four threads, and a second run gave the
same report. The "before" column is the same command with the scripts of release 1.5, which gave the release's
figures to the digit.

The figures are at 1.25 times the 1 GHz peak, every clocked SRAM at 4 mW. The top's part on VDD_SR and VSS is
at the worst joint, the solver's is its own worst, and the total is the worst sum at one place.

=========== ================== ============================= =============================
Layout      Rail               Before (one load, summed)     After (joints, per place)
=========== ================== ============================= =============================
Base        VDD                0.97% at ``u_csi_mem0``       0.97% at ``u_csi_mem0``
Base        VDD_SR top         0.67% (one node)              1.37% at (128.7, 97.0)
Base        VDD_SR solver      0.76%                         0.76% at ``u_eig_mem1``
Base        VDD_SR total       1.43%                         2.00% at ``u_eig_mem1`` (124.5, 117.5),
                                                             8.62 + 5.35 mV
Base        VSS top            1.33% at ``u_csi_mem3``       0.81% at (128.0, 96.6); band 1.33%
Base        VSS solver         0.77%                         0.77% at ``u_eig_mem1``
Base        VSS total          2.10%                         1.48% at ``u_eig_mem1`` (124.5, 117.1),
                                                             4.94 + 5.42 mV
Derivative  VDD                1.28% at ``u_csi_mem1``       1.28% at ``u_csi_mem1``
Derivative  VDD_SR top         0.48% (one node)              0.38% at (171.4, 111.0)
Derivative  VDD_SR solver      0.58%                         0.58% at ``u_cov_mem0``
Derivative  VDD_SR total       1.06%                         0.88% at ``u_eig_mem0`` (175.5, 64.5),
                                                             2.21 + 3.98 mV
Derivative  VSS top            1.93% at ``u_csi_mem2``       0.46% at (154.6, 51.3); band 1.94%
Derivative  VSS solver         0.59%                         0.59% at ``u_eig_mem0``
Derivative  VSS total          2.52%                         1.94% at ``u_csi_mem2`` (band); 0.97% in the
                                                             solver at ``u_cov_mem0``, 2.67 + 4.13 mV
=========== ================== ============================= =============================

Lines of the derivative's report::

    ir: u_solver draws 0.03735 W on VDD_SR at 574 joints
    ir VDD_SR toa_top    joints       2.64 mV  0.38% at (171.4, 111.0), worst of 574 (share 2%) ok
    ir VDD_SR total       0.88% of 0.7 V at 1.25 times peak power (limit 3%) ok, at u_eig_mem0.u_macro (175.5, 64.5), 2.21 mV in the top and 3.98 mV in toa_solver
    ir VSS    toa_top    worst drop  13.60 mV  1.94% at u_csi_mem2.u_macro (138.5, 18.7) (share 2%) ok
    ir VSS    total       1.94% of 0.7 V at 1.25 times peak power (limit 3%) ok, at u_csi_mem2.u_macro (138.5, 18.7)

Every rail passes on both layouts. The base's VDD_SR now reads 2.00% against 3%, with the top's part at 1.37%
of its 2% share, where it read 1.43% before. Its margin is smaller than the release records give, and it lies
in the lattice over the solver's east edge, which the base, kept as built, does not change. The maps
``ir_VDD_SR.png``, ``ir_VSS.png``, ``ir_landscape_VDD_SR.png`` and ``ir_landscape_VSS.png`` are now this run's,
and the solver shows the top's drop under it. The VDD maps are unchanged.

Checks of the change
--------------------

Each bad input stopped the run:

- a missing, an empty and a header-only joints file, and one with half its lines (``299 joints of u_solver on
  VSS draw 0.01497 W against its own run's 0.03735 W``), each exit 2 in the top's run;
- a joint moved 1 um off its strap (``joint (3.08, 1.5800) ... lies on no pin of u_solver``);
- a missing or empty current file, and the pin layer given as M8 (``has no current into M8``, which stopped
  ``make own-ir``);
- the report on the release's top CSV, which holds no joints (``holds no joints of u_solver``).

We checked once that a load draws its power over the supply, 10.0 mA for 7 mW on each rail, from the wire
currents around a single load. Sign-off was not run, since its checks and configurations did not change.

Release 1.7: balance, double count and the ideal M7
---------------------------------------------------

The release 1.6 review left three points of this model open: nothing checked that the top's ground carries the
current of both supplies, nothing showed that a run which keeps the solver's instance power beside its joint
currents fails, and the joints take the solver's currents from an ideal M7. Release 1.7 adds a check for each.

- The balance. ``make own-ir`` now holds the top's VSS to the sum of its VDD and VDD_SR, and the top's VDD_SR,
  which only the solver draws, to the VDD_SR of the solver's own run. Every cell of both levels has a pin on VSS
  and on its supply, so nothing is lost on one side only, and the tolerance is the logs' rounding: half a unit of
  the last of three digits of each figure compared, 0.15 mW on VSS and 0.10 mW on VDD_SR. A double count
  balances VSS too, since the top's VSS then rises with its VDD_SR, which is why the second balance is needed.
- The bad inputs (``make own-ir-cases``). ``vss_joints_short`` scales the solver's VSS joints to 99.3%, which the
  joints' own 1% check lets through, and ``solver_power_kept`` is a copy of ``ir_drop.tcl`` that keeps the
  solver's pins on the rails and its power beside its joints. Each must get through the top's run and then
  fail its own balance line, or the target fails.
- The feedback pass (``make own-ir-feedback``). Each of the solver's sources is lowered by the top's drop at its
  nearest joint, and the solver's grid is solved again with the same loads, which gives the solver's drop and the
  sum after one pass. The top's drops are held as they were, so the pass overstates the current that moves
  between joints and is an estimate of the error, not an exact bound. The solve stops at a relative residual of
  1e-4, and the step fails when the sources' changes miss zero by more than 0.1%.

On the release 1.6 databases of the base and the landscape (commit 09f20fb), at 1.25 times the peak:

=================== ============================= ============================= =================================
Layout, rail        Balance                       Solver, before and after      Sum, before and after
=================== ============================= ============================= =================================
Base VDD_SR         top 37.10 = solver's 37.10 mW 5.35 -> 6.04 mV (0.76 -> 0.86%) 13.97 -> 14.65 mV (2.00 -> 2.09%)
Base VSS            54.00 against 16.90 + 37.10   5.42 -> 6.01 mV (0.77 -> 0.86%) 10.35 -> 10.76 mV (1.48 -> 1.54%)
Landscape VDD_SR    top 37.40 = solver's 37.40 mW 4.07 -> 5.49 mV (0.58 -> 0.78%) 6.19 -> 6.39 mV (0.88 -> 0.91%)
Landscape VSS       53.90 against 16.60 + 37.40   4.14 -> 4.92 mV (0.59 -> 0.70%) 6.81 -> 7.20 mV (0.97 -> 1.03%)
=================== ============================= ============================= =================================

The pass moves 18% to 25% of the joint current and raises every sum by at most 0.09 points, so every rail stays
under 3%. The bad inputs stopped both layouts' runs at their own lines: ``vss_joints_short`` with VSS 53.70
against 54.00 mW, off -0.30 mW (allowed 0.15), and ``solver_power_kept`` with the top's VDD_SR 74.20 against the
solver's 37.10 mW on the base (74.80 against 37.40 on the landscape), while its VSS still balanced (91.10 = 16.90 +
74.20), as expected of a double count. The memory derivative's figures come from its release 1.7 run
(``runs/rf64_1_7.rst``).
