Release 1.5: the base and the landscape derivative
==================================================

Release 1.5 keeps release 1.4's design as built (the base) and adds the landscape derivative: the same RTL,
synthesis netlists, constraints and testbench, laid out on a 2:1 outline with its long side south for another
SoC slot (``doc/landscape.rst``; the specification's Floorplan section, Landscape derivative). Both are built
from one set of flow scripts: ``make`` builds the base, ``make VARIANT=landscape`` the derivative.

We cloned commit a5f8869 twice into empty folders, each with a copy of the locked limits beside it, and ran
with an empty ``HOME``, a bare ``PATH`` and no build folder, side by side:

- the base: ``make signoff views base-identity SIGNOFF_FLAGS=--record``, 12:38:54 to 13:46:30 UTC
  (4,056 s), ended ``make signoff passed`` and every line of ``base-identity`` OK;
- the derivative: ``make VARIANT=landscape signoff views SIGNOFF_FLAGS=--record``, 12:38:54 to 13:44:17
  UTC (3,923 s), ended ``make signoff passed``.

Both levels of each ended with SIGNOFF PASS with ``clk`` at 1.000 ns. After the runs, in the same folders,
``make port-budgets port-budgets-cases``, ``make clock-insertion`` and ``make pictures`` (with
``VARIANT=landscape`` in the derivative's) measured the port slack, the clock insertion and drew the pictures
below. The release commit adds to a5f8869 only these records (``runs/``), ``doc/`` and the README, so every
design input is byte for byte the one that these runs built.

An earlier pair of the same runs, on commit 3880dc0, passed everything but the derivative's proof of its final
netlists, which stopped at once: the proof took its synthesis hints from the derivative's layout folder, which
holds only a copy of the synthesis netlist (``toa_solver: no synthesis hints in build/toa_solver_landscape/
stages``). Commit 8831d8a takes the hints from the synthesis folder. The first start of the runs above on
a5f8869 stopped 40 minutes in when the disk filled (``No space left on device`` in sign-off's checks); the build
folders of earlier sessions were removed and both runs started again from empty folders. The runs above are
those whole runs. The figures of the earlier pair on 3880dc0 were the same wherever both runs read them.

Base: release 1.4 kept as built
-------------------------------

``make base-identity`` compares the base's files with the SHA-256 of release 1.4's run
(``runs/release_1_4.sha256``), and every one matched::

    build/toa_solver/1_synth.v: OK
    build/toa_solver/2_floorplan.def: OK
    build/toa_solver/6_final.def: OK
    build/toa_solver/6_final.gds: OK
    build/toa_solver/toa_solver.lef: OK
    build/toa_top/1_synth.v: OK
    build/toa_top/2_floorplan.def: OK
    build/toa_top/6_final.def: OK
    build/toa_top/6_final.gds: OK
    build/views/lef/toa_top.lef: OK
    build/views/lef/toa_solver.lef: OK

It was seen to fail on a copy of the list with one digit changed (``build/toa_solver/1_synth.v: FAILED``). The
base's layout is release 1.4's, so every figure of ``release_1_4.rst`` holds for it, and this run read the same
sign-off figures, own checks and simulations (the table below).

The verdicts::

    SIGNOFF PASS toa_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS toa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Derivative
----------

Outline 235.872 x 118.8 um (28,021.6 um\ :sup:`2`, at most 28,077.5), width over height 1.9855, long side south,
the solver 220.32 x 77.76 um at (1.296, 38.88). The target check in the run (``make VARIANT=landscape targets``)::

    PASS  aspect         die 235.872 x 118.800 um, width over height 1.9855 (2, long side south)
    PASS  pins           274 ports on their edges
    PASS  orientation    5 macros, R0 or MY
    PASS  pins           386 ports on their edges
    PASS  utilization    placed 67.2%, flow starts at 53% (target 53%), the derivative's outline starts at 62.6%

The target check's new rules were seen to fail on the first floorplan's placed DEFs: the solver's pins (``det_data``
on the north edge), the top's orientation (four capture SRAMs in R270) and pins (scan ports on the west edge).

Both synthesis netlists of the derivative are copies of the base's, byte for byte release 1.4's (SHA-256
2298c5eae16d97b9 and d532e0193a6a90cb). The derivative's files:

===================================== ===================
File                                  SHA-256 (16 digits)
===================================== ===================
toa_solver_landscape/1_synth.v        2298c5eae16d97b9
toa_solver_landscape/2_floorplan.def  84a7eb32e5412a6f
toa_solver_landscape/6_final.def      a26dc3c6a77f5be9
toa_solver_landscape/6_final.gds      f23fdd8c3a1a007e
toa_solver_landscape/toa_solver.lef   5fd09936a08b623d
toa_top_landscape/1_synth.v           d532e0193a6a90cb
toa_top_landscape/2_floorplan.def     d8d43c92236a4b10
toa_top_landscape/6_final.def         bea6bdc67c449680
toa_top_landscape/6_final.gds         27d0dd0e5e4b575c
views_landscape/lef/toa_top.lef       b693119714400dbe
===================================== ===================

Steps of the derivative's run
-----------------------------

=================================== ===========================================================================
Step                                Result
=================================== ===========================================================================
``signoff`` on the solver           ``SIGNOFF PASS toa_solver_landscape: 28 passed``
``signoff`` on the top              ``SIGNOFF PASS toa_top_landscape: 29 passed``, its levels check on the
                                    derivative's solver run
Target check                        both levels pass (above)
Spare check and its bad cases       ``SPARES PASS`` solver; ``SPARES OPEN`` top, the listed share; the four
                                    bad DEFs fail
Own checks at 1 GHz                 ``own checks passed``: SLVT, power by window, IR with maps, clock slew,
                                    flat timing in every mode
Power and flat timing, 900 MHz      both pass
Netlist simulations                 scan (8 chains), reset-X, power cycle (the engine's outputs unknown while
                                    VDD_SR is off, isolation watched), ``rst_n`` alone, 68 of 68 bad inputs
                                    failed as required, pivot start
View check                          ``views-check passed``, 23 files in ``build/views_landscape``
Equivalence of the final netlists   four full proofs, ``equivalence of the final netlists passed``
=================================== ===========================================================================

The verdicts and goals::

    SIGNOFF PASS toa_solver_landscape: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS toa_top_landscape: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's limiting items on the derivative::

    toa_solver_landscape  setup/func/SS  0.045459 ns, job_start to u_seq.phase[0]$_SDFFE_PP0P_/D
    toa_solver_landscape  hold/func/SS   0.034865 ns, csi_rd_data[196] to u_cov.data_word[196]$_DFF_P_/D
    toa_solver_landscape  ir drop/VDD_SR 0.33014 % (at most 0.8), VSS 0.33657 %
    toa_top_landscape     setup/func/SS  0.20625 ns, u_power.u_core.solver_available$_SDFFE_PP0P_/QN to u_solver/det_ready
    toa_top_landscape     output_setup   0.22394 ns, u_result.res_data[17]$_SDFF_PP0_/QN to res_data[17]
    toa_top_landscape     ir drop/VDD 0.55043 %, VDD_SR 0.22814 %, VSS 0.57957 % (at most 1.6)
    toa_top_landscape     port_skew/func/SS/clk 0.015743 ns (at most 0.05)

Base against derivative
-----------------------

Both columns come from this release's two runs; the base's figures are release 1.4's, since its layout is.
Power is standard-cell power on the final netlists at TT with the SPEF, as ``make own-power`` gives it.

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
IR at 1.25 times peak, own          VDD 0.97, VDD_SR 1.43,        VDD 1.28, VDD_SR 1.06,
                                    VSS 2.10%                     VSS 2.52%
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
Run time, ``make signoff views``    4,056 s              3,923 s
=================================== ============================= =============================

The derivative meets every target that the base meets: ``clk`` at 1.000 ns at SS on both levels and flat, hold
at FF in every mode, the peak at 1 GHz 21.523 mW against at most 23.4 mW, idle 0.433 mW against at most 0.92 mW
and 2.01% of the peak, no SRAM clock toggling in idle, the latency 24,418 cycles against at most 27,000, the pivot
loop 31 cycles, the solver 55,631 cells at synthesis, SLVT 9.76% against 25%, clock-pin slew 79.2 ps against 100
ps, IR at most 2.52% against 3% a rail, and sign-off's IR within 0.8% in the solver and 1.6% at the top. The
spare share of its top, 4.02%, is over its bound of 2% and listed open (``own:spare_share_toa_top_landscape``).

Figures of the derivative worse than the base's, with their causes:

- Setup of the solver alone, +45.5 ps against +51.5 ps. The limiting path is a control input, ``job_start`` to
  ``u_seq.phase[0]``, one of the inputs whose hold chains the tree step puts in and later repairs keep
  (``SOLVER_KEPT_PORTS``). On the first floorplan's solver the same kind of path (``det_ready`` to
  ``u_seq.phase[1]``) read +39.6 ps with the sequencer's registers clocked 47 ps earlier than in the base; we did
  not tune the solver's tree for it. The limit is 0.
- Hold of the top alone, +19.3 ps against +19.8 ps, on a scan path from Q to SI in capture
  (``u_capture.job_half`` to ``u_capture.fill_half``), against one in the registers in the base, both just over
  the top's 16 ps repair margin. The limit is 0.
- The solver's clock-pin slew at SS, 79.2 ps against 78.0 ps, at ``u_jacobi.cache_v_im[380]``; the limit is
  100 ps.
- SLVT, 10.65% of the solver's cells against 9.93%, and 1,693 more placed cells in the solver, in the denser
  solver (62.6% against 52.9% at the start, 69.8% placed) with 5% more wire; we did not break the extra
  repair cells down. The limit is 25%.
- Sign-off power of the solver, 23.76 against 23.52 mW, and VDD_SR's share of the peak, 20.969 against
  20.697 mW: the same longer wires.
- Own IR at 1.25 times peak on VDD, 1.28% against 0.97%, and on VSS, 2.52% against 2.10%. The top's part rose
  (VDD 8.96 against 6.82 mV, VSS 13.53 against 9.32 mV), and its worst points lie at the capture SRAMs in the
  band (VDD at ``u_csi_mem1``, 81.3, 19.1 um; VSS at ``u_csi_mem2``, 138.5, 18.7 um). The band's only supply
  and ground bumps are one row each, the supply row over its lower half and the ground row over its upper 14 um,
  while the base's SRAMs stood beside a column of pads of each rail. We tried no other origin. The limit is 3%.
  Sign-off's drop at the peak is within its limits on every rail.
- Sign-off's drop on the top's VDD, 0.55% against 0.43%, at a clock buffer in the band (69.2, 33.8 um); the
  limit is 1.6%.
- The solver's ``clk`` pin at SS, 195.1 ps against 125.7 ps, a plain sink of the top's tree behind the root
  gate in the band; we did not trace why the tree reaches it later. The capture SRAMs' read clock trails the pin
  by 15.7 ps, within the 100 ps that the read-port budget allows at SS (design review, row 60), and the solver's
  port budgets count from its own registers, so its sign-off does not see it.
- The top's spare share, 4.02% against 2.42%, and 18 clusters against 11: the top's logic lies along 351 um of
  band and column against 330 um in the base, and a cluster reaches 40 um of a band at a time.

Findings of the release 1.4 review
----------------------------------

The top's clock tree
~~~~~~~~~~~~~~~~~~~~

In release 1.4 the top's tree came out with 70 buffers, 49 of them BUFx12f, against 67 with 31 in release 1.3,
and idle power rose from 0.448 to 0.487 mW. We traced it on both releases' databases:

- The sizes are the tree builder's own: the count right after ``clock_tree_synthesis`` equals that of the final
  DEF in both releases, so no repair resizes a tree cell.
- The spares are not the cause. No spare clock pin is on a clock net (each is on its cluster's tie), the clock
  sinks are the same (868 on ``clk``, 106 on ``pclk``), the common sinks moved a median of 0.35 to 1.35 um, and
  deleting all 143 spares and their ties just before the tree gave 48 BUFx12f in place of 49.
- The cause is the builder's timing-driven pass. Before the tree the constraints count the port budgets from the
  ideal clock edge (only the SDC read after the tree takes the built tree's mean as the reference), so every
  output looks a whole insertion late (``csi_ready`` -202 ps, ``res_data`` -42 to -97 ps) and every input misses
  hold by as much (``u_solver/scan_in[2]`` -324 ps), and the pass buys latency for them with its largest buffers.
  With the pass off, both releases' trees cost about 0.142 mW; with it, 0.141 mW on 1.3 and 0.186 mW on 1.4.
- What tipped release 1.4: the solver's clock pin in its views fell from 9.66 to 2.36 fF at SS, because the
  solver's root buffer now stands at its pin. Restoring only that capacitance on release 1.4's placement gave
  34 BUFx12f of 74. The branches that grew were the ungated trunk (13 BUFx12f against 5), the snapshot gate's 179
  sinks (7 against 1) and ``pclk`` (5 against 1).

The fix removes the cause: a level named in ``TREE_UNTIMED_PORTS`` builds its tree with its ports untimed
(``flow/cts.tcl``), and the SDC read after the tree restores them. The derivative's top takes it. On the base,
as an experiment that the release does not take (the base stays as built), it gave 80 buffers (40 BUFx12f, 18
BUFx8, 22 BUFx4) and idle 0.414 mW against 0.487 mW, with the top's setup +170.2 against +109.0 ps in the layout's
own timing. On the derivative's layout, with the routed SPEFs:

=================================== ============================= =============================
Top of the derivative               Ports timed (before)          Ports untimed (release)
=================================== ============================= =============================
Tree buffers                        63: 31 BUFx12f, 25 BUFx8,     68: 34 BUFx12f, 19 BUFx8,
                                    7 BUFx4                       15 BUFx4
Idle at 1 GHz, standard cells       0.429 mW                      0.433 mW
Peak at 1 GHz, standard cells       21.516 mW                     21.523 mW
Setup, top alone (sign-off, SS)     +119.1 ps                     +206.2 ps
Hold, top alone (sign-off, FF)      +19.6 ps                      +19.3 ps
=================================== ============================= =============================

On the derivative the fix gains no idle power: its tree with the ports timed came out small already (31
BUFx12f of 63), and untimed it is 4 uW more in idle, within 1%. It gains 87 ps of the top's setup. The "before"
column is the layout of the same scripts without the setting, from ``make VARIANT=landscape own-power`` with the
final SPEFs and the quick sign-off runs on it; the "after" column is this release run.

Port budgets
~~~~~~~~~~~~

The integration notes' port budgets were the constraints' figures, with no measurement behind them. ``make
port-budgets`` now measures the worst setup at SS and hold at FF of each port group against its budget in every
mode, on the top's final netlist and SPEF, one mode and corner a session, and ``make port-budgets-cases`` runs
it on four bad inputs (a pattern that matches no port, a port in no group, a report without a group's hold
line, a negative slack), each of which stopped it. Both ran after the release runs in both folders; every group
meets its budget in both, and the figures stand in the integration notes (Port budgets).

The ECO rehearsal's configurations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

They are committed in ``signoff/eco/`` with the build folder as a variable (``[vars] base``). The rehearsal's
signoff-config step writes a fresh copy with ``scripts/eco/signoff_config.py`` and fails where the committed file
differs; it was seen to fail on a one-character edit, on a layout that used another spare and on a missing
file. No rule of ``signoff`` stops committed configurations, but one shapes them: included files cannot override
each other (``design is already set, to another value, by an included file``), so each committed file repeats
its level's configuration and must be renewed when that changes. The rehearsal itself was not run again in
release 1.5: the base's databases are release 1.4's.

Runs that decided the floorplan
-------------------------------

Each run below was a clean layout of one level of the derivative from the commit's scripts at eight threads,
read at placement, global route and the end. The plan's first version (``doc/landscape.rst``) had the capture
SRAMs lying flat in a south band 16.2 um high under a solver of 218.592 x 88.56 um.

- Solver, first version, three floorplans. With the SRAM stacks in the middle and the scan SRAM east of them,
  global routing left 146 gcell edges over capacity around the pin channel and the 17 um band below the stacks
  (the base has one). With the stacks in the north-east corner and the scan SRAM west of them, the sequencer sat
  80 um from its control pins and their fixed hold chains fell to +2.5 ps at FF after routing. With every SRAM
  against the north edge, the scan SRAM in the north-east corner and the stacks 20 um west of it, the layout's
  own timing read +32.5 ps of setup at SS and +14.7 ps of hold at FF, six edges over capacity with free tracks,
  no router fault; ``signoff run --only slack,electrical`` read +39.6 ps and +14.5 ps and passed. That
  arrangement stands in the second version.
- Top, first version. Turned R270, the capture SRAMs' M4 pins end 24 nm from the ends of their own M4 supply
  bars. Left where they fell, 632 of the 840 pins had no access point and the router stopped. Lifted 16 nm onto
  the M4 tracks, routing ended with 1,009 faults, 1,000 of them at the SRAMs' pin edges (548 M4 spacing, 208
  end-of-line keep-out, 104 end-of-line, 64 corner, 40 shorts on M4, 45 V4 cut spacing; the router's lines are
  in ``tools/excerpts/landscape_flat_srams.txt``), and extraction stopped. Short stubs drawn on each pin broke
  two other rules (2,520 faults). The SRAMs must stand upright, and the plan's second version stands them in
  two facing pairs in a band of 35.64 um.
- Both levels, second version. The solver (220.32 x 77.76 um, 62.6% at the start) closed at its first layout:
  +36.6 ps of setup at SS in the layout's own timing, +12.8 ps of hold at FF, 13 global-route edges over capacity
  along the eigenvector stack's east keep-out, no router fault; sign-off's slack read +45.5 ps and +12.7 ps. The
  top read +119.1 ps and +19.6 ps at sign-off with no router fault.
- The top's tree, before and after building it with the ports untimed (``TREE_UNTIMED_PORTS``, above), on the
  second version: 63 buffers (31 BUFx12f, 25 BUFx8, 7 BUFx4) and 68 (34, 19, 15); idle standard-cell power at
  1 GHz 0.429 mW and 0.433 mW (``make VARIANT=landscape own-power`` with the final SPEFs of each layout).

Pictures and IR maps
--------------------

The derivative's final layouts from this run (each spare cluster ringed in red) and the IR maps of its three
rails at 1.25 times the peak (``make VARIANT=landscape own-ir``; blue 0 to red 21 mV). The base's pictures and
maps (``toa_*_route.png``, ``ir_*.png``) are release 1.4's, whose layout this is.

.. image:: toa_solver_landscape_route.png
   :width: 440

.. image:: toa_top_landscape_route.png
   :width: 440

.. image:: ir_landscape_VDD.png
   :width: 300

.. image:: ir_landscape_VDD_SR.png
   :width: 300

.. image:: ir_landscape_VSS.png
   :width: 300
