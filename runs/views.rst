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
============================================ ==========================================================

A driver without a load has no wire and no SPEF net, so the check counts it and passes it: 4 in the
top (``u_solver/det_data[39:36]``, which the result register replaces by the job sequence) and 87 in
the solver (unused adder outputs and the top 16 read bits of the eigenvector SRAMs).

What the views rest on
----------------------

- The SRAMs have a typical Liberty only, taken at every corner with the SDC's 10% derate, and no GDS
  (empty cells in both streams). Timing through them is an estimate.
- The top's Liberty models the functional mode only. It is built on the solver's own extracted
  Liberty, carries leakage but no internal power, and leaves out the exceptions with ``-to``.
- The LEF abstracts carry no antenna data.
- The check reads the three mode SDCs in one session, one after another.
