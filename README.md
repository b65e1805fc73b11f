# Firozabad-TOA

Firozabad-TOA is the super-resolution time-of-arrival engine of a Wi-Fi positioning SoC, in ASAP7 at
900 MHz. It captures CSI from the channel estimator, builds a forward-backward smoothed 16 x 16
covariance, diagonalizes it with a cyclic Jacobi eigensolver on a CORDIC pivot unit, scans 256 coarse
and 64 fine delay bins against the signal subspace and reports the earliest path as a 64-bit result word
with an interrupt. The solver (`toa_solver`, a hardened partition with five SRAMs) sits on the switched
rail VDD_SR. The top (`toa_top`) with capture and its four SRAMs, APB registers, power sequencer,
result register and isolation clamps stays on VDD.

<img src="runs/toa_top_route.png" width="150" alt="toa_top routed: capture column west, south band, solver block north-east">

**Release 1.2: the design of commit 65afcd4, signed off at both levels (SIGNOFF PASS).** Release 1.2 is a
cost-down of the same block: the solver falls from 77,767 to 55,740 cells at synthesis with its function
unchanged bit for bit, and the die, sized again at 53% for the new netlists, from 146.016 x 235.440 um to
131.328 x 211.680 um. It also settles the findings of the release 1.1 review (`runs/closure_1_2.rst`). The
release run (`runs/release_1_2.rst`) ran `make signoff views SIGNOFF_FLAGS=--record` from a clean checkout of
commit 65afcd4 with an empty build folder, an empty `HOME` and a bare `PATH`. It rebuilt both levels to GDS,
both ended with SIGNOFF PASS, and the own checks, the netlist simulations, the view check and the equivalence
of both final netlists all passed. The release commit, which holds this README, differs from 65afcd4 only in
`runs/`, `doc/`, this file and the text of the project's own row in `signoff/pending`, so its design inputs are
byte for byte those of the run. Every figure below comes from that run unless its row names another record.

**Release 1.1: the design of commit a6027e0**, recorded in `runs/release_1_1.rst`: the solver signed off and
the top open on its mutant draw alone. **Release 1.0: the design of commit 7d28875, signed off at both levels**,
recorded in `runs/release_1_0.rst`. Each stays buildable from its commit: `git checkout a6027e0` (or
`7d28875`), then `make signoff views` in a clean checkout with the locked limits beside it, as its own release
run did.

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
netlist with the RTL, `signoff run --early` on both levels, the floorplan and scan target check
(`scripts/check_targets.tcl`), and `make assertion-faults` (about 6 s), which breaks copies of the
covariance and Jacobi units with the patches in `tests/cases/assertion_faults` and passes only when each
unit's bench fails with the message of the assertion that the patch aims at. It took 7 minutes on
commit fdcf081, with a release run beside it; the equivalence step took 96 s of its budget of 1,200 s
there.

## Rebuilding

`make signoff` rebuilds both levels to GDS and builds the hand-off views, then runs two chains side by
side: `signoff` on the solver and then on the top, and the project's own checks (`make own-checks`),
the netlist simulations (`make scan-sim reset-x-sim power-cycle-sim reset-cycle-sim pivot-start-sim`), the
view check (`make views-check`) and the equivalence of the final netlists (`make equiv-final`).
`make netlist-fail-cases` runs the power-cycle and `rst_n` benches on bad inputs, each of which must fail
(`runs/netlist_sims.rst`).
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
pins, and the solver's own run proves its inside. `test_mode` is left free in every step but the
solver's second, so the RTL gates' test enable and the forcing of isolation, `pmic_req` and the solver reset
are proved with the function. The solver's second step holds `test_mode` low, because the test enables of the
clock gates that synthesis infers are tied low in the synthesis netlist and join `test_mode` after the
floorplan; the scan shift simulation covers them. It leaves out the scan path with `scan_en` high (the scan shift simulation covers it), glitches
on clocks and resets in the top's steps and the solver's second (the solver's first step looks for them),
the crossings between `clk` and `pclk` (sign-off's crossing check covers them), timing, the power domains
(the checker sees one supply and the clamps as logic) and the SRAMs' contents. Each step must end in a full
proof within its budget (60 minutes for the solver's first, 10 for its second, 5 for each of the top's),
and any other ending fails `make signoff`. In the release run the four steps took 90, 3, 0 and 1 s.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Latency, last CSI beat to `res_valid` | at most 30,000 cycles | 24,418 cycles | bench `+test=workload` |
| Latency (release 1.2) | at most 27,000 cycles | 24,418 cycles, a goal of both levels | runs/release_1_2.rst |
| Pivot loop | at most 32 cycles | 31 cycles at every rotation, RTL assertion | every bench run |
| Setup at SS, sign-off | no negative slack | solver +28.8 ps, top +66.2 ps | runs/signoff_solver.rst, runs/signoff_top.rst |
| Hold at FF, sign-off | no negative slack | solver +14.1 ps, top +17.7 ps | same |
| Flat timing, both levels | no negative slack | setup +14.5 ps, hold +14.5 ps, every mode and corner | runs/flat_timing.rst |
| Clock-path slew | at most 100 ps (derived, 10% of the period is 111) | 81.2 ps solver, 69.5 ps top, at SS | runs/own_checks.rst |
| SLVT share | at most 25% of cells | 5.36% (solver 5.89%, top 0%) | runs/own_checks.rst |
| Idle power between measurements | at most 15% of peak | 1.95% (0.374 mW against 19.143 mW, both on the netlists) | runs/own_checks.rst |
| Idle standard-cell power (release 1.1) | at most 0.92 mW | 0.374 mW | runs/own_checks.rst |
| SRAM clocks in idle (release 1.1) | none toggles | none of the 9 | runs/own_checks.rst |
| Peak standard-cell power (release 1.2) | at most release 1.1's 29.184 mW | 19.143 mW | runs/own_checks.rst |
| Static IR drop at 1.25 times peak | 3% a rail, every clocked SRAM at 4 mW | VDD 0.97%, VDD_SR 1.39%, VSS 2.10% (both levels, 8 SRAMs clocked) | runs/own_checks.rst |
| Static IR drop, sign-off, at the peak | solver 0.8%, top 1.6% | solver 0.30%; top VDD 0.39%, VDD_SR 0.69%, VSS 0.59% | runs/signoff_solver.rst, runs/signoff_top.rst |
| Power over the peak window, sign-off | (taken at the peak) | solver 20.9 mW, both levels 31.1 mW | same |
| Power-cycle four-state netlist run | no unknown always-on state, next result right | passes on the final netlists; every solver SRAM clock pin shut from the 5th edge of each reset | runs/netlist_sims.rst |
| Scan shift of every chain | pattern through, `pmic_req` high | passes, 8 chains | runs/netlist_sims.rst |
| Equivalence of the final netlists | full proof | both levels, two steps each | runs/release_1_2.rst |
| Coverage | 90% of lines and branches | top 99.0% and 98.5%, solver 99.3% and 98.9% | runs/signoff_top.rst, runs/signoff_solver.rst |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30, 19 of 20; solver 26 of 30, 17 of 20 | runs/mutants.rst |
| Die | 1.6:1, long side west, 53% start | 131.328 x 211.680 um (27,799.5 um2), solver 106.704 x 190.080 um, goals of both levels | runs/closure_1_2.rst |
| Size | about 48,000 cells (plan) | 55,740 solver and 3,391 top cells at synthesis (sign-off's count) | runs/area_1_2.rst |
| Solver size (release 1.2) | at most 62,000 cells at synthesis | 55,740, a goal of the solver | runs/area_1_2.rst |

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
the block's outline, pins, clock insertion and power by state, the review table with every case of the
four reviews, and CI. Both levels are signed off (SIGNOFF PASS).

Changes of release 1.2, each with its reason (`runs/closure_1_2.rst`, `runs/area_1_2.rst`): a breakdown of
the solver's cells by function; clock gates that synthesis infers on every register group of 8 or more bits
of the solver in place of its hold multiplexers, with their test enables on `test_mode`; the Jacobi, pivot,
covariance, lane, scan and detector RTL redesigned for area with the same results; the solver's reset
registered at its edge; both outlines sized again at 53% and held as goals; the rows at the SRAM halos' edges
cut, so no rail lacks a via; the top's tree built on solver views without insertion arcs, with no buffers after
it; buffers on every solver input that meets logic; the solver's early input edges 20 ps earlier; the
power-cycle run's check of the solver's SRAM clocks on every pin and every edge; the floorplan stopping on a
clock gate whose test enable is neither `test_mode` nor a tie; and the release's targets as goals and own
limits. Changes of release 1.1 are in `runs/closure_1_1.rst`.

Open:

- Setup at the top alone is +66.2 ps against release 1.0's +198.5 ps and release 1.1's +156.4 ps
  (`signoff/pending`, an own row). Its worst path now runs inside the top, through the latency maximum's
  24-bit compare, with the top's synthesis netlist unchanged since release 1.1, and the paths into the
  solver read +95.8 ps. Four trees were tried (`runs/closure_1_2.rst`); the one taken holds sign-off's port
  skew at 25.1 ps of 55.6 without buffers. Flat setup is +14.5 ps, limited inside the solver.
- The design is 59,131 cells at synthesis against the plan's 48,000, mostly in the lanes' 16 multipliers,
  the Jacobi and pivot units and their caches; the plan's figure is corrected in `doc/spec.rst`, not met.
- Survivors of both draws (`runs/mutants.rst`): none can be shown at the ports from a reset. Solver 21 needs a
  power-up state that no port sets (the pivot start run caught it on release 1.1, not run for this draw), and
  solver 97 shows only through the RTL's own pivot loop assertion, which the netlist draw does not carry.
- The Jacobi unit checks its cache write ports but not its read ports (design review row 32), and nothing in
  the covariance unit asserts that a read and a write never meet on one SRAM address (row 26).
- The power-cycle run covers the power-on reset and one power cycle, not a reset of `rst_n` alone, leaves the
  first four edges of each reset unwatched, and some of its fail paths (a reset that is unknown at an edge,
  too short, never released, or a wrong count of resets) were not seen to fail on a whole run.
- From the reset state, 41 flops of the top's `clk` chain are unknown before the scan shift in release 1.2,
  against none in release 1.1, with the top's RTL unchanged; the shift passes, and which flops they are was
  not traced (`runs/netlist_sims.rst`).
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
