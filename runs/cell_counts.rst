Cell counts at scan flop size
=============================

We count the cells of each level after the scan swap in the floorplan step, so every
plain flop is counted as the SDFH flop it becomes. Units are the first level of the instance
path, which synthesis keeps for every unit of more than about 200 gates. The clock gates, one
cell each, are left out of the rows but counted in the totals. The counts come from
``build/<level>/reports/2_floorplan_units.rpt``.

Solver
------

RTL of 00:40, ``LANES`` = 4. Synthesis estimated the clock missed by 217 ps before layout.

================== ========== ========== =============== =================
Unit               Cells      Flops      Area (um2)      Plan (cells)
================== ========== ========== =============== =================
``u_jacobi``       36,598     4,983      5,219.6         2,500 + 5,500
``u_array``        22,715     2,392      3,414.9         26,000
``u_cov``          12,090     3,060      1,984.1         3,500
``u_scan``         6,396      1,509      1,047.1         2,500
``u_detect``       2,754      572        433.7           2,500
``u_select``       562        129        90.7
``u_seq``          117        29         17.6            1,500
glue               355        0          48.2
Total              81,595     12,674     12,258          44,000
================== ========== ========== =============== =================

The pivot unit sits inside ``u_jacobi`` in this RTL, so the plan's Jacobi and pivot rows are
compared together. SLVT is 0 after synthesis.

Top
---

RTL of 00:38, the solver a black box.

==================== ========== ========== =============== =================
Unit                 Cells      Flops      Area (um2)      Plan (cells)
==================== ========== ========== =============== =================
``u_regs``           1,472      387        235.4           1,500
``u_stats``          844        210        128.5
``u_capture``        730        264        129.7           1,500
``u_result``         201        66         34.8            500
``u_power``          146        29         20.5            300
reset synchronizers  8          8          3.1
glue and clamps      91         0          7.5             300
Total                3,493      964        560             6,000
==================== ========== ========== =============== =================

Both levels together hold 85,088 cells against the plan's 48,000. The solver alone is at
0.93 of the 88,000 cells that its sign-off configuration names. ``u_jacobi`` and ``u_cov`` are
the units furthest over their estimates.
