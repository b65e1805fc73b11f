First placement of both levels
==============================

Both levels were placed from the RTL of 00:35 and 00:38: the solver alone (run ``solver_p3``),
then the top with the solver as a hardened block, timed through the solver's early abstract
(run ``top_p2``). Timing is at SS with ideal clocks, the SDC's uncertainty and 5% derates, scan
flops swapped and chains stitched. No clock tree, routing or hold repair has been run yet.

.. image:: toa_solver_place.png
   :width: 200

.. image:: toa_top_place.png
   :width: 200

Outlines
--------

- The solver's cells take 12,451 um2 at scan flop size and its SRAMs 1,826 um2. At 53% that is
  26,940 um2, and the top whose north-east rectangle holds it is 148.6 um wide, so the solver
  is 123.984 x 218.160 um. Placement reported 53.2% utilization of its rows.
- The top is 148.608 x 239.760 um (1.61:1, long side west). Its own cells (560 um2) and the
  capture SRAMs (1,124 um2) use the 20 um west column and 15 um south band at about 10%,
  because those widths are set by the plan and not by the top's area. All cells and macros
  of both levels fill 45.9% of the top's core.
- The regfile stacks stand 67.2 um tall on the scan SRAM at the solver's south-east corner,
  with a 10.08 um channel between them, 111.4 um in all.

Solver paths
------------

Worst slack +35 ps, TNS 0, with 16.0% SLVT (the record "SLVT in the solver's placement repair" says why).
The three groups nearest the limit:

============================================ ====================================== ==========
Path                                         What limits it                          Slack (ps)
============================================ ====================================== ==========
``u_cov_mem1`` to ``u_cov.buffer_*``         SRAM read (240 ps), then full adders    +35
``u_jacobi.u_pivot.engine_step`` onwards     three CORDIC steps, 41 to 44 cells      +36
``cfg_threshold`` to ``u_detect``            120 ps input budget, then the compare   +22
============================================ ====================================== ==========

The SRAM read time includes the 10% derate of its typical view. The third row is from the run
of 00:40 (``solver_slvt``), where it was the worst path.

For the RTL owners:

- ``u_cov``: the covariance SRAM's read data goes straight into the adder tree. A register on
  ``rdata`` would leave the SRAM path with one gate and give the tree a full cycle. The clock
  tree will move the SRAM clock against the flops, so this path will get worse, not better.
- ``u_jacobi.u_pivot``: the pivot loop has no margin on LVT and RVT (-202 ps). The plan's
  fallback of two micro-rotations a cycle would remove the SLVT need there.
- ``u_detect``: ``cfg_threshold`` is held for the whole job. Registering it inside the solver
  would take the compare off the port budget.

Top paths
---------

The placer put the registers, sequencer, result, statistics and synchronizers in the south
band, and 567 of the 730 capture cells in the west column, without fences.

Worst slack +59 ps, TNS 0, no SLVT. The worst paths run from ``u_capture.job_threshold`` into
the solver's ``cfg_threshold`` pins, whose setup time in the abstract comes from the
``u_detect`` compare above. The next group (``u_stats.latency`` to ``u_regs.u_core.latency_max``)
has 90 ps.

Not checked
-----------

Hold, clock skew, routing congestion and IR drop wait for the clock tree and routing. The SRAM
paths rest on typical-only views derated by 10% and are estimates, as are the top's solver
paths, which rest on the abstract.
