Equivalence of the placed solver
================================

The placed solver netlist (``3_place.v``) must be proved equal to the RTL in CI. A first check
in CI form reported a difference at the covariance SRAMs' enables, but ``rtl/toa_cov.sv`` was
changed while that check ran, so we repeated it on a frozen copy of the RTL (00:58) and a
synthesis and placement made from that copy.

================================== ============================ ============ ===========
Golden against candidate           Registers                    Verdict      Time
================================== ============================ ============ ===========
RTL, ``1_synth.v``                 free, with synthesis hints   equivalent   7 min
RTL, ``3_place.v``                 free, with synthesis hints   no answer    17 min
``1_synth.v``, ``3_place.v``       paired by name               equivalent   30 s
================================== ============================ ============ ===========

All three hold ``scan_en`` at 0, and the scan outputs are taken off both sides. The last one
also holds ``test_mode`` at 0 and leaves glitches on clocks unchecked. The verdict lines are in
``tools/excerpts/solver_equivalence.txt``.

Cause
-----

The synthesis hints describe the synthesized netlist. Placement repair rebuilds and resizes
logic, so the hints no longer lead the search from the RTL to the placed netlist, and it ran
out of time. Every register keeps its name through synthesis and placement, so the two
netlists pair one to one.

Fix
---

We proposed a two-step check for CI: the RTL against ``1_synth.v`` with the hints, then
``1_synth.v`` against ``3_place.v`` with registers paired. Together they take under 8 minutes.

Not checked: the top, and the chains' shift function, which the scan shift simulation covers.
