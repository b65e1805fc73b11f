# Firozabad-TOA

Firozabad-TOA is the super-resolution time-of-arrival engine of a Wi-Fi positioning SoC, in ASAP7 at
900 MHz. It captures CSI from the channel estimator, builds a forward-backward smoothed 16 x 16
covariance, diagonalizes it with a cyclic Jacobi eigensolver on a CORDIC pivot unit, scans 256 coarse
and 64 fine delay bins against the signal subspace and reports the earliest path as a 64-bit result word
with an interrupt. The solver (`toa_solver`, a hardened partition with five SRAMs) sits on the switched
rail VDD_SR. The top (`toa_top`) with capture and its four SRAMs, APB registers, power sequencer,
result register and isolation clamps stays on VDD.

<img src="runs/toa_top_route.png" width="150" alt="toa_top routed: capture column west, south band, solver block north-east">

**Both levels are signed off: SIGNOFF PASS.** The solver's whole `signoff` run (08:28 to 09:12 UTC)
and the top's (09:13 to 09:45 UTC) both ended in SIGNOFF PASS, on the trees of commits f5155c6 and
6a1cf47, which differ only in the top's grid and in records, with nothing in `signoff/pending`. The RTL is frozen at commit e625c54 (`runs/rtl_freeze.rst`). The figures
below come from the runs recorded in `runs/`, made on that tree or, for the own checks and netlist
runs, on the same layouts (`runs/own_checks.rst`, `runs/netlist_sims.rst` name their commits).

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
| Setup at SS, sign-off | no negative slack | solver +15.1 ps, top +102.7 ps | runs/signoff_solver.rst, runs/signoff_top.rst |
| Power over the peak window | (taken at the peak) | solver 49.1 mW, both levels 71.4 mW | same |
| Hold at FF, sign-off | no negative slack | solver +13.9 ps, top +15.1 ps | same |
| Flat timing, both levels | no negative slack | setup +7.9 ps, hold +14.2 ps, every mode and corner | runs/flat_timing.rst |
| SLVT share | at most 25% of cells | 5.13% (solver 5.47%, top 0%) | runs/own_checks.rst |
| Idle power between measurements | at most 15% of peak | 6.46% (RTL activity in the idle window) | runs/own_checks.rst |
| Static IR drop, sign-off, at the peak | solver 0.8%, top 1.6% | solver 0.39%; top VDD 0.92%, VSS 1.30%, VDD_SR 0.97% | runs/signoff_solver.rst, runs/signoff_top.rst |
| Static IR drop at 1.25 times peak | 3% a rail | VDD 0.91%, VDD_SR 1.06% (both levels) | runs/own_checks.rst |
| Power-cycle four-state netlist run | no unknown always-on state, next result right | passes on the final netlists | runs/netlist_sims.rst |
| Scan shift of every chain | pattern through, `pmic_req` high | passes, 8 chains | runs/netlist_sims.rst |
| Coverage | 90% of lines and branches | top 99.1% and 98.8%, solver 99.4% and 99.1% | runs/signoff_top.rst, runs/signoff_solver.rst |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30, 19 of 20; solver 26 of 30, 17 of 20 | runs/mutants.rst |
| Die | 1.6:1, long side west, 53% start | 146.016 x 235.440 um (34,378 um2), solver 120.960 x 213.840 um, frozen | runs/rtl_freeze.rst |
| Size | about 48,000 cells (plan) | 77,779 solver and 3,504 top cells at synthesis | runs/cell_counts.rst |

## Status

Closed: the specification and interface specification, the bit-exact reference model and its cases,
the full RTL of both levels with `LANES` = 4 (frozen), the testbench (nine runs, all passing, on the
RTL and on both netlists of each level), constraints of every mode, synthesis, placement, scan,
clock trees, routing and GDS of both levels, the project's own checks (SLVT, idle power, IR at 1.25
times peak with maps, flat timing), the netlist simulations (scan shift, four-state reset, VDD_SR
power cycle), and CI.

Signed off: both levels, by `signoff run` on each (`runs/signoff_solver.rst`, `runs/signoff_top.rst`),
with their figures in `runs/signoff.csv`. The last changes of this pass, each with its reason: the
solver reset held by `rst_n` at once (the top's gate-level runs), the solver's M7 pins at 5.4 um and
the top's M8 at 5.4 um over the solver (IR drop), joined ground seams and a bump map on the current
outline (IR drop), buffers on the eight constant scan outputs (port buffers), power over the peak
window, the flat timing's port reference, the frozen outlines, and GDS written without timestamps.

Open, with nothing in `signoff/pending`:

- The design is about 81,000 cells at synthesis against the plan's 48,000, mostly in the Jacobi and
  pivot units and the covariance unit; the plan's figure is corrected in `doc/spec.rst`, not met.
- Four mutants of the top's draw survive (17, 22, 26, 100), each reasoned unreachable from the ports
  in `runs/mutants.rst`; the check passes with them. The solver's draw leaves seven (1, 6, 19, 30
  in all modules, 91, 97, 103 in control): five are reasoned unreachable, and 19 (a pivot shift
  register without reset, seen only in the first rotation after VDD_SR comes up) and 30 (rounding of
  a one-LSB pivot) are not settled (`runs/mutants.rst`).
- `make signoff` from a clean checkout (commit 97a8d67) rebuilt every netlist, DEF, GDS and view
  byte for byte equal to the working build, and both of its sign-off runs ended in SIGNOFF PASS
  (solver 28 checks, top 30, record compared); its own checks and netlist simulations had not ended
  when this was written (`runs/release_rebuild.rst`).
- The eigenvector and scan SRAMs count at their leakage in the own IR script's peak window; counted
  at 4 mW each, the solver's share was not measured.
- No script measures clock-pin slew, since no SDC sets a clock-path slew limit.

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
