SLVT in the solver's placement repair
=====================================

The solver's first placements were repaired with LVT and RVT cells only, as synthesis maps
them. Setup was then missed by about 190 ps at SS, so we let placement repair use SLVT in the
solver and count its share in each unit report.

Cause
-----

Two groups of paths miss on LVT and RVT. Both are logic depth, not wire: the nets on them carry
1 to 5 fF and the cells are already LVT.

- The pivot unit's CORDIC steps (``u_jacobi.u_pivot.engine_*`` and ``phase_*``), with 41 to 44
  cells from ``engine_step``/``phase_step`` to the next ``engine_x``/``engine_y`` or
  ``phase_x``/``phase_y``. This is the three micro-rotations a cycle of the architecture's pivot loop.
- The lane multiply-accumulate (``u_array.g_lane[*].u_lane``, ``d_low``/``b_low`` to
  ``sum_re``/``sum_im``), 38 cells through the full-adder tree and the 48-bit accumulate.

The worst path of the LVT/RVT run, cut short::

    Startpoint: u_jacobi.u_pivot.phase_step[0]$_DFF_P_
    Endpoint: u_jacobi.u_pivot.phase_y[23]$_DFF_P_
      62.77 ... u_jacobi.u_pivot.phase_step[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      ... 44 cells, all _L ...
    1057.29   data required time
    -201.65   slack (VIOLATED)

Fix
---

``SOLVER_DONT_USE`` in ``flow/settings.mk`` no longer bars ``*_ASAP7_75t_SL`` cells, while
``TOP_DONT_USE`` still does. We compared both on one netlist (RTL of 00:40, same checksum in
both runs):

============================ ============ ============ ============
Placement repair             WNS (ns)     TNS (ns)     SLVT cells
============================ ============ ============ ============
LVT and RVT                  -0.202       -72.564      0
LVT, RVT and SLVT            +0.022       0.000        13,717 (15.9%)
============================ ============ ============ ============

The earlier pair (runs ``solver_p1`` and ``solver_p2``) showed the same, but the RTL changed
between them (``u_scan`` lost about 11,700 cells), so it is not a clean comparison.

With the top's 5,105 cells on LVT and RVT, SLVT is 15.2% of all cells, under the 25% limit.
Timing is with ideal clocks, the SDC's 30 ps uncertainty and 5% derates, and scan flops in place.
The SRAM paths rest on typical-only views derated by 10%, so they are estimates.

Open
----

- Hold is not judged before the clock tree.
- The SLVT share is counted by the unit report, not yet checked by a script.
- The pivot loop has no margin on LVT and RVT. The architecture's fallback (two micro-rotations
  a cycle) would remove most of the SLVT need, at three cycles more per rotation.
