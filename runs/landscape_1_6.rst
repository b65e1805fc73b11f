Release 1.6: the derivative readied for tape-out
================================================

Release 1.6 brings the landscape derivative of release 1.5 to the base's state before tape-out: its own
metal-only ECO rehearsal on its routed databases, with the spares chosen by the base's rule, and the two findings
of the release 1.5 review traced, the solver's clock pin and the IR margin. The function, the RTL, the synthesis
netlists, the constraints, the testbench and its cases, every locked limit and both layouts are release 1.5's:
the base is release 1.4's block as built, byte for byte, and so is the derivative's layout release 1.5's. What
changed are the ECO flow, the load model of our own IR check, the flat timing's report, two new measurements
(``make clock-paths``, ``make congestion-picture``), the pictures and the documents.

We cloned commit 09f20fb twice into empty folders, each with a copy of the locked limits beside it, and ran with
an empty ``HOME``, a bare ``PATH`` and no build folder, side by side:

- the base: ``make signoff views base-identity eco-rehearsal SIGNOFF_FLAGS=--record``, 15:27:36 to
  17:23:47 UTC (6,971 s), ended ``make signoff passed``, every line of ``base-identity`` OK and ``make
  eco-rehearsal passed``;
- the derivative: ``make VARIANT=landscape signoff views eco-rehearsal landscape-identity
  SIGNOFF_FLAGS=--record``, 15:27:38 to 17:22:33 UTC (6,895 s), ended ``make signoff passed``, ``make
  eco-rehearsal passed`` and every line of ``landscape-identity`` OK.

All four levels ended with SIGNOFF PASS with ``clk`` at 1.000 ns, and sign-off's figures, written to
``runs/signoff.csv`` by ``--record``, equal release 1.5's to the last digit on all four. After the runs, in the
same folders, ``make clock-insertion clock-paths port-budgets port-budgets-cases`` and ``make pictures`` (and
``make congestion-picture`` in the derivative's) measured and drew what this record gives. The release commit
adds to 09f20fb only records, documents and the README, so every input of these runs is byte for byte the one on
the release commit.

Both layouts kept as built
--------------------------

``make base-identity`` matched the base's two synthesis netlists, two floorplan and final DEFs, two GDS and two
LEFs with release 1.4's run (``runs/release_1_4.sha256``). The new ``make landscape-identity`` does the same for
the derivative against the release 1.5 run (``runs/landscape_1_5.sha256``, written by ``sha256sum`` in that run's
folder), and every line matched::

    build/toa_solver_landscape/1_synth.v: OK
    build/toa_solver_landscape/2_floorplan.def: OK
    build/toa_solver_landscape/6_final.def: OK
    build/toa_solver_landscape/6_final.gds: OK
    build/toa_solver_landscape/toa_solver.lef: OK
    build/toa_top_landscape/1_synth.v: OK
    build/toa_top_landscape/2_floorplan.def: OK
    build/toa_top_landscape/6_final.def: OK
    build/toa_top_landscape/6_final.gds: OK
    build/views_landscape/lef/toa_top.lef: OK
    build/views_landscape/lef/toa_solver.lef: OK

The derivative's synthesis netlists hash as the base's (2298c5eae16d97b9 and d532e0193a6a90cb), which are release
1.4's. It was seen to fail in a checkout whose build folder held no derivative views (two files could not be
read). No layout file changed, and both derivative levels were signed off again whole in this run all the same.

The derivative's ECO rehearsal
------------------------------

``make VARIANT=landscape eco-rehearsal`` applies the base's two changes (``tests/cases/eco_rehearsal/``) to the
derivative's routed databases, with every check of the base's rehearsal (``runs/eco_rehearsal.rst``). Its
folders, its solver views and its sign-off configurations are named with the variant, and its configurations are
committed as ``signoff/eco/solver_flat_peak_landscape.toml`` and ``top_strays_after_reset_landscape.toml``,
checked by the signoff-config step as the base's are. The spare choice is the base's rule: each spare of a change
list is anchored at the mean place of what it joins and takes the nearest free spare of its kind. Release 1.6
adds to it:

- Every spare must stand on its level's own rail, VDD in the top and VDD_SR in the solver, and every cell that a
  change joins must be on it too, except the pins of a hardened block (design review, rows 66 and 67).
- A pin of a hardened block counts in the anchor at its own shape, not at the block's centre (row 67).
- Three change lists of the top only try the choice, on each layout: ``refused_unclamped`` (a solver output ahead
  of its clamp) and ``refused_switched_spares`` (every spare AND2 of the top moved onto VDD_SR in the stage's copy
  of the database) must stop the stage, and ``choice_solver_input`` (a spare AND2 on ``job_start``) must take a
  spare on VDD within 20 um of the solver's pin.
- Our own clock-pin slew check on both levels at every corner and mode, with the ECO's level from the ECO
  (row 70).

Both rehearsals passed every step, 41 each (19 for each change and the three choice cases), with the
base's figures equal to release 1.4's rehearsal to the tenth of a picosecond:

============================== ====================== ====================== ====================== ======================
Figure                         ``solver_flat_peak``,  ``solver_flat_peak``,  ``top_strays_after_    ``top_strays_after_
                               base                   derivative             reset``, base          reset``, derivative
============================== ====================== ====================== ====================== ======================
Spares used                    ``spare_36_and2``      ``spare_52_and2``      ``spare_05_dff``,      ``spare_09_dff``,
                                                                             ``spare_00_nor2``,     ``spare_09_nor2``,
                                                                             ``spare_05_or2``,      ``spare_11_or2``,
                                                                             ``spare_00_and2``      ``spare_09_and2``
Supply of the spares           VDD_SR                 VDD_SR                 VDD                    VDD
Spare to its anchor            12.3 um                10.6 um                17.7 to 22.0 um        4.7 to 13.8 um
Spare to farthest joined cell  24.2 um                45.0 um                28.4 to 28.5 um        4.4 to 34.5 um
Nets touched (new)             4 (1)                  4 (1)                  10 (4)                 10 (4)
Nets rerouted beyond those     0                      0                      0                      0
Wire added, M2 to M7 (um)      -0.3, +5.7, +9.2,      +3.0, +23.5, +21.6,    +9.6, +31.1, +2.6,     -0.2, +14.2, +20.1,
                               +15.8, 0, 0            +13.0, +5.1, +1.9      +45.0, +4.6, +7.9      +6.6, +46.9, +8.4
Vias added                     5                      24                     47                     34
Sign-off setup, base to ECO    +51.5 to +51.5 ps      +45.5 to +45.4 ps      +119.2 to +107.9 ps    +206.2 to +175.1 ps
Sign-off hold, base to ECO     +9.3 to +9.3 ps        +12.7 to +12.7 ps      +19.8 to +19.8 ps      +19.3 to +19.3 ps
Clock-pin slew, both levels    78.0, 75.4 ps          79.2, 67.1 ps          78.0, 75.4 ps          79.2, 67.1 ps
(SS)
DEF and GDS compares           0 differences          0 differences          0 differences          0 differences
Moved cell                     both compares fail     both compares fail     both compares fail     both compares fail
Proofs, ECO; release           full proof; not        full proof; not        full proof; no answer  full proof; no answer
                               equivalent at          equivalent at          (``awaiting_first``)   (``awaiting_first``)
                               ``result[35]``         ``result[35]``
Directed bench, ECO; release   passes; fails          passes; fails          passes; fails          passes; fails
Power-cycle bench on the ECO   passes                 passes                 passes                 passes
Sign-off routing, drc, lvs,    all pass               all pass               all pass               all pass
slack, electrical, frozen
Time                           1,796 s                1,755 s                1,202 s                1,181 s
============================== ====================== ====================== ====================== ======================

The choice cases, on the base and the derivative::

    choice start_gate and2 spare_09_and2 VDD anchor 12.019 joined 25.002 19.677
    choice start_gate and2 spare_15_and2 VDD anchor 10.195 joined 14.337 6.051
    Error: eco_rehearsal.tcl, 263 no free spare of kind and2 on VDD for start_gate
    Error: eco_rehearsal.tcl, 150 net _0346_ comes straight from u_solver/det_valid: take its clamped copy

``choice_solver_input`` took an AND2 on VDD 19.7 um from the solver's ``job_start`` pin in the base and 6.1 um in
the derivative. ``refused_switched_spares`` passed over all 11 (base) and 18 (derivative) spare AND2s, which it
had put on VDD_SR, and stopped.

The same rule picks other spares on the other layout, as it should, and no file of the flow names a spare or a
place of either: the change lists name kinds and nets, and only the committed sign-off configurations name the
spare register that each layout's pick exempts in ``[frozen]``, which the signoff-config step writes afresh from
the stage's record and compares before any sign-off check runs (row 68).

The derivative's solver change joins the found bit and the ``flat`` register, which stand 65.6 um apart in its
solver, so the AND2 at their mean place is 45.0 um from ``flat`` where the base's was 24.2 um from its farthest
cell. Its slack did not move. The top change's spares come from cluster 09 beside ``measurement_dropped`` and,
for the OR2, from cluster 11, 26 um east, since the OR2's anchor lies halfway to the clk reset synchronizer. The
top's worst setup path then ends at the spare register, +175.1 ps (``csi_valid`` to ``spare_09_dff/D``), 31.1 ps
below the release's and far from the bound. Sign-off's drc sampled 37 of 184 windows of the derivative's solver
and 58 of 288 of its top, so the ECO's own area may not have been among them, while the routing check and the
router cover the whole die. The rehearsal's own record, with the runs of both layouts on the release 1.5
databases before the rule's last change, is ``runs/eco_rehearsal.rst``.

The solver's clock pin
----------------------

The derivative's ``u_solver/clk`` is reached at 195.1 ps at SS against 125.7 ps in the base. ``make
clock-paths`` traces the branch stage by stage on the final layout of the top, midpoints without derates:

=================================== ============================== ==============================
Stage at SS                         Base                           Derivative
=================================== ============================== ==============================
Root, ``clkbuf_0_clk`` (BUFx12f)    at (6.2, 97.7), out 36.4 ps,   at (146.6, 20.0), out 56.4 ps,
                                    net 137 um                     net 119 um
Branch, ``clkbuf_1_0__f_clk``       not on this branch             BUFx4 at (183.6, 28.9), out
                                                                   108.4 ps, net 4 um
Leaf, ``clkbuf_leaf_2_clk``         at (44.1, 17.6), out 87.2 ps,  at (184.5, 32.7), out 142.2 ps,
(BUFx12f)                           net 56 um, 2 loads             net 124 um, 6 loads
Root gate ``u_solver_clock_gate``   at (99.3, 18.1), CLK 93.0 ps,  at (110.1, 37.5), CLK 149.7 ps,
(ICGx2)                             out 125.3 ps                   out 194.6 ps
Solver ``clk`` pin                  125.7 ps, slew 26.4 ps         195.1 ps, slew 47.2 ps
Top's registers (min, mean, max)    225.9, 254.6, 277.4 ps         191.4, 213.3, 236.8 ps
Capture read clocks                 205.1 to 207.3 ps              210.7 to 210.9 ps
=================================== ============================== ==============================

The root gate stands where the plan puts it, in the band 1.2 um from the solver's pin, in both layouts. In the
derivative the tree builder hangs it on the leaf of the east column, 74 um east of it, together with three of the
statistics phase gates (their CLK at 146.0 to 146.6 ps) and two branch buffers of the column (145.9 and 147.7 ps):
it balanced the gate's input against the column's gate inputs, whose subtrees take the clock on to the registers
at about 213 ps. The gate has one sink behind it, the solver's pin, and the views show that pin without the
solver's own insertion, so to the builder the pin is a register at the end of a short branch, and the later leaf
brings it to within 18 ps of the top's registers' mean. In the base the gate hung on a leaf of its own in the
band, with one branch buffer, and the pin stayed 129 ps ahead of the registers' mean. Of the 70 ps between the
layouts, 20 ps is the later root, 37 ps the extra buffer level and the 124 um leaf, and 13 ps the gate's own delay
on its slower input, all of it the builder's balancing and none a fault of the branch. The slew at the pin, 47.2
ps, comes from the long leaf (38.3 ps at the gate's input), within the 100 ps limit.

Flat timing of both levels (``make own-checks``, which now reports the solver's SRAM paths and the result path
beside the capture read legs) reads, base then derivative:

=================================== ====================== ======================
Paths (worst slack)                 Setup at SS            Hold at FF
=================================== ====================== ======================
Capture read data, SRAMs to solver  +230.0, +460.1 ps      +196.1, +163.3 ps
Capture read address                +251.5, +321.2 ps      +39.5, +32.6 ps
Capture read enable                 +242.8, +285.3 ps      +141.6, +84.7 ps
Capture read gate enable            +256.7, +286.9 ps      +249.3, +187.6 ps
Solver SRAM outputs                 +290.1, +252.7 ps      +160.9, +157.5 ps
Solver SRAM inputs                  +44.4, +51.2 ps        +24.4, +28.3 ps
Result, solver to the top           +348.8, +240.4 ps      +122.0, +152.2 ps
Whole design                        +31.5, +40.8 ps        +10.2, +12.8 ps
=================================== ====================== ======================

The read clocks trail the solver's pin by 15.7 ps at SS and 7.0 ps at FF in the derivative, against 81 and 35 ps
in the base, inside the window of the plan (design review, row 60: at most 100 ps trailing at SS, at most 121 ps
leading at FF) and nearer its middle. The capture read data gained 230 ps of setup and lost 33 ps of hold, which
the read clock's 28 ps move against the pin explains; 163 ps of hold remain. The solver's own SRAM paths are
clocked inside the solver and move with its pin as a whole, so their slack is the solver's layout, not the pin.
The result path lost 108 ps of setup because the top's registers now trail the pin by 18 ps, not 129 ps, and
keeps 240 ps. No path that the specification's known risk or the read-port window concerns loses margin against
its bound by the later pin, so we did not change the tree: a change would rebuild the derivative's top from its
tree on and move margin from the capture read data back to the result path (design review, row 69).

IR margin
---------

Our own IR check took the solver as one instance on the top's grid, which ties its 41 M7 pin straps of each rail
(21 in the base) to one node, and then added the top's worst drop anywhere to the solver's worst. The derivative's
VSS 2.52% was the top's 13.53 mV at ``u_csi_mem2`` in the band plus the solver's 4.14 mV, two places that no
cell sees together, which is the flat offset in the map. The trace, the split of each rail's top-level drop
into the part below M9 and the bump lattice's part, and the scan of 63 supply and 80 ground bump origins on the
derivative are in ``runs/ir_solver_joints.rst``. The cause was the model, not the bumps, which we kept: the best
ground origin gains 0.69 mV on VSS only with the supply row moved to where VDD loses 0.30 mV.

The top's run now draws the solver's load on both rails at its joints, the vias into its M7 pins, with the
currents of the solver's own run (574 joints a rail in the derivative, 703 in the base), and the report adds the
two levels' drops pin by pin. The top's share of 2% is held at the joints and everywhere else in the top. From
the release runs, at 1.25 times the 1 GHz peak:

=========== ======== ====================================== ======================================
Layout      Rail     Release 1.5 (one load, summed)         Release 1.6 (joints, place by place)
=========== ======== ====================================== ======================================
Base        VDD      0.97% at ``u_csi_mem0``                0.97% at ``u_csi_mem0``
Base        VDD_SR   1.43% (top 0.67, solver 0.76)          2.00% at ``u_eig_mem1``, 8.62 mV in the
                                                            top and 5.35 mV in the solver
Base        VSS      2.10% (top 1.33, solver 0.77)          1.48% at ``u_eig_mem1``, 4.94 and 5.42 mV;
                                                            the band 1.33%
Derivative  VDD      1.28% at ``u_csi_mem1``                1.28% at ``u_csi_mem1``
Derivative  VDD_SR   1.06% (top 0.48, solver 0.58)          0.88% at ``u_eig_mem0``, 2.21 and 3.98 mV
Derivative  VSS      2.52% (top 1.93, solver 0.59)          1.94% at ``u_csi_mem2`` in the band; 0.97%
                                                            in the solver at ``u_cov_mem0``
=========== ======== ====================================== ======================================

The base's figures change with the script, not its layout. Its VDD_SR reads 2.00% where release 1.4 gave 1.43%:
its VDD_SR bumps land on two columns of straps (x 46.9 and 90.1 um), since a third at x 128 um would leave the
die, so the SRAM stacks on the solver's east edge are fed across 40 um of straps, which the one-node model hid.
It stays within 3%, and the base keeps its bumps as built. The derivative's worst VSS place is now in the band,
where no M7 ground strap crosses ``u_csi_mem2``, so its 5.7 mA leaves along M6. Sign-off's own IR, which models
the solver its own way, is release 1.5's on all four levels. The maps of the derivative's three rails from its
run are ``ir_landscape_VDD.png``, ``ir_landscape_VDD_SR.png`` and ``ir_landscape_VSS.png``, and the base's
``ir_VDD.png``, ``ir_VDD_SR.png`` and ``ir_VSS.png`` (blue 0 to red 21 mV).

Base against derivative
-----------------------

Every figure comes from this release's two runs. Power is standard-cell power on the final netlists at TT with
the SPEF, as ``make own-power`` gives it.

=================================== ============================= =============================
Figure                              Base (release 1.4 layout)     Landscape derivative
=================================== ============================= =============================
Outline, top                        131.328 x 211.680 um, 1.61:1  235.872 x 118.8 um, 1:1.985
                                    long side west                long side south
Die area, top                       27,799.5 um2                  28,021.6 um2 (at most 28,077.5)
Solver partition                    106.704 x 190.080 um          220.32 x 77.76 um at (1.296,
                                    at (23.328, 19.44)            38.88)
Solver starting utilization         52.9%                         62.6%
Capture SRAMs                       west column, MY               south band, two facing pairs
CSI, results, APB edges             west, east, south             south, north, east
Period of ``clk``                   1.000 ns                      1.000 ns
Setup, solver alone (SS)            +51.5 ps                      +45.5 ps
Hold, solver alone (FF)             +9.3 ps                       +12.7 ps
Setup, top alone (SS)               +119.2 ps                     +206.2 ps
Hold, top alone (FF)                +19.8 ps                      +19.3 ps
Setup, flat (SS)                    +31.5 ps; +142.5 ps at 1.111  +40.8 ps; +151.8 ps at 1.111
Hold, flat (FF)                     +10.2 ps                      +12.8 ps
Port skew at SS, solver and top     12.7 ps, 18.6 ps              12.7 ps, 15.7 ps
Cells at synthesis (sign-off)       55,631 and 3,237              55,631 and 3,237 (same netlists)
Cells placed, spares included       62,488 and 5,909              64,181 and 5,822
Placed utilization (sign-off)       58.2% and 82.1%               69.8% and 69.9%
Cell area placed (sign-off)         9,536.7 and 752.3 um2         9,623.9 and 727.6 um2
Wire length, solver and top         348,385 and 46,010 um         366,068 and 34,055 um
SLVT share (solver, top, all)       9.93%, 0%, 9.07%              10.65%, 0%, 9.76%
Peak at 1 GHz (VDD, VDD_SR)         21.574 mW (0.876, 20.697)     21.523 mW (0.554, 20.969)
Idle at 1 GHz (VDD, VDD_SR)         0.487 mW (0.374, 0.114)       0.433 mW (0.313, 0.120)
VDD_SR off at 1 GHz                 0.331 mW                      0.281 mW
Peak, idle at 900 MHz               19.433, 0.455 mW              19.387, 0.406 mW
SRAM clocks in idle                 none of 9                     none of 9
Sign-off power, solver; both levels 23.52; 34.74 mW               23.76; 34.67 mW
Latency on ``workload``             24,418 cycles                 24,418 cycles
Pivot loop                          31 cycles at every rotation   31 cycles at every rotation
Clock-pin slew at SS (solver, top)  78.0 ps, 75.4 ps              79.2 ps, 67.1 ps
``clk`` insertion at SS, top's      225.9, 254.6, 277.4 ps        191.4, 213.3, 236.8 ps
registers (min, mean, max)
Solver ``clk`` pin at SS            125.7 ps                      195.1 ps
Capture SRAM read clock at SS       205.1 to 207.3 ps             210.7 to 210.9 ps
Clock buffers of the top's tree     70 (49 BUFx12f, 13 BUFx8,     68 (34 BUFx12f, 19 BUFx8,
                                    8 BUFx4)                      15 BUFx4)
IR at 1.25 times peak, own          VDD 0.97, VDD_SR 2.00,        VDD 1.28, VDD_SR 0.88,
(joints)                            VSS 1.48%                     VSS 1.94%
IR, sign-off (solver; top rails)    0.33, 0.32%; 0.43, 0.78,      0.33, 0.34%; 0.55, 0.23,
                                    0.65%                         0.58%
Bumps (VDD, VDD_SR, VSS)            7, 8, 15 pads (104, 72, 180   8, 10, 18 pads (99, 144, 202
                                    feed points)                  feed points)
Spare cells (clusters)              728 (56) and 143 (11)         728 (56) and 234 (18)
Spare share of placed cells         1.17% and 2.42% (open)        1.13% and 4.02% (open)
Largest distance to a spare kind    15.18 um and 18.68 um         13.69 um and 19.52 um
Coverage, solver; top (lines,       99.3, 98.9%; 99.0, 98.5%      99.3, 98.9%; 99.0, 98.5%
branches)
Mutants, solver; top                26/30, 17/20; 26/30, 19/20    26/30, 17/20; 26/30, 19/20
Netlist bad inputs failed           68 of 68                      68 of 68
Equivalence, final netlists         four full proofs              four full proofs
ECO rehearsal                       41 of 41 steps, 3,001 s       41 of 41 steps, 2,939 s
Run time of the release run         6,971 s                       6,895 s
=================================== ============================= =============================

Figures of the derivative still worse than the base's, with their causes:

- Setup of the solver alone, +45.5 against +51.5 ps, on ``job_start`` to ``u_seq.phase[0]``, a control input
  whose hold chain the tree step puts in and later repairs keep; the denser solver places the sequencer farther
  from its pins. The limit is 0.
- Hold of the top alone, +19.3 against +19.8 ps, on a scan path in capture, both just over the top's 16 ps repair
  margin.
- The solver's clock-pin slew at SS, 79.2 against 78.0 ps, at ``u_jacobi.cache_v_im[380]``, in the denser solver.
- SLVT, 9.76% against 9.07%, and 1,693 more placed cells in the solver: the solver starts at 62.6% against 52.9%
  and has 5% more wire.
- Sign-off power of the solver, 23.76 against 23.52 mW, and VDD_SR's share of the peak, 20.969 against
  20.697 mW: the same longer wires.
- Own IR on VDD, 1.28 against 0.97%, and on VSS, 1.94 against 1.48%, both at the capture SRAMs in the band, where
  the derivative's straps cross the SRAMs less well than the base's column does (``runs/ir_solver_joints.rst``).
  On VDD_SR the derivative is better, 0.88 against 2.00%.
- Sign-off's drop on the top's VDD, 0.55 against 0.43%, at a clock buffer in the band.
- The capture read data's hold at FF, 163.3 against 196.1 ps, and the result path's setup, 240.4 against
  348.8 ps, from the later solver pin (above).
- The top's spare share, 4.02% against 2.42% (both open): its logic lies along 351 um of band and column.

Pictures
--------

``make pictures`` now draws both levels at 1,200 pixels on the long side with KLayout from the final DEFs: the
SRAMs and the solver partition labelled, the cells grey, the signal wires muted, no power grid, and every spare
cluster in red. The base's pictures (``toa_solver_route.png``, ``toa_top_route.png``) are of its release 1.4
layout, drawn from the base's run; the derivative's (``toa_solver_landscape_route.png``,
``toa_top_landscape_route.png``) from its run.

.. image:: toa_top_landscape_route.png
   :width: 600

.. image:: toa_solver_landscape_route.png
   :width: 600

``make congestion-picture`` runs the solver's global route again on its tree database with the routing stage's
settings and draws usage over capacity per gcell along the south edge, where the ``csi_rd_*`` pins stand
(``toa_solver_landscape_congestion.png``). The global route, the same one as the release run's first (its
congestion report hashes alike), leaves 30 gcell edges over capacity in the whole solver (M4 1, M6 29, the 29
along the eigenvector stack's east side), one in the 120 x 20 um window (M6, at the north-west corner of
``u_cov_mem0``) and none in the row of gcells on the pin edge, whose mean use is 0.27 to 0.46 of capacity by
layer. The CSI read bus crosses the grid edge without overflow. Later repair left 13 edges over capacity before
detailed routing, which ended without a fault.

.. image:: toa_solver_landscape_congestion.png
   :width: 600

What failed, and what was not run
---------------------------------

- Nothing failed in the release runs. An earlier run of both rehearsals on the release 1.5 databases
  stopped at the synthesis step, since the patch tool will not write through a symbolic link and that clone's
  build folder was one; the step now resolves the folder first (``runs/eco_rehearsal.rst``). The same use of the
  patch tool in ``make assertion-faults`` was left as it is, since CI's and the release runs' build folders are
  not links.
- The derivative's layout did not change, so the figures of the release 1.5 record hold for it, and this run
  read them again. The tree of the derivative's top was not changed (above).
- Our own IR model takes the solver's joint currents from an ideal M7. With the top's drop under the solver (up
  to 3.25 mV in the derivative and 9.62 mV in the base) some current would move to the joints nearer the bumps,
  which only a flat solve would show, and we did not run one (``runs/ir_solver_joints.rst``).
- The bump origins of the derivative were scanned on the release 1.5 databases, not in this run.
- The spare shares of both tops stay open: 2.42% in the base and 4.02% in the derivative, over 2%. No cluster
  design was tried in this release, and no layout changed.
- An ECO register is in no scan chain, as in the base's rehearsal.
