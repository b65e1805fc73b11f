Release 1.1: clock gating and the findings of the release 1.0 review
====================================================================

Release 1.0 drew 1.85 mW of standard-cell power between the measurements of a burst, 1.76 mW of it in the top,
and most of that was the internal power of clock pins that nothing gated. The four capture SRAMs were clocked in
every cycle, so by the specification's rule they stood for 16 mW in idle. Release 1.1 gates the top's register
groups and every SRAM port on its accesses. The function is unchanged, and every bench run prints the same lines
as on the release 1.0 RTL.

Clock gating in the top
-----------------------

Each register group of the top that loads on an event now takes ``clk`` through a gate of its own, directly off
the root (the table is in the specification, section Clock gating in the top): capture's input, tone and job
registers, the result word, the latency and phase counters, the statistics copies, the configuration copy, the
snapshot, the event counters and the power sequence while it waits. 818 of the top's 859 ``clk`` registers sit
behind one of the 18 new register gates, and the 41 left watch an input or a handshake in every cycle. The flops
behind a gate lost their hold multiplexers, so the top fell from 3,504 to 3,391 cells at synthesis.

The capture SRAMs' write ports take a gate on the write strobe and their read ports one on the solver's read
enable after its clamp. The solver's three SRAM gates used to open for whole phases: the scan SRAM was clocked in
106,432 cycles of the workload's scan phases and accessed in 3,296. They now open only in the cycles of those
phases that read or write the pair, which leaves the function exactly as it was, because an SRAM does nothing at
an edge without an enable.

A first layout showed two side effects, each mended before the release:

- The phase counters were an unpacked array, which with a gate on each counter synthesis and the mutant prover
  read as a memory with five write clocks. The prover could then try no survivor for equivalence, and the top's
  draw caught 22 of 30. The counters are now a packed array.
- The head of the ``clk`` scan chain read +5.1 ps of hold flat against +11.0 ps in the top alone, because the
  port reference register's clock arrives earlier in the flat timing. The top now repairs hold to 16 ps.

The top's clock tree
--------------------

The top's tree is built without regard to the time behind the gates (``-no_insertion_delay``), so that the
solver's pin gets no credit for the block's own insertion, which its port budgets assume. With gates, the
registers behind them then saw the clock about 150 ps after the 41 registers on the root, and sign-off's clocks
check failed: it holds the registers on port paths within 5% of the period (55.5 ps) of their mean, and at SS
105 of 181 were over, the earliest ``u_capture.at_final`` at 135 ps against a mean of 253 ps. We tried these
trees, each judged by sign-off's clocks and slack checks on the top alone:

============================================== ============== =========================================
Tree                                           Setup, top     Result
============================================== ============== =========================================
as built, no balance                           +206.2 ps      port skew fails at every corner
balanced by the tree builder                   -71 ps (flow)  registers at 418 to 485 ps, the solver's
                                                              pin at 165 ps, paths into it fail
root registers given BUFx4 buffers             +154.2 ps      port skew fails on one register behind a
                                                              small gate, clock slew 63.9 ps at TT
the same with the solver's root gate moved     +156 ps (flow) the capture SRAMs' address leg sets the
                                                              slack
that and the SRAM gates moved as well          +145 ps (flow) the SRAM write address sets the slack
every early leaf net given a BUFx8, round by   +156.4 ps      every check passes
round (the release)
============================================== ============== =========================================

Setup is sign-off's figure at SS unless marked as the flow's own report at the same corner.

In the tree of the release, ``flow/cts.tcl`` times every ``clk`` register after the tree at SS, and each leaf
net whose registers arrive over 25 ps before the gated registers' mean (290.9 ps by placement estimate) gets a
BUFx8 in front of them, round after round: 14 leaf nets in the first round, then 3, 2 and 2. The clocks check
then passes at every corner with the clock edge under 60 ps at TT. The cost falls on the paths from the buffered
registers into the solver (``job_start``, the solver reset and ``det_ready``), whose launch is now later while
the solver's pin is not: setup at the top alone reads +156.4 ps against +198.5 ps in release 1.0. Moving the
solver's root gate with them moved that cost onto the capture SRAMs' read legs, so we kept the solver where it
was. The loss stays open in ``signoff/pending``. The flat timing of both levels, which times these paths through
the solver itself, gained: +21.5 ps of setup against +17.3 ps.

Findings of the release 1.0 review
----------------------------------

SRAM supply pins. The own IR solve warned that four SRAM supply pins on VDD_SR, and four on VSS, had metal with
no path to a source, up to 4.5% of a pin. The two regfile stacks abut at y = 81.12 um, and the SRAM straps kept a
1.08 um halo on every side, so each macro's halo also stopped the straps of the macro on it. The three M4 supply
bars of each rail along each seam, 24 bars in all, had no M5 strap or via. The LEF declares every bar of a rail
as one port, which is why sign-off's grid check passed, but nothing shows them joined inside the macro. Each SRAM
now keeps its halo only on the sides that no other SRAM abuts. 24 M5 straps run across the seams and 36 M4 to M5
vias are added, with the strap pitch, width and via rules unchanged. In a rebuild of release 1.0's inputs with
this grid the warning was gone and the solver's VDD_SR drop at 1.25 times peak fell from 0.82% to 0.79%. The own
IR solve of the release 1.1 run reads ``All shapes on net VDD_SR are connected`` and the same of VSS.

The burst_idle window. The netlist run of ``burst_idle`` spanned 3,024 ns where the RTL run spanned 3,000 ns. A
trace of both runs showed the same sequence at every event: the solver took 24,415 cycles from job start to result
in both, every synchronizer took the same number of edges, and the window was 2,700 clock cycles in both. The
testbench sets no time precision of its own, and in the own checks' netlist runs it was compiled after the kit's
cell models, whose 10 ps precision carried over to it. Both halves of the clock were rounded to 560 ps, so the
netlists ran at 1.120 ns. The bench's clock check allows 1% and passed. The same error cut the netlist peak window
242 ns early, in the previous job's scan. The netlist runs now hold every file to 1 ps and match the RTL to the
picosecond at every event up to the end of the peak window, and the idle dump fails when its span differs from
the RTL's. Release 1.0's own netlists, run again that way, read 30.300 mW at the peak (29.680 mW as released) and
1.851 mW in idle (1.849 mW), 6.11% of the peak. This was not a defect of the netlists.

Equivalence. Sign-off's equivalence of the final solver leaves 1,511 of 39,146 compare points to 20,000 random
cycles. ``make signoff`` now runs ``make equiv-final``, which proves both final netlists equal to the RTL in two
steps (README). On release 1.0's netlists both levels passed in 101 s, and a netlist with one gate changed
failed at either level.

Views. The top's Liberty is now written in the shift mode too, at each corner. The first shift views, built on the
solver's functional Liberty, had no setup arc from ``scan_in[7:2]``, since the solver's scan inputs have no setup
check in its functional mode. They are built on a shift-mode Liberty of the solver, which is not handed off.

Results
-------

The release run (``release_1_1.rst``) signed the solver off with SIGNOFF PASS and left the top at SIGNOFF
OPEN on its mutant draw alone. The idle standard-cell power on the netlists is 0.420 mW against the release's
limit of 0.92 mW, no SRAM clock toggles in idle, and the peak is 29.184 mW against 29.68 mW. The table of figures
before and after stands in ``release_1_1.rst``.

