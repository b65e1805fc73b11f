Flat timing of both routed levels
=================================

We ran ``make own-flat-timing`` at 04:55 with the final SPEF of both levels
(``OWN_TOP_SPEF=build/toa_top/6_final.spef OWN_SOLVER_SPEF=build/toa_solver/6_final.spef``): both
netlists linked flat, the solver's parasitics read under ``u_solver``, propagated clocks, one corner a
session, every mode.

============ ====== ============ ============
Mode         Corner Setup (ps)   Hold (ps)
============ ====== ============ ============
func, off    SS     -147.7
func, off    FF                  -138.6
func, off    TT     +93.0        -176.1
shift        SS     +792.9
shift        FF                  -138.6
============ ====== ============ ============

Every path inside a level and between the levels meets. The misses are port paths alone, five at SS
and five at FF::

    u_capture.job_busy$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1220.8 1368.5 -147.7 (VIOLATED)
    Startpoint: u_result.res_data[59]$_SDFFE_PP0P_   Endpoint: res_data[59]   -138.6 (VIOLATED)

The SDC counts the port budgets from the mean clock arrival of the registers. Flat, that mean takes in
the solver's 12,000 registers, which the clock reaches about 320 ps after the top's, so the CSI inputs
arrive later and the result outputs are due later than at the top alone. The top's own sign-off, which
counts the top's registers only, meets the same budgets (+145.9 ps setup, +14.6 ps hold). We keep the
miss open in ``signoff/pending`` until the flat reference is settled.

SLVT, run in the same call on the routed levels, is 3.8% of all cells (solver 4.0%, top 0%).
