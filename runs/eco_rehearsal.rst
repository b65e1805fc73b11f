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
  spare registers used), pins and outline.
- Once for both, the change list ``refused_unclamped.tcl``, which reads the solver's ``det_valid`` ahead of its
  clamp, must stop the stage.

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
- The ECO's sign-off configuration is written at make time from the level's own, not committed.
- The proof of the ECO's netlist takes its free spares off a copy; the project's own equivalence of the
  release's netlists keeps them (``spares_1_4.rst``).
