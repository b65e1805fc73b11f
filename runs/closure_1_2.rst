Release 1.2: area recovery in the solver, the new outline and the findings of the release 1.1 review
====================================================================================================

Release 1.2 is a cost-down of the same block. The solver was 77,767 cells at synthesis against the plan's
44,000, and the breakdown (``area_1_2.rst``) showed where the cells went: every register costs a flop and an
inverter, since the kit's scan flop has only QN; a hold multiplexer stood in front of every enabled flop; and the
Jacobi unit's column caches spent most of their cells on write selection. The function is unchanged: every run of
the locked testbench prints the same lines on the release 1.2 RTL as on release 1.1's, with the latency at
24,418 cycles and the pivot loop at 31 cycles on every rotation.

Area
----

The recovery came in three steps, each measured by synthesis of the whole solver (sign-off's count of standard
cells).

================================================ ======== =====================================================
Step                                             Solver   What changed
================================================ ======== =====================================================
Release 1.1                                      77,767
Clock gates in place of hold multiplexers        69,887   Synthesis gates every group of 8 or more register bits
                                                          that holds on one enable (450 gates), the test enables
                                                          joined to ``test_mode`` after the floorplan
Jacobi and pivot unit                            61,769   Explicit cache write ports, shared read ports, an
                                                          arrival engine for the tags, one coefficient register
                                                          for every lane, one diagonal write port (with the
                                                          reset register below)
Covariance unit                                  57,580   Shared holding slots, diagonal sums without the tone
                                                          buffer, one bank-read register, rounding by a carry
Lanes, scan unit and detector                    55,740   Negated products folded into one adder tree, SRAM
                                                          data straight to the operands, one 16 x 16 squarer
================================================ ======== =====================================================

The release's own target was 62,000 cells at synthesis; 55,740 is 28% under release 1.1 and 20% under the
gated synthesis. The Jacobi unit with its pivot unit fell from 30,880 to 18,476 cells and the covariance unit
from 12,246 to 6,107, against estimates of 8,000 and 3,500 in the plan. Registers fell from 12,803 to 9,921.
The covariance unit was also built in a form that reads one word a cycle in normalization, 691 cells smaller,
but it took 64 more cycles, so the bench runs whose events depend on timing printed other lines; it was not
taken. Two internal registers lost bits that never carry information: a half product of 24 x 9 bits fits 33
bits, and the detector's divider now doubles its remainder against a fixed divisor (34 bits in place of 40),
which gives the same quotient wherever the fraction is used (294,103 cases compared in the model). No data
format of the specification changed.

The solver's reset
------------------

With the register groups gated, the solver's registers see the clock later, and hold repair
on the ``rst_n`` input, whose budget lets it arrive as early as the ``clk`` pin's edge, strung up to a nanosecond
of delay cells on the reset's fan-out. Setup from ``rst_n`` failed by 190.8 ps at SS (``u_scan.squaring``), and
the top's path into that pin set the top's own slack. The solver now registers its reset once at its edge, on
the root of its tree. The input reaches one register, and the fan-out is a path of one clock inside the block.
The units see the reset one edge later; the power sequencer holds it for 18 edges, and every bench run of both
levels prints the same lines as before. The solver's setup at SS on that layout was +11.7 ps.

The outline
-----------

At 53% starting utilization, counted as ``rtl_freeze.rst`` counts it (cells at scan flop size plus the SRAMs,
1.6:1, long side west), the new netlists give a solver partition of 106.704 x 190.080 um and a top die of
131.328 x 211.680 um, against 120.960 x 213.840 and 146.016 x 235.440 um. The top's area is 27,799.5 um2,
19% under release 1.1's 34,378.0, which stays the locked ceiling. Both areas stand as goals in the levels'
configurations, and the bump map was written again from the new top. The floorplans keep their plan along the
data flow: the capture column with its four SRAMs on the west edge, the solver's regfile stacks against its east
edge above the scan SRAM, where the array reads them, the solver's own grid with no always-on cell, M8 and M9
carrying both grids, and every port on its edge.

.. image:: toa_solver_place_1_2.png
   :width: 200

.. image:: toa_top_place_1_2.png
   :width: 200

Placed utilization on the new outlines, in the release run: the solver 55.5% after global placement, 56.9% after the tree and
57.6% after the routed ECO; the top's rows outside the solver 81.7% (82.1% after the ECO), since the solver is a macro inside it.

The grid's rail warnings
------------------------

The solver's floorplan warned of two M2 rails beside the covariance stack with no via up over two strap pitches
(PDN-0257). The SRAM grids' halos end the core grid's M5 straps one halo below and above the stacks, and the rows
that end exactly on that line kept their rails there, with no strap to land a via on over 16 um. Those rows are
now cut from the covariance stack's pin keep-out to the east edge, and the next row's rail takes the straps'
vias. The top had the same four warnings beside its capture SRAMs, and the same cut removed them. Neither
floorplan warns of a rail now. A first cut that stopped at the eigenvector stack left a strip of rail under it
that the grid could not repair (PDN-0179), so the cut runs to the edge.

The top's clock tree
--------------------

Release 1.1 built the top's tree with the time behind the gates ignored, so that the solver's pin got no credit
for the block's insertion, and then buffered the early registers. On the gated solver's first layout that balance
failed sign-off's port skew (91 of 181 port registers over, 65.4 ps at SS against 55.6). We tried four trees, each
judged by sign-off's clocks and slack checks on the top alone:

================================================== ============== =========================================
Tree                                               Setup, top     Port skew at SS
================================================== ============== =========================================
release 1.1's buffers on every early leaf net      +162.7 ps      65.4 ps, 91 of 181 over
buffers on the port registers' leaf nets only      +164.7 ps      75.8 ps, 96 of 181 over
the lack given to the tree as clock latency, built +171.6 ps      70.0 ps, 96 of 181 over
as skew by a second tree
the tree built on solver views without insertion   +121.4 ps      15.8 ps, none over
arcs, no buffers after it
================================================== ============== =========================================

The latency and buffer trees left the capture input registers, behind their gate, 60 to 75 ps after the mean.
In the last tree the solver's pin is a plain sink and the builder balances the branches behind the top's gates
against the rest, so every port register lands near one mean: 25.1 ps at SS, 15.6 at TT and 10.7 at FF in the
release run. Timing reads nothing else from the insertion arcs: the final top timed on the copies reports the
same paths to the picosecond. The cost is setup of the top alone. The top's registers and the capture SRAMs' read
clock now reach about 140 ps past the solver's pin, which stays right after its root gate (139.5 ps at SS
against a register mean of 277.8 ps), so the paths into the solver's inputs read +95.8 ps in the release run.
The worst path of the top alone now runs inside the top, from the latency counter through the 24-bit compare (a
chain of 11 gates) into the latency maximum, at +66.2 ps, against +156.4 ps in release 1.1 and +198.5 ps in
release 1.0. The top's synthesis netlist is the same as release 1.1's, byte for byte, so the loss comes from the
layout on the smaller die, whose cause we did not trace further. It stays open in ``signoff/pending``. The flat
timing of both levels reads +14.5 ps of setup, limited inside the solver.

The power-cycle run's SRAM gate check
-------------------------------------

On a bad netlist the check of the solver's SRAM gates had seemed to flag only the last edge of the reset at
power-on. Running the old check again on a copy of release 1.1's solver netlist with the covariance gate's enable
tied high showed why. Every flagged edge was an error against the bench's limit of 20, so the power-on reset used
15 of them and the run stopped at the 9th edge after the power cycle. Make printed only the log's last 20 lines,
in which the one power-on line left was the last edge. And the power-on count took the solver clock's first 0 to
X change for an edge. The check also sampled only the three gate outputs, 0.1 ns after each edge, and read the
reset in the same time step as the edge that releases it.

The check now counts clean rising edges with the reset read in the clock's low phase, names each reset, watches
the three gate outputs and all nine SRAM clock pins on every change from edge 5 until the release, reports one
error for each reset with its edge ranges, and fails on a reset that is too short, X at an edge, never released,
or never watched. A failing netlist run now prints its first errors beside its last lines. On release 1.1's
final netlists:

============================================ ======= ==================================== =======================
Solver netlist                               Result  Power-on reset                       After the power cycle
============================================ ======= ==================================== =======================
release 1.1 final                            pass    18 edges, none flagged               18 edges, none flagged
covariance gate's enable tied high           fail    edges 5-18: gate and 4 SRAM pins     edges 5-18, the same
eigenvector gate's test enable tied high     fail    edges 5-18: gate and 4 SRAM pins     edges 5-18, the same
scan gate's test enable on the reset         fail    edges 5-18: gate and SRAM pin        edges 5-18, the same
scan gate's enable unknown                   fail    edges 5-18                           edges 5-18
scan SRAM's clock pin tied high              fail    edges 5-18, by the sample after the  not reached: another
                                                     edge                                 check's 20 errors came
                                                                                          first
scan SRAM's clock ORed with the reset        fail    edges 5-17 (released at 18)          edges 5-17
============================================ ======= ==================================== =======================

Left open: the bench has no ``rst_n``-alone reset in this run, edges 1 to 4 of each reset are not watched, and the
fail paths for a reset that is X at an edge, a solver clock X in a reset, a short reset, a reset never released
and a wrong count of resets were not seen to fail on a whole run.

The equivalence budget in CI
----------------------------

CI's equivalence of the solver's placed netlist with the RTL has a budget of 1,200 s, and one loaded run of
release 1.1 took 915 s. On the release 1.2 RTL the first step (RTL against synthesis, with the inferred gates)
took 93 s with the machine at a load of 7, 91 s with a release run beside it, and 96 s inside CI's own run,
where both levels' bench and mutant runs go beside it (the whole CI took 7 minutes). The gated RTL before the
redesign took 140 s at a load of 16. The budget stays at 1,200 s, eight times the longest of these.

Design review
-------------

A reader with only the specification and the change worked the cases that the release asked for (rows 24 to 33
of ``doc/design_review.rst``): read after a pending write in the new Jacobi schedule, the pivot loop at its bound
(31 cycles on all 3,506 rotations of the unit bench), both ports of a register file on one address (never met),
the new SRAM read paths into the lanes at SS, registers without reset after a power cycle, and scan through every
new gate. The reader found no fault of function. Three documents no longer matched the RTL and were corrected, and
the scan swap's silent skip of a gate whose test enable was not on a tie now stops the floorplan.
