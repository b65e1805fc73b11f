Rebuild from a clean checkout
=============================

We cloned the repository into an empty folder with a copy of the locked limits beside it, and ran
``make signoff`` there with an empty ``HOME`` and a bare ``PATH``, as CI does.

First attempt (commit 883b4ce)
------------------------------

Started at 08:47 UTC. Synthesis, layout, GDS and views of both levels took about ten minutes, and
every file that sign-off reads came out byte for byte equal to the working build's:

============================== =================== ===================
File                           Working build       Clean checkout
============================== =================== ===================
toa_solver/1_synth.v           10f4440263f6711e    10f4440263f6711e
toa_solver/6_final.def         7bcf1133cb056991    7bcf1133cb056991
toa_solver/6_final.gds         0cbf8e8582f876d0    0cbf8e8582f876d0
toa_solver/toa_solver.lef      6b3d5cf3fc3e1ac7    6b3d5cf3fc3e1ac7
toa_solver/toa_solver_SS.lib   d379e60bc1b32f11    d379e60bc1b32f11
toa_top/1_synth.v              def27901629fa102    def27901629fa102
toa_top/6_final.def            830d1bdb77dfc05f    830d1bdb77dfc05f
toa_top/6_final.gds            43dfd1017225d48d    43dfd1017225d48d
============================== =================== ===================

(first 16 hex digits of each SHA-256). The solver's sign-off then passed 27 checks and failed
``record`` alone (``power_mw: 49.124, recorded as 41.323``), because that commit still held the
solver's figures from before the peak window; they were committed later, in 6a1cf47. The run was
stopped during the top's sign-off, whose ``levels`` and ``record`` would have failed for the same
reason.

Second attempt (commit 97a8d67)
-------------------------------

The same folder was brought to commit 97a8d67 and ``make signoff`` started again at 09:47 UTC. No
layout stage was redone, since no input of one had changed.

Both sign-off runs passed, with ``record`` compared against ``runs/signoff.csv``::

    SIGNOFF PASS toa_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS toa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The solver's run ended at 10:44 and the top's at 11:16. ``make signoff`` then went on to the own
checks and the netlist simulations, which had not ended when this record was written; the same
scripts had passed on the byte-identical netlists and layouts of the working build
(``own_checks.rst``, ``netlist_sims.rst``).
