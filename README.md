# Firozabad-TOA

Firozabad-TOA is the super-resolution time-of-arrival engine of a Wi-Fi positioning SoC, in ASAP7 at
900 MHz. It captures CSI from the channel estimator, builds a forward-backward smoothed 16 x 16
covariance, diagonalizes it with a cyclic Jacobi eigensolver on a CORDIC pivot unit, scans 256 coarse
and 64 fine delay bins against the signal subspace and reports the earliest path as a 64-bit result word
with an interrupt. The solver (`toa_solver`, a hardened partition with five SRAMs) sits on the switched
rail VDD_SR. The top (`toa_top`) with capture and its four SRAMs, APB registers, power sequencer,
result register and isolation clamps stays on VDD.

<img src="runs/toa_top_route.png" width="150" alt="toa_top routed: capture column west, south band, solver block north-east">

**Release 1.0: the design of commit 7d28875, signed off at both levels (SIGNOFF PASS).** The release run
(`runs/release_1_0.rst`) ran `make signoff views` from a clean checkout of commit 7d28875 with an
empty build folder, an empty `HOME` and a bare `PATH`. It rebuilt both levels to GDS and ended with
SIGNOFF PASS on the solver and on the top, the own checks, the netlist simulations and the view check
all passing. The release commit, which holds this README, differs from 7d28875 only in `runs/`,
`doc/`, `tools/README.rst` and this file, so its design inputs are byte for byte those of the run. Every
figure below comes from that run unless its row names another record. Nothing stands in
`signoff/pending`.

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
(`scripts/check_targets.tcl`). It took 8 minutes on commit 7d28875.

## Rebuilding

`make signoff` rebuilds both levels to GDS and builds the hand-off views, then runs two chains side by
side: `signoff` on the solver and then on the top, and the project's own checks (`make own-checks`),
the netlist simulations (`make scan-sim reset-x-sim power-cycle-sim pivot-start-sim`) and the view
check (`make views-check`). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make views` alone
writes the hand-off views into `build/views/` (`runs/views.rst`, `doc/integration.rst`). `make unit`
runs the unit testbenches, and `python3 -m model.cases --check` confirms that the test cases match the
model.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Latency, last CSI beat to `res_valid` | at most 30,000 cycles | 24,418 cycles | bench `+test=workload` |
| Pivot loop | at most 32 cycles | 31 cycles, RTL assertion | every bench run |
| Setup at SS, sign-off | no negative slack | solver +12.4 ps, top +198.5 ps | runs/signoff_solver.rst, runs/signoff_top.rst |
| Hold at FF, sign-off | no negative slack | solver +13.1 ps, top +9.5 ps | same |
| Flat timing, both levels | no negative slack | setup +17.3 ps, hold +10.0 ps, every mode and corner | runs/flat_timing.rst |
| Clock-path slew | at most 100 ps (derived, 10% of the period is 111) | 78.1 ps solver, 69.7 ps top, at SS | runs/own_checks.rst |
| SLVT share | at most 25% of cells | 5.12% (solver 5.43%, top 0%) | runs/own_checks.rst |
| Idle power between measurements | at most 15% of peak | 6.23% (1.85 mW against 29.68 mW, both on the netlists) | runs/own_checks.rst |
| Static IR drop at 1.25 times peak | 3% a rail, 9 SRAMs at 4 mW | VDD 0.91%, VDD_SR 1.20%, VSS 2.20% (both levels) | runs/own_checks.rst |
| Static IR drop, sign-off, at the peak | solver 0.8%, top 1.6% | solver 0.39%; top VDD 0.92%, VSS 1.30%, VDD_SR 0.94% | runs/signoff_solver.rst, runs/signoff_top.rst |
| Power over the peak window, sign-off | (taken at the peak) | solver 47.9 mW, both levels 70.0 mW | same |
| Power-cycle four-state netlist run | no unknown always-on state, next result right | passes on the final netlists | runs/netlist_sims.rst |
| Scan shift of every chain | pattern through, `pmic_req` high | passes, 8 chains | runs/netlist_sims.rst |
| Coverage | 90% of lines and branches | top 99.1% and 98.8%, solver 99.4% and 99.1% | runs/signoff_top.rst, runs/signoff_solver.rst |
| Mutants | 85% of 30, 70% of 20 in control | top 27 of 30, 19 of 20; solver 26 of 30, 17 of 20 | runs/mutants.rst |
| Die | 1.6:1, long side west, 53% start | 146.016 x 235.440 um (34,378 um2), solver 120.960 x 213.840 um, frozen | runs/rtl_freeze.rst |
| Size | about 48,000 cells (plan) | 77,779 solver and 3,504 top cells at synthesis | runs/cell_counts.rst |

The SRAMs have typical-only models, so every timing, power and IR figure that passes through them is
an estimate, and the top's sign-off times the solver by its abstract.

## Status

Closed: the specification and interface specification, the bit-exact reference model and its cases,
the full RTL of both levels with `LANES` = 4 (frozen at commit e625c54, unchanged since), the
testbench (eleven sign-off runs and two own runs, all passing), constraints of every mode with a
clock-path slew limit, synthesis, placement, scan, clock trees, routing and GDS of both levels, the
own checks, the netlist simulations, the hand-off views with their check, the integration notes, the
review table with every case of both reviews, and CI.

Changes since the first signed-off pass, each with its reason (`runs/closure.rst`): a 100 ps clock-path
slew limit in every SDC and a script that reads it at every clock pin; the own IR check counting every
SRAM whose clock runs in the peak window at 4 mW and judging VSS; idle power measured on the netlists;
bench runs for the final-beat hold with VDD_SR off and with `res_ready` low; a probe run of the pivot
unit's registers from every power-up state; a VDD_SR pin in the top's layout; the top's GDS without
repeated kit shapes; and the views.

Open, with nothing in `signoff/pending`:

- The design is about 81,300 cells at synthesis against the plan's 48,000, mostly in the Jacobi and
  pivot units and the covariance unit; the plan's figure is corrected in `doc/spec.rst`, not met.
- Survivors of sign-off's mutant draws (`runs/mutants.rst`). Top: 17, 22, 26 and 100, reasoned
  unreachable by reading. Solver: 1, 6, 91, 97 and 103, reasoned unreachable by reading only; 19,
  caught by `make pivot-start-sim` outside the draw, since sign-off's bench may not reach into the
  design; and 30, shown equivalent by the model (`python3 -m model.pivot_shift_check`).
- The own IR solve of the solver warns that four SRAM supply pins on VDD_SR have metal that no wire or
  via joins to a source, the most 4.5% of the area of `u_cov_mem0`'s VDD pin. Sign-off's grid check
  passes, and this was not looked into further.
- The netlist run of `burst_idle` spans 3,024 ns where the RTL run spans 3,000 ns for the same loop;
  the idle figure is cut to the window that each run prints, and the cause was not traced.
- The top's Liberty view models the functional mode only and carries no internal power.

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
