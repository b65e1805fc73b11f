First routed solver
===================

The solver (RTL and constraints of 02:30) was taken through the clock tree, routing, fill and
extraction to GDS: ``build/toa_solver/6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``, with
its LEF and Liberty views (SS, TT, FF) written from the routed database on its extracted
parasitics, one corner per session. Setup is at SS and hold at SS and FF up to routing. The
final report after extraction has SS only.

=================== ============= ============= =========================================
Stage               Setup (ps)    Hold (ps)     Notes
=================== ============= ============= =========================================
placed              +48           (ideal)       6.9% SLVT at the end
clock tree          +3            -299          latency 338 to 354 ps, skew 16 ps
routed, extracted   -79           -200          0 router faults, 1 congested gcell
=================== ============= ============= =========================================

Cause
-----

Every failing end, setup and hold, is a register of ``u_seq`` behind ``job_start`` or ``cfg_*``
(``job_threshold``, ``wanted_2``). Their port window is +120 ps (max) to -300 ps (min) against
the mean register clock. The min takes the full 340 ps of tree insertion as credit and the max
none, so hold asks for about 240 ps of delay on paths whose setup has almost no room. Hold
repair added about 7,000 buffers and then stopped (no slack left for setup).

The router first left 1,404 faults along the regfiles' pin edges, where every M4 pin dropped its
via onto one M5 track. With the regfiles moved half a grid step (0.216 um), so that the pins
fall between M5 tracks, routing ended with none. A run with the regfiles on the site grid only
left 584.

Fix and open points
-------------------

- The control inputs' budget is the constraints' to settle: a max near -220 ps (the real
  window from a top register is about -300 to -220 ps) would let hold repair work.
- Hold at FF after extraction, the shift mode, IR drop and the sign-off checks were not run.
- The cell count after routing includes the hold buffers and decap cells.
