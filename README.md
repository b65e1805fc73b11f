# Firozabad-TOA

Firozabad-TOA is the super-resolution time-of-arrival engine of a Wi-Fi positioning SoC, in ASAP7 at
900 MHz. It captures CSI from the channel estimator, builds a forward-backward smoothed 16 x 16
covariance, diagonalizes it with a cyclic Jacobi eigensolver on a CORDIC pivot unit, scans 256 coarse
and 64 fine delay bins against the signal subspace and reports the earliest path as a 64-bit result word
with an interrupt. The solver (`toa_solver`, a hardened partition with five SRAMs) sits on the switched
rail VDD_SR. The top (`toa_top`) with capture and its four SRAMs, APB registers, power sequencer,
result register and isolation clamps stays on VDD.

<img src="runs/toa_top_route.png" width="150" alt="toa_top routed: capture column west, south band, solver block north-east">

**Release 1.1: the design of commit a6027e0.** Release 1.1 gates the top's register groups and every
SRAM port on its accesses, which brings idle standard-cell power from 1.85 mW to 0.42 mW, and settles the
findings of the release 1.0 review. The release run (`runs/release_1_1.rst`) ran `make signoff views
SIGNOFF_FLAGS=--record` from a clean checkout of commit a6027e0 with an empty build folder, an empty `HOME` and a bare `PATH`. It rebuilt
both levels to GDS, the solver ended with SIGNOFF PASS, and the top with SIGNOFF OPEN: every check passed but
the top's mutant draw, which caught 25 of 30 against a bar of 26 and stands in `signoff/pending` with a
'tool:' reason (below). The own checks, the netlist simulations, the view check and the equivalence of both
final netlists all passed. The release commit, which holds this README, differs from a6027e0 only in `runs/`,
`doc/`, `tools/README.rst` and this file, so its design inputs are byte for byte those of the run. Every figure
below comes from that run unless its row names another record.

**Release 1.0: the design of commit 7d28875, signed off at both levels (SIGNOFF PASS)**, recorded in
`runs/release_1_0.rst`. It stays buildable from that commit: `git checkout 7d28875`, then `make signoff views`
in a clean checkout with the locked limits beside it, as its own release run did.

## What it needs

- The installed `signoff` command, which is the project's sign-off (`signoff help`). Only its
  SIGNOFF PASS counts as signed off.
- The open tools and the ASAP7 platform of the machine (OpenROAD, KLayout, Verilator, `$FLOW_HOME`,
  `$PDK_ROOT`) and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names
  with their versions and steps.
- Python 3 with NumPy for the reference model.

## Test command

    make -j 3 ci

`.ci/run` calls it. It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
flow of `toa_solver` through global placement (which stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the equivalence of that placed
netlist with the RTL, `signoff run --early` on both levels, and the floorplan and scan target check
(`scripts/check_targets.tcl`). The top's mutant item fails there as in the release run, and its row in
`signoff/pending` turns the verdict to SIGNOFF OPEN. It took 8 minutes on commit dde04e5.

## Rebuilding

`make signoff` rebuilds both levels to GDS and builds the hand-off views, then runs two chains side by
side: `signoff` on the solver and then on the top, and the project's own checks (`make own-checks`),
the netlist simulations (`make scan-sim reset-x-sim power-cycle-sim pivot-start-sim`), the view check
(`make views-check`) and the equivalence of the final netlists (`make equiv-final`).
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make views` alone writes the hand-off views into
`build/views/` (`runs/views.rst`, `doc/integration.rst`), and `make clock-insertion` measures the clock
insertion that the integration notes give. `make unit` runs the unit testbenches, and
`python3 -m model.cases --check` confirms that the test cases match the model.

`make equiv-final` proves each level's final netlist equal to the RTL in two steps, with `scan_en` held
low and the scan outputs taken off the RTL and both netlists. The first step compares the RTL with the
synthesis netlist: every power-up state of the netlist behaves as some power-up state of the RTL at
every output and every SRAM pin, with registers free and the synthesis steps used only to guide the
search. The second compares the synthesis netlist with the final netlist register by register, pairing
each register by its name, so a register that layout renamed, merged or inverted makes it fail. Only
instances without pins (fill, decap and taps) are dropped. In the top the solver is a box compared at its
pins, and the solver's own run proves its inside. `test_mode` is left free in both steps, so the clock
gates' test enable and the forcing of isolation, `pmic_req` and the solver reset are proved with the
function. It leaves out the scan path with `scan_en` high (the scan shift simulation covers it), glitches
on clocks and resets in the top's steps and the solver's second (the solver's first step looks for them),
the crossings between `clk` and `pclk` (sign-off's crossing check covers them), timing, the power domains
(the checker sees one supply and the clamps as logic) and the SRAMs' contents. Each step must end in a full
proof within its budget (60 minutes for the solver's first, 10 for its second, 5 for each of the top's),
and any other ending fails `make signoff`. In the release run the four steps took 112, 4, 0 and 1 s.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Latency, last CSI beat to `res_valid` | at most 30,000 cycles | 24,418 cycles | bench `+test=workload` |
| Pivot loop | at most 32 cycles | 31 cycles, RTL assertion | every bench run |
| Setup at SS, sign-off | no negative slack | solver +30.0 ps, top +156.4 ps | runs/signoff_solver.rst, runs/signoff_top.rst |
| Hold at FF, sign-off | no negative slack | solver +13.8 ps, top +20.3 ps | same |
| Flat timing, both levels | no negative slack | setup +21.5 ps, hold +14.0 ps, every mode and corner | runs/flat_timing.rst |
| Clock-path slew | at most 100 ps (derived, 10% of the period is 111) | 77.2 ps solver, 68.8 ps top, at SS | runs/own_checks.rst |
| SLVT share | at most 25% of cells | 3.94% (solver 4.24%, top 0%) | runs/own_checks.rst |
| Idle power between measurements | at most 15% of peak | 1.44% (0.420 mW against 29.184 mW, both on the netlists) | runs/own_checks.rst |
| Idle standard-cell power (release 1.1) | at most 0.92 mW, half of release 1.0's | 0.420 mW | runs/own_checks.rst |
| SRAM clocks in idle (release 1.1) | none toggles | none of the 9 | runs/own_checks.rst |
| Peak standard-cell power (release 1.1) | at most release 1.0's 29.68 mW | 29.184 mW | runs/own_checks.rst |
| Static IR drop at 1.25 times peak | 3% a rail, every clocked SRAM at 4 mW | VDD 0.91%, VDD_SR 1.15%, VSS 2.18% (both levels, 8 SRAMs clocked) | runs/own_checks.rst |
| Static IR drop, sign-off, at the peak | solver 0.8%, top 1.6% | solver 0.33%; top VDD 0.43%, VDD_SR 0.60%, VSS 0.64% | runs/signoff_solver.rst, runs/signoff_top.rst |
| Power over the peak window, sign-off | (taken at the peak) | solver 30.6 mW, both levels 41.1 mW | same |
| Power-cycle four-state netlist run | no unknown always-on state, next result right | passes on the final netlists, 1,007 always-on register and gate bits | runs/netlist_sims.rst |
| Scan shift of every chain | pattern through, `pmic_req` high | passes, 8 chains | runs/netlist_sims.rst |
| Equivalence of the final netlists | full proof | both levels, two steps each | runs/release_1_1.rst |
| Coverage | 90% of lines and branches | top 99.1% and 98.6%, solver 99.4% and 99.1% | runs/signoff_top.rst, runs/signoff_solver.rst |
| Mutants | 85% of 30, 70% of 20 in control | top 25 of 30 (open), 19 of 20; solver 26 of 30, 17 of 20 | runs/mutants.rst |
| Die | 1.6:1, long side west, 53% start | 146.016 x 235.440 um (34,378 um2), solver 120.960 x 213.840 um, frozen | runs/rtl_freeze.rst |
| Size | about 48,000 cells (plan) | 77,767 solver and 3,391 top cells at synthesis (sign-off's count) | runs/cell_counts.rst |

The SRAMs have typical-only models, so every timing, power and IR figure that passes through them is
an estimate, and the top's sign-off times the solver by its abstract. Release 1.0's own power figures were
taken on a netlist clock of 1.120 ns; run again at 1.111 ns its netlists read 30.30 mW at the peak and
1.851 mW in idle (`runs/closure_1_1.rst`). The release 1.1 limits keep the figures that the release stated.

## Status

Closed: the specification and interface specification, the bit-exact reference model and its cases,
the full RTL of both levels with `LANES` = 4, the testbench (eleven sign-off runs and two own runs, all
passing, locked since release 1.0), constraints of every mode with a clock-path slew limit, synthesis,
placement, scan, clock trees, routing and GDS of both levels, the own checks, the netlist simulations,
the equivalence of the final netlists, the hand-off views with their check, the integration notes with
the block's power by state, the review table with every case of the three reviews, and CI.

Changes of release 1.1, each with its reason (`runs/closure_1_1.rst`): clock gates on the top's register
groups and on each port of the capture SRAMs, and solver SRAM gates that open only on an access; the
phase counters as a packed array; the top's hold repaired to 16 ps and its early registers buffered after
the tree for sign-off's port skew; straps across the seams of the stacked regfiles; the own netlist runs
held to 1 ps, with five power windows and the SRAMs each one clocks; the capture SRAM read legs in the flat
timing; the clock-slew check counting pins that a mode holds constant; the power-cycle run watching the
clock gates; the top's shift-mode Liberty; the final netlists' equivalence in `make signoff`; and
`make clock-insertion`.

Open:

- The top's mutant draw caught 25 of 30 against the bar of 26 (`signoff/pending`, a 'tool:' row).
  Sign-off's prover stopped at its 20 s limit of processor time on survivors 3, 20 and 22, which the RTL
  makes equivalent, and on release 1.0 it had proved mutant 3 equivalent. The other survivors (18, 27 and
  100 of the draw) are reasoned unreachable by reading, as in release 1.0. The locked testbench takes no new
  test, and none of the six can be shown at the ports (`runs/mutants.rst`). So the top is not signed off
  with SIGNOFF PASS.
- Setup at the top alone is +156.4 ps against release 1.0's +198.5 ps (`signoff/pending`, an own row).
  The registers that no gate clocks take buffers after the tree to meet sign-off's port skew, which costs
  the paths from them into the solver. Three other trees were tried (`runs/closure_1_1.rst`). Flat setup
  gained, +21.5 ps against +17.3 ps.
- The design is about 81,200 cells at synthesis against the plan's 48,000, mostly in the Jacobi and
  pivot units and the covariance unit; the plan's figure is corrected in `doc/spec.rst`, not met.
- Survivors of the solver's draw, as in release 1.0: 1, 6, 91, 97 and 103, reasoned unreachable by
  reading only; 19, caught by `make pivot-start-sim` outside the draw, since sign-off's bench may not reach
  into the design; and 30, shown equivalent by the model (`python3 -m model.pivot_shift_check`).
- The power-cycle run's new check of the solver's SRAM gates, seen to fail after a power cycle, flagged only
  the last edge of the reset at power-on on the same bad netlist; this was not traced.
- The top's Liberty views carry no internal power; the integration notes give the power by state instead.
  SPEF is one RC corner for all three, and every figure through the typical-only SRAM models is an estimate.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, solver notes, integration notes, design review table |
| `model/` | bit-exact reference model, cycle model, case generator, pivot rounding check |
| `rtl/` | RTL of both levels and the wrappers; own SRAM models in `rtl/macros/` |
| `tb/`, `tests/` | top-level testbench, probe, unit and netlist testbenches, generated cases |
| `constraints/` | SDC by level and mode |
| `upf/` | power intent of both domains |
| `flow/`, `Makefile` | the layout's scripts and their settings, the views |
| `scripts/` | target checks, own sign-off checks, view check, simulation scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records, layout pictures, IR maps, report excerpts |
