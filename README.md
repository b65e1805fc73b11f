# Firozabad-TOA

Firozabad-TOA is the super-resolution time-of-arrival engine of a Wi-Fi positioning SoC, in ASAP7 at
1 GHz, with a 900 MHz grade on the same layout. It captures CSI from the channel estimator, builds a
forward-backward smoothed 16 x 16 covariance, diagonalizes it with a cyclic Jacobi eigensolver on a CORDIC
pivot unit, scans 256 coarse and 64 fine delay bins against the signal subspace and reports the earliest
path as a 64-bit result word with an interrupt. The solver (`toa_solver`, a hardened partition with five
SRAMs) sits on the switched rail VDD_SR. The top (`toa_top`) with capture and its four SRAMs, APB
registers, power sequencer, result register and isolation clamps stays on VDD.

<img src="runs/toa_top_route.png" width="150" alt="toa_top routed: capture column west, south band, solver block north-east">

<img src="runs/toa_top_landscape_route.png" width="300" alt="toa_top_landscape routed: capture SRAM pairs in the south band, solver block above, east column">

<img src="runs/toa_top_rf64_route.png" width="150" alt="toa_top_rf64 routed: four capture pairs in the west column, south band, solver block north-east">

**Release 1.8: commit 3fc217e (design inputs) with its records, the three layouts laid out again at the top and
signed off at both levels (SIGNOFF PASS) with `clk` at 1.000 ns.** A statistics read or a CONFIG or THRESHOLD write
now waits through `rst_n` with `pready` low and completes after the release, a read loads only held values that a
reset does not clear under it, and STATUS ready and IRQ_STATUS read 0 from the assertion of `rst_n` (the interface
specification's APB registers and Resets). Every top SDC derates the solver's bin store by 10%, as the solver's own
constraints do. The base's and the landscape's solvers are byte for byte releases 1.4's and 1.5's
(`runs/release_1_8.rst`). The release runs ran from clean checkouts with a copy of the lock beside each, an empty
build folder, an empty `HOME` and a bare `PATH`: `make signoff views base-identity eco-rehearsal
SIGNOFF_FLAGS=--record` on 435caba, `make VARIANT=landscape signoff views landscape-identity
SIGNOFF_FLAGS=--record` and `make VARIANT=landscape eco-rehearsal` on 3fc217e, which repairs the slew of the
landscape top's test trees, and `make VARIANT=rf64 signoff views SIGNOFF_FLAGS=--record` on f6029c6, whose design
inputs are 3fc217e's, with the memory derivative's `make VARIANT=rf64 eco-rehearsal` on 0254f71, which gives that
top a 13th spare cluster. The flow of 3fc217e rebuilds the base's top of 435caba byte for byte (final DEF and
netlist, on the development build), and the memory derivative's run of f6029c6 rebuilt both levels of its run of
0254f71 byte for byte. All six levels ended with SIGNOFF PASS, and on each of the three layouts `make signoff`
passed with every own check, netlist simulation (the APB reset bench and the bad inputs among them), view check and
proof; every line of `make base-identity` and of `make VARIANT=landscape landscape-identity` read OK. The figures
below come from these runs, and the release commit differs from 3fc217e only in `runs/`, `doc/` and this file.

**Release 1.7: commit c623efd (design inputs) with its records, the base of release 1.4 and the landscape
derivative of release 1.5 as built, and a memory derivative on 64-word register files signed off at both levels
(SIGNOFF PASS) with `clk` at 1.000 ns.** The memory derivative (`make VARIANT=rf64`) replaces every 128-word
two-port store with two `fakeregfile_64x64` cuts and the bin store with two `fakeram7_256x32` cuts, 18 cuts in
all, each behind a clock gate of its own, with the function, model, locked testbench and every figure of the
specification unchanged (`doc/rf64.rst`, the specification's Memory derivative section). Its outline follows the
base's rule on its own synthesis, 104.976 x 209.52 um for the solver and 143.424 x 231.12 um for the top, within the
block's frozen 34,378.01 um2. Its grids strap the cuts at half the base's pitch and its ground bumps stand over the
solver's regfile columns, for the 16 cuts that the peak window clocks. The release runs ran `make VARIANT=rf64
signoff views eco-rehearsal SIGNOFF_FLAGS=--record`, `make base-identity eco-rehearsal` and `make
VARIANT=landscape landscape-identity eco-rehearsal` side by side from three clean checkouts of c623efd with empty
build folders, an empty `HOME` and a bare `PATH` (`runs/rf64_1_7.rst`). Both derivative levels ended with SIGNOFF
PASS, `make signoff` passed with every own check, netlist simulation, view check and proof, both older layouts
matched their releases file for file, and their rehearsals passed all 41 steps with release 1.6's spares and
figures. The derivative's metal-only rehearsal passed all 41 steps at the end of its run (20:47:32 to 22:59:00 UTC), and
again in a second clean checkout that ran it alone beside the main run and built the same layout byte for byte. The release commit differs from c623efd only in `runs/`, `doc/`, this file and a fix
of the IR feedback step's wait in `tools/` (`runs/rf64_1_7.rst`). The memory derivative's figures below come from
its run; the base's and the landscape's from release 1.6's runs, whose layouts release 1.7 rebuilt byte for byte.

**Release 1.6: commit 09f20fb (design inputs) with its records, the base of release 1.4 unchanged and the
landscape derivative ready for tape-out, all four levels signed off (SIGNOFF PASS) with `clk` at 1.000 ns.**
The derivative now has its own metal-only ECO rehearsal on its routed databases (`make VARIANT=landscape
eco-rehearsal`), with the spares chosen by the base's rule and held to each level's own rail, and the two
findings of the release 1.5 review are traced: the solver's clock pin, which the tree reaches later in the
derivative with no margin lost against the read-port window, so the tree stays as built, and the IR margin,
whose cause was our own check's one-load model of the solver, now replaced by the solver's load at its joints
(`runs/landscape_1_6.rst`, `runs/ir_solver_joints.rst`). The release runs ran `make signoff views base-identity
eco-rehearsal SIGNOFF_FLAGS=--record` and `make VARIANT=landscape signoff views eco-rehearsal landscape-identity
SIGNOFF_FLAGS=--record` side by side from two clean checkouts of 09f20fb with empty build folders, an empty
`HOME` and a bare `PATH`. All four levels ended with SIGNOFF PASS with sign-off's figures equal to release 1.5's,
every own check, netlist simulation, view check, proof and all 41 steps of each rehearsal passed, and both
layouts matched their earlier runs file for file (`make base-identity` against release 1.4, `make
landscape-identity` against release 1.5). The release commit differs from 09f20fb only in `runs/`, `doc/` and
this file. The figures below come from these runs.

**Release 1.5: commit a5f8869, two layouts of one design, each signed off at both levels (SIGNOFF PASS) with
`clk` at 1.000 ns.** The base is release 1.4's block as built: `make signoff views` rebuilds it from the shared
flow scripts byte for byte (`make base-identity` checks both synthesis netlists, both floorplan and final DEFs,
both GDS and both LEFs against release 1.4's run). The landscape derivative (`make VARIANT=landscape`) is the same
RTL and synthesis netlists laid out for a slot of 2:1 with its long side south: CSI on the south edge, results
on the north, APB and PMIC on the east (`doc/landscape.rst`, and the specification's Landscape derivative
section). The release runs (`runs/landscape_1_5.rst`) ran `make signoff views base-identity
SIGNOFF_FLAGS=--record` and `make VARIANT=landscape signoff views SIGNOFF_FLAGS=--record` side by side from two
clean checkouts of a5f8869 with empty build folders, an empty `HOME` and a bare `PATH`; all four levels ended
with SIGNOFF PASS, and every own check, netlist simulation, view check and proof passed on both. The release
commit differs from a5f8869 only in `runs/`, `doc/` and this file. Its figures are in `runs/landscape_1_5.rst`.

**Release 1.4: the design of commit 5bdaac5, signed off at both levels (SIGNOFF PASS) with `clk` at
1.000 ns,** and the base of release 1.5. Release 1.4 readies the block for tape-out: both levels carry spare cells for metal-only fixes (56
clusters in the solver, 11 in the top, `runs/spares_1_4.rst`), and `make eco-rehearsal` shows two such fixes on
the release's own routed databases with the base layers unchanged (`runs/eco_rehearsal.rst`). It also settles the
findings of the release 1.3 review. The function, the outline, the pins, the macro places and the bumps are
release 1.3's: both synthesis netlists are byte for byte release 1.3's, and both LEFs are identical. The release
run (`runs/release_1_4.rst`) ran `make signoff views SIGNOFF_FLAGS=--record` and `make eco-rehearsal` from a
clean checkout of commit 5bdaac5 with an empty build folder, an empty `HOME` and a bare `PATH`. It rebuilt both
levels to GDS, both ended with SIGNOFF PASS, and the spare check, the own checks at 1 GHz, the power and flat
timing at 900 MHz, the netlist simulations with their 68 bad inputs, the view check, the equivalence of both final
netlists and every step of the ECO rehearsal passed. Its release commit, 6abda0e, differed from 5bdaac5 only in
records, documents and the figure of the open row in `signoff/pending`.

**Release 1.3: the design of commit b7152aa**, signed off at both levels at 1.000 ns and recorded in
`runs/release_1_3.rst`. **Release 1.2: commit 65afcd4**, signed off at both levels at 900 MHz, in
`runs/release_1_2.rst`. **Release 1.1: commit a6027e0**, in `runs/release_1_1.rst`: the solver signed off and
the top open on its mutant draw alone. **Release 1.0: commit 7d28875, signed off at both levels**, in
`runs/release_1_0.rst`. Each stays buildable from its commit: `git checkout b7152aa` (or `65afcd4`, `a6027e0`,
`7d28875`, or `5bdaac5` for release 1.4), then `make signoff views` in a clean checkout with the locked limits
beside it, as its own release run did. Releases 1.5 (`a5f8869`) and 1.6 (`09f20fb`) build the base with `make
signoff views` and the derivative with `make VARIANT=landscape signoff views`, and 1.6 adds `eco-rehearsal` to
both. Release 1.7 (`c623efd`) builds all three: `make signoff views eco-rehearsal`, `make VARIANT=landscape
signoff views eco-rehearsal` and `make VARIANT=rf64 signoff views eco-rehearsal`.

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
(`scripts/check_targets.tcl`), `make assertion-faults` (about 12 s), which breaks copies of the
covariance and Jacobi units with the patches in `tests/cases/assertion_faults` and passes only when each
unit's bench fails with the message of the assertion that the patch aims at, `make apb-reset-rtl`, the APB
transfers across `rst_n` on the top's RTL (under a second), and `make ci-landscape`: the
derivative's solver through global placement with the same stops, its early sign-off (with the lock) and the
target check of its outline and pins, and `make ci-rf64`: the memory derivative's solver from its own synthesis
through global placement with the same checks, and `signoff run --only lock,design,bench` of its solver with the
wrappers' extra benches. It took 26 minutes on commit 435caba, while three release runs shared the machine; the
equivalence step's budget is 1,200 s.

## Rebuilding

`make signoff` rebuilds both levels to GDS and builds the hand-off views, then runs two chains side by
side: `signoff` on the solver and then on the top, and the target check of both placed levels (`make targets`),
the spare check with its bad inputs (`make spare-check
spare-check-cases`: count, area, leakage and largest distance by kind, and every spare where the floorplan put
it), the project's own checks at 1 GHz (`make own-checks`),
the power by window and the flat timing at 900 MHz (`make own-power-900 own-flat-timing-900`), the netlist
simulations (`make scan-sim reset-x-sim power-cycle-sim reset-cycle-sim apb-reset-sim pivot-start-sim`) with the runs of
the power-cycle and `rst_n` benches on bad inputs, each of which must fail (`make netlist-fail-cases`,
`runs/netlist_sims.rst`), the view check (`make views-check`) and the equivalence of the final netlists
(`make equiv-final`).
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make views` alone writes the hand-off views into
`build/views/` (`runs/views.rst`, `doc/integration.rst`), `make views-pins PINS_BEFORE=FOLDER` compares both
LEFs with an earlier release's views, and `make clock-insertion` measures the clock insertion that the
integration notes give. `make port-budgets` measures the worst setup (SS) and hold (FF) slack of each port group
of the integration notes against its budget in every mode, on the top's final netlist and SPEF, and
`make port-budgets-cases` runs it on bad inputs, each of which must stop it. Both take `VARIANT=landscape` for
the derivative's layout. `make eco-rehearsal` (about 50 minutes) applies the two rehearsal ECOs of
`tests/cases/eco_rehearsal/` to the routed databases in `build/` (or in `ECO_BASE`, which sign-off takes as
`-D base`) and checks each: the layout and GDS compares with the base, the proof against the patched RTL, the
directed and power-cycle benches, and sign-off's routing, drc, lvs, slack, electrical and frozen checks on a
configuration of the patched copy (`runs/eco_rehearsal.rst`). It takes a spare only on its level's own rail, and
`VARIANT=landscape` runs it on the derivative's databases. These configurations are committed in
`signoff/eco/`, the derivative's with `_landscape` in their names. They are written by
`scripts/eco/signoff_config.py`, and the rehearsal fails when the committed file differs from the one that the
script writes from the build.
`make base-identity` compares the base solver's synthesis netlist, floorplan and final DEFs, GDS and LEFs with
release 1.4's (`runs/release_1_4.sha256`), and `make VARIANT=landscape landscape-identity` the landscape
solver's with release 1.5's; the top's lines of those records are compared at commit c623efd, since release
1.8 changed the top. `make pictures` draws both final layouts into `runs/` at 1,200 pixels
on the long side, and `make congestion-picture` runs the solver's global route again on its tree database and
draws the congestion along the edge of the `csi_rd_*` pins (`runs/toa_solver_landscape_congestion.png` for the
derivative). Both read the build folder, or a release run's with `PICTURE_BUILD=FOLDER`.

Every target above builds the base. The memory derivative has the same targets with `VARIANT=rf64` (its
configurations are `signoff/toa_solver_rf64.toml` and `signoff/toa_top_rf64.toml`, its folders
`build/toa_solver_rf64` and `build/toa_top_rf64`, its ECO configurations `signoff/eco/*_rf64.toml`); unlike the
landscape, it synthesizes its own netlists from its memory wrappers in `rtl/rf64/`, with its own constraints
(`constraints/toa_*_rf64_*.sdc`) and power intent (`upf/toa_top_rf64.upf`). `make unit` includes the wrappers'
bench (`build/unit/rf64_memory.pass`). The landscape derivative has the same targets with `VARIANT=landscape`:
`make VARIANT=landscape signoff` (its configurations are `signoff/toa_solver_landscape.toml` and
`signoff/toa_top_landscape.toml`, its folders `build/toa_solver_landscape` and `build/toa_top_landscape`),
`make VARIANT=landscape views` (into `build/views_landscape/`), `make VARIANT=landscape own-checks`,
`make VARIANT=landscape own-power-900 own-flat-timing-900`, `make VARIANT=landscape targets`, `spare-check`,
`port-budgets`, `clock-insertion`, `pictures` and each layout stage (`gds-solver`, `gds-top` and so on). Its
layout starts from a copy of the base's synthesis netlists, so both share one synthesis.
`make unit` runs the unit testbenches, and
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
and any other ending fails `make signoff`. Spare registers and clock gates, whose outputs are open, are compare points of the final netlist alone; the
second step allows exactly those. In the release run the four steps took 96, 3, 1 and 0 s.

## Targets and results

### Base (release 1.8)

From the base's release 1.8 run (`runs/release_1_8.rst`, commit 435caba).

| Target | Specification | Measured | Where |
|---|---|---|---|
| `clk` period (release 1.3) | 1.000 ns at SS, each level and flat | both levels sign off at 1.000 ns (goal `period_ns` of both) | runs/release_1_4.rst |
| Latency, last CSI beat to `res_valid` | at most 30,000 cycles | 24,418 cycles | bench `+test=workload` |
| Latency (releases 1.2 to 1.4) | at most 27,000 cycles | 24,418 cycles, a goal of both levels | runs/release_1_4.rst |
| Pivot loop | at most 32 cycles | 31 cycles at every rotation, RTL assertion | every bench run |
| Setup at SS, sign-off, 1.000 ns | no negative slack | solver +51.5 ps, top +124.1 ps | runs/release_1_8.rst |
| Hold at FF, sign-off | no negative slack | solver +9.3 ps, top +19.9 ps | same |
| Flat timing, both levels | no negative slack | setup +31.5 ps at 1.000 ns and +142.5 ps at 1.111 ns, hold +10.2 ps, every mode and corner, the bin store derated by 10% | runs/release_1_8.rst |
| Clock-path slew | at most 100 ps (10% of the period) | 78.0 ps solver, 73.8 ps top, at SS | runs/release_1_8.rst |
| SLVT share | at most 25% of cells | 9.06% (solver 9.93%, top 0%) | runs/release_1_8.rst |
| Idle power between measurements | at most 15% of the 1 GHz peak | 2.03% (0.438 mW against 21.542 mW, both on the netlists) | runs/release_1_8.rst |
| Idle standard-cell power (release 1.1) | at most 0.92 mW | 0.438 mW at 1 GHz, 0.411 mW at 900 MHz | runs/release_1_8.rst |
| SRAM clocks in idle (release 1.1) | none toggles | none of the 9 | runs/release_1_8.rst |
| Peak standard-cell power at 1 GHz (release 1.3) | at most 23.4 mW | 21.542 mW (19.404 mW at 900 MHz) | runs/release_1_8.rst |
| Static IR drop at 1.25 times the 1 GHz peak | 3% a rail, every clocked SRAM at 4 mW | VDD 0.97%, VDD_SR 2.00%, VSS 1.48% (both levels, 8 SRAMs clocked; 2.09% and 1.54% after the feedback pass) | runs/release_1_8.rst, runs/ir_solver_joints.rst |
| Static IR drop, sign-off, at the peak | solver 0.8%, top 1.6% | solver 0.33%; top VDD 0.43%, VDD_SR 0.78%, VSS 0.65% | runs/release_1_8.rst |
| Power over the peak window, sign-off | (taken at the peak) | solver 23.5 mW, both levels 34.7 mW, at 1 GHz | same |
| Outline, pins and bumps (releases 1.3, 1.4) | release 1.2's | die and solver outline unchanged, both LEFs identical to release 1.3's | runs/release_1_4.rst |
| Power-cycle four-state netlist run | no unknown always-on state, next result right | passes on the final netlists, with a power-down and `presetn` alone during jobs and the isolation enable watched in every state | runs/netlist_sims.rst |
| Reset of `rst_n` alone (release 1.3) | reset values, 18 edges, next result right | passes on the final netlists, idle and during jobs, with every register and statistic read back | runs/netlist_sims.rst |
| Scan shift of every chain | pattern through, `pmic_req` high | passes, 8 chains | runs/netlist_sims.rst |
| APB transfers across `rst_n` (release 1.8) | waiting reads and writes wait through `rst_n`; STATUS ready and IRQ_STATUS 0 from its assertion | passes on the RTL and on the final netlists of all three layouts; the previous RTL fails it (18 errors) and the register block's unit bench (120 errors) | runs/release_1_8.rst |
| Equivalence of the final netlists | full proof | both levels, two steps each, spares in | runs/release_1_4.rst |
| Coverage | 90% of lines and branches | top 99.0% and 98.5%, solver 99.3% and 98.9% | runs/signoff_top.rst, runs/signoff_solver.rst |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30, 19 of 20; solver 26 of 30, 17 of 20 | runs/mutants.rst |
| Die | 1.6:1, long side west, 53% start | 131.328 x 211.680 um (27,799.5 um2), solver 106.704 x 190.080 um, goals of both levels | runs/closure_1_2.rst |
| Size | about 48,000 cells (plan) | 55,631 solver and 3,250 top cells at synthesis (sign-off's count) | runs/release_1_8.rst |
| Solver size (release 1.2) | at most 62,000 cells at synthesis | 55,631, a goal of the solver | runs/release_1_4.rst |
| Spare cells (release 1.4) | 1% to 2% of each level's placed cells, every kind within 20 um of every cell | solver 728 cells, 1.17%, 15.18 um; top 143 cells, 2.40% (open), 18.68 um | runs/release_1_8.rst |
| Metal-only ECO rehearsal (releases 1.4 to 1.7) | base layers unchanged, proof, bench, sign-off checks | release 1.8: the solver change passed its first 18 steps and was stopped in `signoff-frozen`, and the top change did not start (the top change fails `equivalence-release` on both new tops that reached it, open). Release 1.7's run of the earlier layout passed all 41 steps | runs/release_1_8.rst, runs/eco_rehearsal.rst |
| Leakage in the Liberty views (release 1.4) | what the SoC's power flow reads | by rail at SS, TT, FF; 1,251.2 uW at TT (SRAMs 1,160.1) | doc/integration.rst |

The SRAMs have typical-only models, so every timing, power and IR figure that passes through them is
an estimate, and the top's sign-off times the solver by its abstract. The 900 MHz figures come from the
same layouts with the testbench and the timing at 1.111 ns.

### Landscape derivative (releases 1.5 to 1.8)

From the derivative's release 1.8 run (`runs/release_1_8.rst`, commit 3fc217e), with the base's figure beside it
where it differs. Its solver is release 1.5's, byte for byte, and its top was laid out again.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Outline | 2:1 within 2%, long side south, at most 28,077.5 um2 | 235.872 x 118.8 um, 1.9855:1, 28,021.6 um2 (goal of the top), target check | runs/landscape_1_6.rst |
| Edges | CSI south (450 ps), results north (500 ps), APB and PMIC east (2.75 ns) | every port on its edge (target check); the base's budgets, all met | doc/integration.rst |
| Same design | synthesis netlists the base's | copies of the base's netlists; the solver's byte for byte release 1.4's (SHA-256 2298c5eae16d97b9) | runs/release_1_8.rst |
| `clk` period | 1.000 ns at SS, each level and flat | both levels sign off at 1.000 ns (goal `period_ns` of both) | runs/release_1_8.rst |
| Setup at SS, sign-off | no negative slack | solver +45.5 ps (base +51.5), top +164.0 ps | same |
| Hold at FF, sign-off | no negative slack | solver +12.7 ps, top +18.2 ps (base +19.9) | same |
| Flat timing, both levels | no negative slack | setup +40.8 ps at 1.000 ns and +151.8 ps at 1.111 ns, hold +12.8 ps, every mode | same |
| Clock-path slew | at most 100 ps | 79.2 ps solver (base 78.0), 58.6 ps top, at SS | same |
| SLVT share | at most 25% of cells | 9.74% (solver 10.65%, top 0%) | same |
| Idle standard-cell power | at most 0.92 mW, 15% of the peak | 0.441 mW at 1 GHz (2.05%), 0.414 mW at 900 MHz | same |
| SRAM clocks in idle | none toggles | none of the 9 | same |
| Peak standard-cell power at 1 GHz | at most 23.4 mW | 21.535 mW (19.398 mW at 900 MHz) | same |
| Static IR drop at 1.25 times the 1 GHz peak | 3% a rail | VDD 1.28% (base 0.97), VDD_SR 0.88% (base 2.00), VSS 1.94% (base 1.48); after the feedback pass 0.91% and 1.03% | runs/release_1_8.rst, runs/ir_solver_joints.rst |
| Static IR drop, sign-off, at the peak | solver 0.8%, top 1.6% | solver 0.33%, 0.34%; top VDD 0.55% (base 0.43), VDD_SR 0.23%, VSS 0.58% | runs/release_1_8.rst |
| Latency, pivot loop | at most 27,000 cycles, 32 cycles | 24,418 cycles, 31 cycles | same |
| Solver size | at most 62,000 cells at synthesis | 55,631 | same |
| Spare cells | every kind within 20 um of every cell, 1% to 2% | solver 728, 1.13%, 13.69 um; top 234, 3.91% (open), 18.99 um | same |
| Netlist simulations, proofs, views | as the base | scan, reset-X, power cycle, `rst_n` alone, APB transfers across `rst_n`, 68 of 68 bad inputs, pivot start, four full proofs, views check | runs/release_1_8.rst |
| Metal-only ECO rehearsal | as the base | release 1.8: the solver change passes all 19 steps; the top change fails `equivalence-release` (open) and was stopped in the power cycle. Release 1.7's run of the earlier layout passed all 41 steps | runs/release_1_8.rst, runs/landscape_1_6.rst |
| Solver `clk` pin (release 1.5 review) | read-port window: read clock at most 100 ps after the pin at SS, 121 ps before it at FF | pin at 215.2 ps at SS (base 122.7); read clock 19.6 ps after it at SS, 10.8 ps after at FF | runs/release_1_8.rst |
| Regions, bumps | solver on VDD_SR in its own region, bumps of each rail over it on 40 um | VDD 8, VDD_SR 10, VSS 18 pads; no always-on cell in the solver; clamps outside it | doc/landscape.rst |

### Memory derivative (releases 1.7 and 1.8)

From the derivative's release 1.8 run (`runs/release_1_8.rst`, commit f6029c6), with the base's figure beside it
where it differs. The memory set and floorplan are release 1.7's (`runs/rf64_1_7.rst`).

| Target | Specification | Measured | Where |
|---|---|---|---|
| Memory set | 18 cuts: 8 capture, 4 covariance, 4 eigenvector `fakeregfile_64x64`, 2 bin-store `fakeram7_256x32`; 8 on VDD, 10 on VDD_SR | as asked, each behind its own clock gate, read selection on a registered address bit | doc/rf64.rst |
| Function | locked testbench and cases bit-exact against the model | the eleven sign-off runs pass on both levels, with the wrappers' bench and the cut watchers beside them | runs/release_1_8.rst |
| Outline | 1.6:1, long side west, solver at 53% of its own synthesis, within 34,378.01 um2 | top 143.424 x 231.120 um (33,148.2 um2, 1.611:1), solver 104.976 x 209.520 um, goals of both levels | doc/rf64.rst |
| Edges | CSI west (450 ps), results east (500 ps), APB and PMIC south (2.75 ns) | the base's pins, every port group within budget: csi +177.3 / +21.3 ps, result +193.6 / +35.3 ps | runs/release_1_8.rst |
| `clk` period | 1.000 ns at SS, each level and flat | both levels sign off at 1.000 ns; flat +36.3 ps (base +31.5), +147.3 ps at 1.111 ns | same |
| Setup at SS, sign-off | no negative slack | solver +46.5 ps (base +51.5), top +162.8 ps | same |
| Hold at FF, sign-off | no negative slack | solver +9.4 ps, top +19.2 ps (base +19.9); flat +11.9 ps | same |
| Latency, pivot loop | at most 27,000 cycles, 32 cycles | 24,418 cycles, 31 cycles, no cycle added by the read selection | same |
| Solver size | at most 62,000 cells at synthesis | 56,731 (base 55,631) | same |
| SLVT share | at most 25% | 9.30% (base 9.06%; solver 10.21%) | same |
| Clock-path slew | at most 100 ps | 75.6 ps solver, 75.9 ps top, at SS | same |
| SRAM clocks in idle | none toggles | none of the 18 | same |
| Idle standard-cell power | at most 0.92 mW, 15% of the peak | 0.442 mW at 1 GHz (2.01%), 0.414 mW at 900 MHz | same |
| Peak standard-cell power at 1 GHz | at most 23.4 mW | 21.986 mW (base 21.542), 19.804 mW at 900 MHz | same |
| Static IR drop at 1.25 times the 1 GHz peak | 3% a rail, 16 clocked cuts at 4 mW | VDD 1.93% (base 0.97), VDD_SR 0.84%, VSS 1.42%; after the feedback pass 0.84% and 0.93% | runs/release_1_8.rst |
| Static IR drop, sign-off, at the peak | solver 0.8%, top 1.6% | solver 0.34%, 0.35%; top VDD 0.92% (base 0.43), VDD_SR 0.38%, VSS 0.61% | same |
| Spare cells | every kind within 20 um of every cell, 1% to 2% | solver 728, 1.10%, 15.39 um; top 169 in 13 clusters, 2.62% (open), 19.35 um | same |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | solver 99.3/98.9%, 26 of 30, 17 of 20; top 99.0/98.5%, 27 of 30, 19 of 20 | runs/mutants.rst |
| Netlist simulations, proofs, views | as the base | scan (8 chains), reset-X, power cycle with the cut gates and selection registers unknown, `rst_n` alone, APB transfers across `rst_n`, 70 of 70 bad inputs, pivot start, four full proofs, views check | runs/release_1_8.rst |
| Metal-only ECO rehearsal | as the base, spares by rule | release 1.8: the solver change passes all 19 steps; the top change fails `equivalence-release` (open) and was stopped in `signoff-drc`. Release 1.7's layout passed all 41 steps | runs/release_1_8.rst, runs/rf64_1_7.rst |

## Status

Closed: the specification and interface specification, the bit-exact reference model and its cases,
the full RTL of both levels with `LANES` = 4, the testbench (eleven sign-off runs and two own runs, all
passing, locked since release 1.0), constraints of every mode with a clock-path slew limit, synthesis,
placement, scan, clock trees, routing and GDS of both levels, the own checks, the netlist simulations,
the equivalence of the final netlists, the hand-off views with their check, the integration notes with
the block's outline, pins, clock insertion, power by state at both grades and spare cells, the review table
with every case of the nine reviews, and CI. Both levels of all three layouts, the base, the landscape
derivative and the memory derivative, are signed off at 1.000 ns (SIGNOFF PASS). Each layout passed its own ECO
rehearsal in release 1.7; on the release 1.8 layouts the rehearsals were stopped, with one step open (below).

Changes of release 1.8, each with its reason (`runs/release_1_8.rst`): statistics reads and CONFIG and
THRESHOLD writes held through `rst_n` with `pready` low, the held statistics changed only at a capture or by
`presetn`, and STATUS ready and IRQ_STATUS masked from the assertion of `rst_n`, with directed tests in the
register block's unit bench and the APB reset bench on the RTL and the final netlists; the bin store derated by
10% in every top SDC; the identity checks on the solver alone; a 13th spare cluster in the memory derivative's
top, whose 12 left a repair buffer 20.09 um from a spare; the landscape top's test trees repaired for slew with
their ports switching and kept from blind timing repair, after its first layout left `u_solver/test_mode` at 308
ps against 291 ps; the ECO rehearsal's top configurations written again on the new layouts; and the interface
specification corrected where it differed from the design (the forced-off edge, the wait with `clk` stopped, the
error addresses and the edges of the first interrupts after a reset).

Changes of release 1.7, each with its reason (`runs/rf64_1_7.rst`, `doc/rf64.rst`): the memory derivative's
wrappers, cut models, constraints, configurations and power intent, chosen by `VARIANT=rf64`, with its own
synthesis; its floorplan (four facing capture pairs in a 33 um column, two stacks of four regfile cuts 28.08 um
apart and the bin-store pair in the solver, pin halos of 2.592 um, the top's logic kept out of the rows it does not
need); its grids (cut straps at 1.35 um, M9 at half the pitch over the solver, no via where a strap ends inside an
M6 strap, which had left bends that the DRC deck flagged) and its ground bumps over the regfile columns; RTL clock
gates kept on their ties at the scan swap, which the top's proof needs; a spare cluster under the solver's
control pins; the wrappers' bench and the cut watchers as extra sign-off benches, which catch the three wrapper
mutants that the locked bench cannot see; every own check taking the variant's cuts and models; the IR balance,
its bad inputs and the feedback pass (`runs/ir_solver_joints.rst`); `make assertion-faults` with the build folder
linked to another disk; the identity checks building what they compare; and the review's rows 75 to 90.

Changes of release 1.6, each with its reason (`runs/landscape_1_6.rst`): the ECO rehearsal on the derivative's
own databases, with its sign-off configurations committed beside the base's, every spare held to its level's
rail, a block's pins anchored at their shapes, three spare-choice cases and the clock-pin slew of each ECO
(design review rows 66 to 70); our own IR check with the solver's load at its joints, traced as the cause of the
derivative's VSS offset (`runs/ir_solver_joints.rst`, row 71); `make clock-paths`, which traced the solver's
clock pin, and the flat timing's solver SRAM and result groups, which measured what the later pin costs (rows 69,
72, 73); `make landscape-identity`; pictures at 1,200 pixels and `make congestion-picture`; and the
specification's sections made true of both layouts (row 74).

Changes of release 1.5, each with its reason: one set of flow scripts for both outlines, selected by `VARIANT`
(`flow/outline.tcl` holds both outlines and the capture pairs' places, the floorplan scripts branch on it, and
each variant has its pin script, folders and configurations), with the base rebuilt byte for byte
(`make base-identity`); the landscape derivative's floorplan from its data flow, its plan reviewed before
layout (rows 50 to 65 of `doc/design_review.rst`) and taken in a second version after the first one's flat
capture SRAMs failed at routing (`doc/landscape.rst`, `runs/landscape_1_5.rst`); the bump script's lattice for
the new outline; the derivative's top building its clock tree with its ports untimed, the cause traced of the
base's larger tree in release 1.4; `make port-budgets`, which measured every port group's slack on both layouts;
the ECO rehearsal's sign-off configurations committed in `signoff/eco/`; the target check on both levels in
`make signoff`, and the derivative's solver in CI.

Changes of release 1.4, each with its reason: spare cells in both levels, fixed at the floorplan and kept by every
repair (`runs/spares_1_4.rst`); `make eco-rehearsal` with two rehearsal ECOs and their checks
(`runs/eco_rehearsal.rst`); the shift-mode hold pass limited by constraints of its own to the ends that a shift
captures, which with the new layouts took the solver's delay cells from 5,094 to 3,691
(`runs/shift_hold_1_4.rst`); leakage by rail in every Liberty view (`runs/views.rst`); power benches with a
power-down and `presetn` alone during jobs, the isolation enable watched, the registers read back after `rst_n`
alone, and `make netlist-fail-cases` in `make signoff` (`runs/netlist_sims.rst`); the covariance and Jacobi checks
rebuilt from the requests they check, with six new fault patches; the final netlists' proofs with the spares in;
and the findings of the release 1.4 review, rows 41 to 49 of `doc/design_review.rst`.

Changes of release 1.3, each with its reason (`runs/speed_1_3.rst`, `runs/closure_1_3.rst`): `clk` at
1.000 ns in the constraints and the design files, so that sign-off runs the bench and judges power at
1 GHz; synthesis at its highest effort, which fits the frozen outline; the pivot unit's group-start flags
decoded only in the stage that sees them; setup repair aimed 30 ps past the clock; the test control
buffer trees and the solver's control-input hold chains kept from later repairs; every pin placed where
release 1.2 put it, with a comparison of the views' pins; assertions on the covariance banks and the
Jacobi cache read ports, each fired by patches in `make assertion-faults`; the `rst_n`-alone netlist
bench, the SRAM clocks watched from the third edge of each reset, and every fail path of both power
benches fired in `make netlist-fail-cases`; the own checks at the release's clock with the 900 MHz power
and flat timing beside them. The own row on the top's setup alone was closed: the top alone reads
+109.7 ps at 1.000 ns. Changes of release 1.2 are in `runs/closure_1_2.rst`, of release 1.1 in
`runs/closure_1_1.rst`.

Open:

- The ECO rehearsal did not finish on the release 1.8 layouts: it was stopped to give the last sign-offs the
  machine. Its solver change passed all 19 steps on the two derivatives and 18 on the base. Its top change failed
  `equivalence-release` on both new tops that reached it: the release netlist fails the proof against the
  patched RTL, without an answer, but the proof's diagnosis names four of its 182 or 212 differing points and not
  the patch's register, which the step requires (`runs/release_1_8.rst`). The rehearsal of commit c623efd passed
  all 41 steps on each earlier layout.
- The memory derivative's top needs 13 spare clusters, 169 cells, 2.62% of its placed cells, over the share of
  1% to 2% (`own:spare_share_toa_top_rf64` in `signoff/pending`): its logic lies in a strip about 230 um up the
  capture column and 105 um along the band, one cluster stands under the solver's control pins, and 12 left a
  repair buffer 20.09 um from its nearest spare inverter.
- The memory derivative's mutant scores rest on its two extra benches, which sign-off does not count at a
  release: by the locked bench alone both levels catch 25 of 30, since three mutants of the wrapper logic show at
  no port (`runs/mutants.rst`).
- The memory derivative's cut gates keep their test enables tied, so `test_mode` does not open them; no register
  is clocked behind them, and the cuts are in no scan chain (design review row 85).
- Memory derivative figures worse than the base's, with their causes in `runs/rf64_1_7.rst`: solver setup +46.5
  against +51.5 ps, the solver's SRAM outputs +77.5 against +290.1 ps of flat setup (the read selection on the
  SRAM-to-array paths), its SRAM inputs' flat hold +11.9 against +24.4 ps, its port skew 16.3 against 12.7 ps,
  IR on VDD (sign-off's top 0.92% against 0.43%, our own 1.93% against 0.97%, eight capture cuts in the column),
  the solver's power 23.98 against 23.52 mW and our own peak 21.986 against 21.542 mW, SLVT 9.30% against 9.06%,
  and the top's spare reach 19.35 against 18.68 um (release 1.8 runs).
- The base's top holds four M5-to-M6 vias where a capture SRAM's strap ends inside an M6 strap of its net (VSS at
  x 1.572 and 6.972 um, y 61.354 and 158.554 um), the kind whose cap bent M6 on the memory derivative's trial
  layout and which the derivative's floorplan now takes out. The base's grid is built as before, so its release 1.8
  top holds them too. Sign-off's DRC samples windows and has passed the base in every release; whether its windows
  covered these four was not checked.
- The design is 58,881 cells at synthesis against the plan's 48,000, mostly in the lanes' 16 multipliers,
  the Jacobi and pivot units and their caches; the plan's figure is corrected in `doc/spec.rst`, not met.
- The derivative's top needs 18 spare clusters, 234 cells, 3.91% of its placed cells, over the same share
  (`own:spare_share_toa_top_landscape` in `signoff/pending`): its logic lies along the 234 um band and the 117 um
  column, and 17 clusters left a cell 19.5 um away on one layout, 16 one 21.6 um away.
- The derivative's solver starts at 62.6% utilization, not the base's 53%: with the capture SRAMs upright in the
  band under it, the locked die leaves it 220.32 x 77.76 um (design review row 50, taken in part).
- On the derivative, the tree built with the ports untimed gains no idle power (0.433 against 0.429 mW with them
  timed) though it gains 87 ps of the top's setup; on the base the same change took idle from 0.487 to 0.414 mW in
  an experiment on release 1.4's layout. The base's flow does not take it, and its release 1.8 top reads 0.438 mW.
- Derivative figures worse than the base's, with their causes in `runs/landscape_1_6.rst`: solver setup +45.5
  against +51.5 ps, top hold +18.2 against +19.9 ps (release 1.8, not traced), solver clock slew 79.2 against 78.0 ps, SLVT 9.76% against
  9.07%, own IR on VDD 1.28% and VSS 1.94% against 0.97% and 1.48% (worst at the capture SRAMs in the band, where
  the derivative's straps cross them less well), sign-off's top VDD drop 0.55% against 0.43%, the solver's
  sign-off power 23.76 against 23.52 mW, and, from the later solver pin, the capture read data's hold at FF
  +163.3 against +196.1 ps and the result path's setup +240.4 against +348.8 ps.
- The base's own IR on VDD_SR reads 2.00% with the joint model against 1.43% with the old one, within 3%: its
  VDD_SR bumps reach the solver's east stacks across 40 um of straps. The base keeps its bumps as built.
- Our own IR model takes the solver's joint currents from an ideal M7, not from a flat solve of both grids. One
  feedback pass bounds the error: it raises the sums by at most 0.09 points on the base and the landscape (on the
  release 1.6 databases) and changes the memory derivative's by at most 0.03, but it holds the top's drops fixed
  and is an estimate, not a bound proved (`runs/ir_solver_joints.rst`).
- The top's spare cells are 143, 2.40% of its placed cells, over the share of 1% to 2% that they were asked for
  (`own:spare_share_toa_top` in `signoff/pending`). Its logic lies in a column and a band 330 um long, and 11
  clusters of 13 cells are the fewest that reach every cell within 20 um; 10 left a cell 21.6 um away.
- An ECO register is in no scan chain, since no scan flop is offered as a spare; the scan test then covers none
  of its faults nor those of the gates and base cells behind it (`tests/cases/eco_rehearsal/README.rst`).
- Survivors of both draws (`runs/mutants.rst`), the same twelve as release 1.2's: none can be shown at the
  ports from a reset. Solver 21 needs a power-up state that no port sets (the pivot start run caught it on
  release 1.1), and solver 97 shows only through the RTL's own pivot loop assertion, which the netlist draw
  does not carry.
- The covariance bank check sees the order of each word's reads and writes, not which word a read should
  address, and the Jacobi cache checks trust the unit's read tags and strobes; a fault that moves a cache row
  and its bank read together passes them (design review rows 35 and 40). The unit benches' comparison with
  the model covers both.
- The release 1.3 review asked that a power-down written during a job repeat the job; the interface
  specification lets the running job end first and repeats only a job that `presetn` alone forces off, and the
  power bench checks what the specification gives (`runs/netlist_sims.rst`). POWER reads 1 after `rst_n`
  alone, its reset value, so the read-back cannot tell it kept from cleared.
- Figures of the base worse than release 1.3's are listed with their causes in `runs/release_1_4.rst`: hold of
  the solver alone +9.3 against +11.0 ps and flat +10.2 against +12.1 ps, idle at 1 GHz 0.487 against 0.448 mW on
  the top's larger clock buffers (traced in release 1.5 to the tree builder's timing of the ports against the
  ideal clock edge, `runs/landscape_1_5.rst`), the peak 21.574 against 21.521 mW, flat setup +31.5 against +33.2 ps, the solver's
  clock-pin slew 78.0 against 77.4 ps.
- The Liberty views carry leakage by rail but no internal or switching power, which the layout tool cannot
  write; the integration notes give the power by state instead. SPEF is one RC corner for all three, and every
  figure through the typical-only SRAM models, the views' leakage among them, is an estimate.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, solver notes, integration notes, design review table |
| `model/` | bit-exact reference model, cycle model, case generator, pivot rounding check |
| `rtl/` | RTL of both levels and the wrappers, the memory derivative's wrappers in `rtl/rf64/`; own SRAM models in `rtl/macros/` |
| `tb/`, `tests/` | top-level testbench, probe, unit and netlist testbenches, generated cases, assertion fault and ECO rehearsal cases |
| `constraints/` | SDC by level and mode |
| `upf/` | power intent of both domains |
| `flow/`, `Makefile` | the layout's scripts and their settings, the views |
| `scripts/` | target checks, own sign-off checks, view check, simulation scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records, layout pictures, IR maps, report excerpts |
