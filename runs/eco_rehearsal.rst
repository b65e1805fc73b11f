ECO rehearsal
=============

A fault found after tape-out can be mended in metal alone only if spare cells stand near the logic and a flow
can reach them without touching the base layers. ``make eco-rehearsal`` shows both on the release's own routed
databases, with two changes that the released RTL does not take (``tests/cases/eco_rehearsal/README.rst`` gives
each and why it was chosen):

- ``solver_flat_peak``, gates only: the solver's found bit (result bit 35) is cleared when the fine search had a
  zero denominator (``flat``). One spare AND2 joins the D pin of ``u_detect.result[35]`` and the QN of
  ``u_detect.flat``.
- ``top_strays_after_reset``, a register with its clock and reset: stray CSI beats before the first
  ``csi_first`` after a reset no longer count in DROPPED. A spare register holds ``awaiting_first``, set
  synchronously from the clk domain's reset synchronizer through a spare OR2 and cleared on a restart through a
  spare NOR2; a spare AND2 joins its QN into the D of ``u_capture.measurement_dropped``. Its clock is the
  ungated leaf of that register.

How it works
------------

Each change has an RTL patch, which make applies to a copy of the unit, and a change list: a Tcl script that
names spares by kind and the nets that their pins join, never a netlist. ``flow/eco_rehearsal.tcl`` reads the
routed ``6_final.odb`` of the level, anchors each spare at the mean place of the cells it joins and takes the
nearest free spare of its kind, refuses a net that comes straight from the solver's pins (a top ECO may read a
solver output only behind its clamp), takes the spare's pins off its tie, reconnects only the touched nets, and
routes them incrementally: global routing in incremental mode, the touched nets' wires destroyed, detailed
routing. No cell is added, removed, moved or resized, and the fill stays. The stage then extracts, writes the
ECO's DEF, netlist and SPEF, and the GDS is merged as the Makefile merges the release's.

A spare is eligible only if its power pin is on its level's own rail, read from the database: VDD in the top and
VDD_SR in the solver (``ECO_RAIL``). A top change can then never take a spare on VDD_SR, whose function would
die with the solver. Every standard cell that a change joins must be on that rail too, or the stage stops and
names it. A pin of a hardened block (the solver, in the top) is exempt, since its inputs are fed across its
edge, and it counts in the anchor at its own pin shape rather than at the block's centre. The record gives each
picked spare's supply.

``make VARIANT=landscape eco-rehearsal`` runs the same changes and checks on the derivative's databases
(``toa_solver_landscape``, ``toa_top_landscape`` under ``ECO_BASE``) into ``build/eco_rehearsal_landscape``. The
top's ECO then takes the derivative's solver GDS, LEF and Liberty, and the ECO's sign-off configuration is made
from the derivative's own level configuration. ``make VARIANT=rf64 eco-rehearsal`` does the same on the memory
derivative (``toa_solver_rf64``, ``toa_top_rf64``) into ``build/eco_rehearsal_rf64``, with its own RTL list, in
which the patched ``toa_detect.sv`` and ``toa_capture.sv`` are shared with the base, and its own SRAM models in the
netlist simulations (``fakeregfile_64x64``, ``fakeram7_256x32``).

Checks of each change, every one a step of ``make eco-rehearsal``:

- DEF compare (``scripts/eco/def_compare.py``): every base instance keeps its master, status, place and
  orientation, and none is added or removed.
- GDS compare (``scripts/eco/gds_compare.py``): every layer below M1 is the base's, shape for shape, and so is
  every placement of a library cell. The line is drawn under M1: the kit's layer map puts the routing on M1 to
  M9 and V1 to V9, and everything else is base (wells, fins, gate, gate cut, active, both implants, the local
  interconnect LIG and LISD, the contact V0, SDT, the threshold layers, the boundary), 17 layer and datatype
  pairs in these GDS files. M1 belongs to the routing because each via onto an ASAP7 pin brings its own M1 pad,
  but the router draws no other M1, so a cell's own M1 and the block's M1 rails are held with the base.
- Both compares must fail on a copy of the ECO's layout with one cell moved by 216 database units
  (``tests/cases/eco_rehearsal/moved_cells.txt``), and name that cell.
- The patched RTL is synthesized, and the ECO's final netlist, with its free spares taken off a copy, is proved
  equal to it in the project's two steps; the release's own netlist must fail the same proof at the patched
  register.
- A directed bench (``tests/netlist/eco_flat_peak_tb.sv``, ``eco_strays_tb.sv``) passes on the ECO's netlists
  and must fail on the release's with its own line; the power-cycle bench runs on the ECO's netlists.
- ``signoff run --only`` routing, drc, lvs, slack, electrical and frozen, each with its own ``--out``, on a
  configuration of the patched copy at 1.000 ns: the level's own configuration with the patched RTL, the ECO's
  files and a ``[frozen]`` table on the base that keeps base_layers, logic (but the patched register and the
  spare registers used), pins and outline. These configurations are committed in ``signoff/eco/``, the
  derivative's with ``_landscape`` in their names, with the release's build folder as ``$base``. The rehearsal
  writes a fresh copy of each, fails where the committed one differs, and passes ``-D base=ECO_BASE``.
- Once for each layout, three change lists of the top that only try the spare choice: ``refused_unclamped.tcl``,
  which reads the solver's ``det_valid`` ahead of its clamp, and ``refused_switched_spares.tcl``, which first
  moves every spare AND2 of the top onto VDD_SR, must stop the stage with their own messages, and
  ``choice_solver_input.tcl``, which gates the solver's ``job_start``, must take a spare on VDD within 20 um of
  the solver's pin.
- Our own clock-pin slew check on both levels at every corner and mode, with the ECO's level from the ECO,
  since a spare register joins a clock leaf and the change reroutes it.

Release 1.4 run
---------------

``make eco-rehearsal`` ran in the clean checkout of the release run (commit 5bdaac5) on the final databases that
it had built, from 07:34:19 to 08:24:56 UTC (3,037 s), beside that run's sign-off, and ended
``make eco-rehearsal passed``: all 37 steps passed. The base's sign-off figures are those of the same run.

================================ ============================== ==============================
Figure                           ``solver_flat_peak``           ``top_strays_after_reset``
================================ ============================== ==============================
Spares used                      ``spare_36_and2``              ``spare_05_dff``, ``spare_05_or2``,
                                                                ``spare_00_nor2``, ``spare_00_and2``
Distance, spare to its anchor    12.3 um                        17.7 to 22.0 um
Distance to the farthest cell    24.2 um                        28.4 to 28.5 um
joined (Manhattan)
Nets touched                     4 (1 new)                      10 (4 new)
Nets rerouted beyond those       0                              0
Wire added, M2 to M7 (um)        -0.3, +5.7, +9.2, +15.8, 0, 0  +9.6, +31.1, +2.6, +45.0, +4.6,
                                                                +7.9
Vias added                       5                              47
Sign-off setup, base to ECO      +51.5 to +51.5 ps              +119.2 to +107.9 ps
Sign-off hold, base to ECO       +9.3 to +9.3 ps                +19.8 to +19.8 ps
DEF and GDS compares             0 differences                  0 differences
Moved-cell case                  both compares fail             both compares fail (1 moved,
                                                                2 GDS differences)
Proof, ECO against patched RTL   full proof, both steps         full proof, both steps; the spare
                                                                register pairs with
                                                                ``awaiting_first``
Proof, release against patched   not equivalent at              no answer: ``awaiting_first`` has
RTL                              ``u_detect.result[35]``        no partner, the points differ at
                                                                ``measurement_dropped``
Directed bench, ECO; release     passes; fails (found is 1      passes; fails (DROPPED 2, not 1)
                                 with a flat fine peak)
Power-cycle bench on the ECO     passes, 1,007 of 1,007 bits    passes, 1,007 of 1,007 bits known
                                 known
Sign-off checks                  routing, drc, lvs, slack,      routing, drc, lvs, slack,
                                 electrical, frozen: all pass   electrical, frozen: all pass
Run time                         1,811 s                        1,212 s
================================ ============================== ==============================

The change lists place each spare of the top's change by its own anchor, so the register and OR2 came from
cluster 05 at the south end of the west column and the NOR2 and AND2 from cluster 00, 28 um north: the stage
picks spares one by one and does not keep a change inside one cluster. The top's setup fell by 11.3 ps on the
ECO's new wires and stays far from its bound. ``refused_unclamped`` stopped the stage in 1 s with its message
that ``det_valid``'s net comes straight from the solver.

What the rehearsal leaves out:

- The ECO register is in no scan chain. The scan test covers none of its pins' faults, none of its three
  gates' faults, and none of the two base cells whose only path now leads through it (the case notes list
  them).
- Sign-off's drc samples windows of each die (62 of 308 in the top), so the ECO's own area may not have been
  among them; sign-off's routing check and the router, which cover the whole die, are clean.
- In release 1.4 the ECO's sign-off configuration was written at make time from the level's own and not
  committed. It is committed in ``signoff/eco/`` since release 1.5's records.
- The proof of the ECO's netlist takes its free spares off a copy; the project's own equivalence of the
  release's netlists keeps them (``spares_1_4.rst``).

Release 1.5 runs
----------------

We ran both layouts' rehearsals side by side from one clone of commit 9193252 (release 1.5) with the flow
changes of this record, on the signed-off release 1.5 databases of the two release runs, with ``THREADS=4``:

- the derivative, ``make VARIANT=landscape eco-rehearsal`` with ``ECO_BASE`` on the build folder of its release
  run, 14:32:17 to 15:21:24 UTC (2,947 s), ended ``make eco-rehearsal passed`` with all 37 steps passed;
- the base, ``make eco-rehearsal`` with ``ECO_BASE`` on the build folder of its release run, 14:32:19 to
  15:22:39 UTC (3,020 s), ended ``make eco-rehearsal passed`` with all 37 steps passed.

The base's layout is release 1.4's, and its run gave every figure of the table above again, spare for spare and
to the tenth of a picosecond, with step times of 1,812 s and 1,195 s. Its committed configurations matched the
fresh copies byte for byte. Both runs read the release folders only: when they ended, no file in those folders
had changed since the runs began.

A first start of both runs stopped at the synthesis step, because patch will not write its output through a
symbolic link and the clone's ``build`` was a link (``Can't create file ... Too many levels of symbolic
links``). The step now resolves the output folder first, and both runs were started again from empty folders.

The derivative:

================================ ============================== ==============================
Figure                           ``solver_flat_peak``           ``top_strays_after_reset``
================================ ============================== ==============================
Spares used                      ``spare_52_and2``              ``spare_09_dff``, ``spare_09_nor2``,
                                                                ``spare_11_or2``, ``spare_09_and2``
Supply of the spares             VDD_SR                         VDD, all four
Distance, spare to its anchor    10.6 um                        4.7 to 13.8 um
Distance to the farthest cell    45.0 um                        4.4 to 34.5 um
joined (Manhattan)
Nets touched                     4 (1 new)                      10 (4 new)
Nets rerouted beyond those       0                              0
Wire added, M2 to M7 (um)        +3.0, +23.5, +21.6, +13.0,     -0.2, +14.2, +20.1, +6.6, +46.9,
                                 +5.1, +1.9                     +8.4
Vias added                       24                             34
Sign-off setup, base to ECO      +45.5 to +45.4 ps              +206.2 to +175.1 ps
Sign-off hold, base to ECO       +12.7 to +12.7 ps              +19.3 to +19.3 ps
DEF and GDS compares             0 differences                  0 differences
Moved-cell case                  both compares fail (1 moved,   both compares fail (1 moved,
                                 2 GDS differences)             2 GDS differences)
Proof, ECO against patched RTL   full proof, both steps         full proof, both steps; the spare
                                                                register pairs with
                                                                ``awaiting_first``
Proof, release against patched   not equivalent at              no answer: ``awaiting_first`` has
RTL                              ``u_detect.result[35]``        no partner, the points differ at
                                                                ``measurement_dropped``
Directed bench, ECO; release     passes; fails (found is 1      passes; fails (DROPPED 2, not 1)
                                 with a flat fine peak)
Power-cycle bench on the ECO     passes, 1,007 of 1,007 bits    passes, 1,007 of 1,007 bits known
                                 known
Sign-off checks                  routing, drc, lvs, slack,      routing, drc, lvs, slack,
                                 electrical, frozen: all pass   electrical, frozen: all pass
Run time                         1,764 s                        1,170 s
================================ ============================== ==============================

The spares differ from the base's because the layouts do, while the rule that picks them is the same. The
derivative's found bit and ``flat`` register stand 65.6 um apart (Manhattan) in its solver, so the AND2 at their
mean place is 45.0 um from ``flat``, where the base's was 24.2 um from its farthest cell. In the top, three
spares came from cluster 09 in the south band beside ``measurement_dropped``, and the OR2 came from cluster 11,
26 um east, because its anchor lies halfway to the clk reset synchronizer at x = 193 um. The top's worst setup path now ends at the spare
register::

    setup/func/SS  0.17507 ns (at least 0), csi_valid to spare_09_dff/D

That is 31.1 ps below the release's 206.2 ps and far from the bound. ``refused_unclamped`` stopped the stage
in 1 s with its message (``net _0346_ comes straight from u_solver/det_valid``). Sign-off's drc sampled 37 of
184 windows of the derivative's solver and 58 of 288 of its top.

The first form of the supply guard, which held a spare to the supply of the cells it joins, was seen to act on
scratch copies of the derivative's databases, outside the repository, in which one power pin was moved with the
database API. With ``spare_09_dff``'s VDD pin on VDD_SR, the top's stage
skipped it and took ``spare_10_dff`` (23.7 um from its anchor, supply VDD)::

    spare spare_09_dff skipped for awaiting_first: its power pin is on VDD_SR, not VDD

With ``spare_52_and2``'s pin on a new net VDD, the solver's stage took ``spare_47_and2`` on VDD_SR. Both stages
then stopped at the router's marker on the moved pin, which now shorts the rail it sits on. With the VDD pin of
``u_capture.measurement_dropped`` on VDD_SR, the stage stopped before any change::

    the cells that awaiting_first joins are on more than one supply: VDD (clkbuf_leaf_5_clk, rebuffer1143,
    u_capture._0700_, u_rst_sync_clk.rst_n_out$_DFF_PN0_); VDD_SR (u_capture.measurement_dropped$_SDFF_PP0_)

After these runs the rule was changed to the level's own rail, with block pins exempt and anchored at their
shapes (design review, rows 66 and 67), the three spare-choice cases and the clock-slew step were added, and the
rehearsal was run again in the release 1.6 run (``runs/landscape_1_6.rst``). The two changes join no block pin
and only cells on their level's rail, so the rule picks the same spares.
