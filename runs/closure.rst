Closure against the specification as stated
===========================================

The first signed-off pass measured some targets more kindly than the specification states them. This
pass measures each as stated, adds the missing tests, and signs both levels off again on one commit
(``release_1_0.rst``). The RTL is unchanged since its freeze at e625c54. Figures marked *before* come
from the first pass (``own_checks.rst``, ``signoff_solver.rst``, ``signoff_top.rst``), and figures
marked *after* from the release run of commit 7d28875.

IR drop with every clocked SRAM at 4 mW
---------------------------------------

The own IR check named the SRAMs of the peak window by hand and charged the two eigenvector SRAMs and
the scan SRAM their leakage, although their clocks run through the whole covariance phase. The
specification takes 4 mW per active SRAM, and an SRAM whose clock runs is active. The check now finds
every SRAM and its clock pins in the netlist, reads each pin's toggles from the peak window's dump,
counts an SRAM whose clock toggles at 4 mW and any other at its leakage, and prints the list. It also
reads each level's SPEF and judges VSS, which carries the current of both rails, with the same shares
between the levels as VDD_SR (2.0% in the top and 1.0% in the solver at 1.25 times peak, from the
specification's 1.6% and 0.8% at the peak).

=========== ========== ============================ ============
Level       SRAM       Clock toggles in 2,652 ns    Counted
=========== ========== ============================ ============
toa_solver  u_cov_mem0 rclk 4640, wclk 4640         4 mW
toa_solver  u_cov_mem1 rclk 4640, wclk 4640         4 mW
toa_solver  u_eig_mem0 rclk 4640, wclk 4640         4 mW (before: leakage)
toa_solver  u_eig_mem1 rclk 4640, wclk 4640         4 mW (before: leakage)
toa_solver  u_scan_mem clk 433                      4 mW (before: leakage)
toa_top     u_csi_mem0 rclk 4736, wclk 4736         4 mW
toa_top     u_csi_mem1 rclk 4736, wclk 4736         4 mW
toa_top     u_csi_mem2 rclk 4736, wclk 4736         4 mW
toa_top     u_csi_mem3 rclk 4736, wclk 4736         4 mW
=========== ========== ============================ ============

=========================== =========== =============== ==============
Rail and level (share)      Before      After, working  After, release
=========================== =========== =============== ==============
VDD, top (3%)               0.91%       0.91%           0.91%
VDD_SR, top (2.0%)          0.27%       0.40%           0.39%
VDD_SR, solver (1.0%)       0.79%       0.82%           0.82%
VDD_SR, both levels (3%)    1.06%       1.21%           1.20%
VSS, top (2.0%)             not judged  1.40%           1.40%
VSS, solver (1.0%)          not judged  0.80%           0.80%
VSS, both levels (3%)       not judged  2.20%           2.20%
=========================== =========== =============== ==============

*After, working* is the new check on the layouts of the first pass, *after, release* the release
layouts. Every share passes, so no design change followed. The worst points are the supply pins of
``u_eig_mem0`` (VDD_SR) and ``u_eig_mem1`` (VSS) in the solver's east stack, and the capture SRAMs'
pins in the top's west column. We estimated two changes from the figures and did not build them. An
access enable on the eigenvector SRAMs' leaf gates would stop their clocks for most of the window,
but their one write each still falls inside it, so they would still count as active. Straps near the
east stack could bring the solver's VDD_SR to about its worst point away from the SRAMs, about 0.64%.
The maps of all three rails are ``ir_VDD.png``, ``ir_VDD_SR.png`` and ``ir_VSS.png``, from the
release run.

The check was seen to fail on a dump without SRAM clock pins, on a missing and an empty dump, and with
the solver's VSS share lowered to 0.7% (``0.80% (share 0.7%) OVER``).

Clock-path slew
---------------

No SDC limited the clock-path transition, so the trees were bounded by the library alone. The
specification now derives a limit of 100 ps for every mode and corner, under a tenth of the period at
SS (111 ps), and every SDC of both levels sets it with ``set_max_transition -clock_path``. The tree
builder aims at it. ``make own-clock-slew`` reads the slew at every pin of the clock network (tree
buffers, clock gates, register, SRAM and block clock pins) on the final layout, in a session for each
level, mode and corner, and fails on any pin over the SDC's limit.

=========== ============ ======== ========== ============= ============
Level       Clock pins   SS       TT         FF            Worst at SS
=========== ============ ======== ========== ============= ============
toa_solver  13,477       78.1 ps  57.2 ps    50.1 ps       a lane flop's clock pin
toa_top     1,058        69.7 ps  51.7 ps    43.7 ps       a capture flop's clock pin
=========== ============ ======== ========== ============= ============

On the layouts of the first pass, built without the limit, the same check read 69.4 ps in the solver
and 78.2 ps in the top, both at leaf buffer inputs. It failed on SDC copies with 20 ps (1,113 pins over
in the top) and on SDCs without the limit.

Idle power from one source
--------------------------

The idle share divided an RTL-mapped idle figure by a netlist peak. The ``burst_idle`` run of the
testbench reaches the idle window between two measurements of a burst after 28 us (one measurement,
then 3 us idle with VDD_SR up), which the netlists simulate in about six minutes with their clock
trees. The check now judges netlist idle against netlist peak and keeps the RTL-mapped figure beside
it:

================================== ============ ============
Figure                             Before       After
================================== ============ ============
Peak, netlists                     31.05 mW     29.68 mW
Idle, netlists, ``burst_idle``     not run      1.849 mW
Idle, RTL-mapped, workload window  2.006 mW     1.851 mW
Share judged                       6.46%        6.23%
================================== ============ ============

In idle the top draws 1.757 mW: 0.567 mW in its clock tree, 1.034 mW in its registers (mostly the
internal power of their ungated clock pins) and 0.156 mW in its logic. The solver draws 0.092 mW, all
leakage, because its root gate in the top is closed and its tree is still.

Tests
-----

- Second review, case 5: the ``hold_power`` and ``hold_result`` runs hold a final beat far past one solve
  time with VDD_SR off and behind a held result word. The bench applies the one-solve-time bound only
  while the solver is up and no word is held back, as the interface specification states.
- Solver mutant 30 is equivalent: the bit-exact model shows that the rounded pivot outputs never change
  (``mutants.rst``).
- Solver mutant 19: ``make pivot-start-sim`` deposits 19 power-up states into the pivot unit's registers
  without reset. No start changes a result on the RTL, so the registers keep no reset, and the
  mutant's copy fails at start 1.
- CI's sign-off run now includes coverage.
