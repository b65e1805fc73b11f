# Firozabad-TOA

Firozabad-TOA is the super-resolution time-of-arrival engine of a Wi-Fi positioning SoC, in ASAP7 at
900 MHz. It captures CSI from the channel estimator, builds a forward-backward smoothed 16 x 16
covariance, diagonalizes it with a cyclic Jacobi eigensolver on a CORDIC pivot unit, scans 256 coarse
and 64 fine delay bins against the signal subspace and reports the earliest path as a 64-bit result word
with an interrupt. The solver (`toa_solver`, a hardened partition with five SRAMs) sits on the switched
rail VDD_SR. The top (`toa_top`) with capture and its four SRAMs, APB registers, power sequencer,
result register and isolation clamps stays on VDD.

<img src="runs/toa_top_route.png" width="150" alt="toa_top routed: capture column west, south band, solver block north-east">

**The block is not signed off.** Both levels are routed to GDS. The solver's whole `signoff` run ended
in SIGNOFF FAIL (ir, and items whose fixes await a rerun), and the top's second whole run failed only on a
pending row that no longer applied, which is now removed; every open item stands in `signoff/pending`. The figures below come from the runs recorded in
`runs/`, made on the tree of commit 01be9db (RTL of 03:21, flow and constraints of 04:45).

## What it needs

- The installed `signoff` command, which is the project's sign-off (`signoff help`). Only its
  SIGNOFF PASS counts as signed off.
- The open tools and the ASAP7 platform of the machine (OpenROAD, KLayout, Verilator, `$FLOW_HOME`,
  `$PDK_ROOT`) and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names
  with their versions.
- Python 3 with NumPy for the reference model.

## Test command

    make -j 3 ci

`.ci/run` calls it. It runs `signoff run --only lock,design,bench,mutants` on both levels, the flow of
`toa_solver` through global placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the equivalence of that placed netlist with
the RTL, `signoff run --early` on both levels, and the floorplan and scan target check
(`scripts/check_targets.tcl`).

`make signoff` rebuilds both levels to GDS, runs `signoff` on the solver and then the top, then the
project's own checks (`make own-checks`) and the netlist simulations (`make scan-sim reset-x-sim
power-cycle-sim`). `make unit` runs the unit testbenches, and `python3 -m model.cases --check` confirms
that the test cases match the model.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Latency, last CSI beat to `res_valid` | at most 30,000 cycles | 24,418 cycles | bench `+test=workload` |
| Pivot loop | at most 32 cycles | 31 cycles, RTL assertion | every bench run |
| Setup at SS, placed | within about 5% (-55 ps) | solver +48 ps, top +131 ps | runs/placement.rst |
| Setup at SS, routed | no negative slack | solver +13.5 ps, top +145.9 ps | runs/solver_closure.rst, runs/top_route.rst |
| Hold at FF, routed | no negative slack | solver +14.0 ps, top +14.6 ps | same |
| Flat timing, both levels | no negative slack | inner paths meet; port budgets -147.7 ps setup, -138.6 ps hold (open) | runs/flat_timing.rst |
| SLVT share | at most 25% of cells | 3.8% (solver 4.0%, top 0%) | runs/flat_timing.rst |
| Idle power between measurements | at most 15% of peak | 4.1% (estimate, placed top) | runs/own_checks.rst |
| Static IR drop, signoff | solver 0.8%, top 1.6% | solver VSS 1.04%, VDD_SR 0.90%; top VSS 47%, VDD 1.94% (open) | runs/signoff_solver.rst, runs/signoff_top.rst |
| Power-cycle four-state netlist run | no unknown always-on state, next result right | passes on the final netlists | runs/netlist_sims.rst |
| Scan shift of every chain | pattern through, `pmic_req` high | passes, 8 chains | runs/netlist_sims.rst |
| Coverage | 90% of lines and branches | 99.1% and 98.8% | runs/mutants.rst |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | runs/mutants.rst |
| Die | 1.6:1, long side west, 53% start | 146.0 x 235.4 um; solver 121.0 x 213.8 um at 53% | doc/spec.rst |
| Size | about 48,000 cells (plan) | 81,600 solver and 3,500 top cells at synthesis | runs/cell_counts.rst |

## Status

Closed: the specification and interface specification, the bit-exact reference model and its cases,
the full RTL of both levels with `LANES` = 4, the testbench (nine runs, all passing), constraints of
every mode, synthesis, placement, clock trees, routing and GDS of both levels, the netlist simulations
(scan shift, four-state reset, VDD_SR power cycle), and CI.

Open, each with its figure in `signoff/pending`:

- Static IR drop at both levels. The solver's eigenvector SRAMs need denser straps, and the top's VSS
  feed points miss the west column.
- Gate-level simulation at the top. The solver RTL's pipeline assertion fires in the first clock edges
  of a random start of the top's netlist, before the solver reset has acted. The cause is not confirmed.
- Flat timing of the port budgets, counted from the mean of both levels' registers.
- The fixes to the solver's sdc and structure items and the top's electrical and exceptions items are
  in, and await a whole sign-off run. No run has been recorded in `runs/signoff.csv`.
- The design is about 85,000 cells against the plan's 48,000, mostly in the Jacobi and pivot units and
  the covariance unit. The RTL is not frozen yet.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, solver notes, integration notes, design review table |
| `model/` | bit-exact reference model, cycle model, case generator |
| `rtl/` | RTL of both levels and the wrappers; own SRAM models in `rtl/macros/` |
| `tb/`, `tests/` | top-level testbench, unit and netlist testbenches, generated cases |
| `constraints/` | SDC by level and mode |
| `upf/` | power intent of both domains |
| `flow/`, `Makefile` | the layout's scripts and their settings |
| `scripts/` | target checks, own sign-off checks, simulation helpers |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records, layout pictures, report excerpts |
