Release 1.3: the findings of the release 1.2 review
===================================================

Five findings of the release 1.2 review were open at the start of release 1.3. Each was traced on release 1.2's
final layouts and netlists (commit 65afcd4) and then settled on the 1 GHz layouts. The speed grade itself is in
``speed_1_3.rst``.

The top's worst path
--------------------

In release 1.2 the top alone read +66.2 ps at sign-off on ``u_stats.latency`` to ``u_regs.u_core.latency_max``,
157 ps less than release 1.1 on a synthesis netlist that had not changed. We timed the final top alone and the
earlier stages (placement estimate at the tree and route stages, the flow's extraction at the end).

- Data path, 987.5 ps at SS: launch flop and inverter 135.7 ps, the compare ``latency > latency_max`` mapped as
  one AO22, one OA331 and ten OA332 in a ripple (602.9 ps), the select's OR2, AND2 and NOR2 (92.0 ps), a BUFx2
  slew buffer with fan-out 17 (67.7 ps), the bit multiplexer (51.5 ps) and an HB1xp67 hold cell (33.5 ps).
  Wires took 4.5 ps.
- Clocks: the launch group (49 flops of ``u_stats``' copy gate, two buffer levels) at 288.4 ps, the capture
  group (24 flops of the latency gate, one level) at 261.6 ps, so the capture clock came 26.8 ps early.
- The hold cell at the endpoint came from the route stage's shift-mode hold pass, which found no violation and
  padded 20 endpoints that met hold narrowly. With ``scan_en`` high the flop takes SI, so that D pin captures
  nothing in that mode. At FF the shortest path into ``latency_max[9]`` (its own data bit through the
  multiplexer) reads +39.2 ps with the cell and about +26 ps without it, above the top's 16 ps hold margin, so
  no check needed it. Four more hold cells on bits 1, 3, 5 and 6 came from the routed repair, and none is
  needed on the final SPEF either.
- The slew buffer came from the routed repair, which split the select's NOR2x2 (fan-out 23) into a NOR2x1 and a
  BUFx2, about 46 ps on bits 6 to 22.

Of the 157 ps, at least 79 ps are the hold cell and the slew buffer, and about 27 ps the early capture clock.
Release 1.1's path was not recorded in detail, so the rest (about 50 ps) cannot be split. The cause at the root
is the compare: synthesis built it as a ripple because the 1.111 ns clock left it room.

On the 1 GHz layouts synthesis builds for 1.000 ns and the top alone is no longer limited by this path. No hold
cell sits on any path into ``latency_max``, and in the release run the path meets with +102.8 ps on the flow's
extraction, while sign-off's worst path of the top alone is a CSI input (+109.7 ps, ``speed_1_3.rst``). The shift-mode hold pass still pads D pins that it does not time in any useful sense, but it
costs no path of either level at 1 GHz, so it was left as it is and is listed here. The own row on the top's
setup alone was closed.

Unknown flops of the top's clk chain
------------------------------------

From the reset state, 41 flops of the top's ``clk`` chain (chain 0) were unknown before the shift in release 1.2
and none in release 1.1. We read the state of all 965 top registers at the edge where ``scan_en`` rises.

- The 41 are bits of the result register ``u_result.res_data``: bits 25 to 10, 35 and 63 to 40. They are 0 from
  the reset until ``test_mode`` rises, and ``reset-x-sim`` also ends with them at 0.
- The scan bench raises ``test_mode``, waits four ``pclk`` edges (three ``clk`` edges with ``scan_en`` still
  low) and then shifts. In those three edges every clock gate is open, so registers load new data.
- Release 1.2 gated the solver's register groups, and the gates' test enables join ``test_mode`` after the
  floorplan, as the specification's tree plan says. Six of them clock the solver's result word
  ``u_detect.result``, which under ``test_mode`` loads every edge from detector registers without a reset
  (``coarse_found``, ``coarse_bin``, ``best[31:14]`` and the covariance unit's ``shift``). The top's result
  gate, also open in test mode, then copies those unknown bits into ``res_data``.

The specification gives ``res_data`` a reset value (interface specification, Resets), and the netlist meets it.
Function is not specified while ``test_mode`` is high (interface specification, Test mode), and none of the
source registers has a reset value in any document. So this is not a fault, and the RTL was not changed. Forcing
the six gates' test enables to 0 on the 1.2 netlist gave 0 unknown in chain 0, and so did release 1.1's and
1.2's synthesis netlists, whose gates are not yet joined to ``test_mode``. The scan bench's row "reset state"
is the state after those three capture edges, and ``netlist_sims.rst`` now says so. Also found: in the true
reset state (``test_mode`` and ``scan_en`` raised together) 199 top flops are unknown in both releases, the
capture input and tone registers (``u_capture.beat_data``, ``beat_position``, ``even_tones``), which have no
reset in the RTL or the specification.

Checks missing in the covariance and Jacobi units
-------------------------------------------------

Review rows 26 and 32 named two checks that were missing. The covariance unit now asserts that no read meets a
write of its word on a bank at one edge. The Jacobi unit asserts that each cache read port carries one access a
cycle, on the row of the access that takes its data. ``make assertion-faults`` applies four patches from
``tests/cases/assertion_faults`` to copies of the units and passes only when each unit's bench fails with the
check's message: the covariance check fired 98 times on a late read, the Jacobi check 46,216 times on row 32's
port fault, 6,976 times on swapped write-back rows and 429 times on an early launch. The target also fails on
seven bad inputs of its own (a patch that changes nothing, one that does not apply, a missing file and so on).
Both checks run in every bench run, and synthesis gives the same netlists with them. Row 35 states what the
covariance check cannot see (a read that reaches its bank after its word's write), and row 40 what the read
port check cannot (a wrong row formed upstream).

The power-cycle run
-------------------

The power-cycle run had no reset of ``rst_n`` alone, left the first four edges of each reset unwatched, and some
of its fail paths were never seen to fail.

- ``make reset-cycle-sim`` is a netlist bench of its own (``tests/netlist/reset_cycle_tb.sv``). After the
  power-on reset it asserts ``rst_n`` alone twice at minimum length, once with the solver idle and once 2,060
  cycles into a job. Each solver reset must last exactly 18 edges after ``rst_n`` rises; ``csi_ready``,
  ``res_valid``, ``res_irq``, ``pmic_req`` and ``scan_out`` must hold their reset values from the edge that
  the interface specification gives; and the next word must match the model with sequence number 0.
- Both benches share the solver reset check (``solver_reset_watch.svh``). The SRAM clocks are watched from the
  third edge of every solver reset: the solver registers its reset at edge 1, its units take it at edge 2, and
  a clock gate passes the enable that it latched before the edge (Power sequence, steps 3 and 4). Watching from
  edge 1 showed SRAM clocks unknown at edges 1 and 2 of the power-on reset and running during a job, and none
  from edge 3, so edge 3 is where the design stops them. The reset length must be exactly 18 edges, where any
  count above 4 used to pass, and every reset must have a named cause.
- ``make netlist-fail-cases`` runs 30 bad inputs, mostly edited copies of the netlists, in 49 runs, each of
  which must fail with its own line: a solver reset unknown at an edge, released after 16 or 19 edges, never
  released, never begun, a wrong result, an SRAM gate enable delayed by one register and others. All 49 failed
  on release 1.2's netlists. The release 1.2 bench, run on the delayed-enable netlist, had passed its
  power-on reset.

Not covered: the isolation enable itself, the APB registers and cleared statistics after ``rst_n`` alone,
``presetn`` alone and a power-down during a job on the netlists.

The capture SRAMs' read gate and address
----------------------------------------

``flat_timing.rst`` recorded two losses from release 1.1 to 1.2 on the capture read legs that were not traced.

- The read gate's enable, setup at SS (+181.0 ps at 1.111 ns, 135 ps less than 1.1): the path runs from the
  isolation flop ``u_power.u_core.isolation`` through the isolate logic, the ``csi_rd_en`` clamp and four BUFx2
  in series (285.6 ps, each driving the long clamped net to the gate and to the four SRAMs' read enables) to
  the gate's ENA. The gate's clock pin sits two buffers from the clock port (103.3 ps), against a launch at
  280.8 ps, and the gate wants 76.9 ps of setup. Release 1.2's read clocks arrive 71 to 95 ps earlier than 1.1's
  in its records, which points at the gate under the root of the new tree for most of the loss; 1.1's path was
  not recorded, so that part is an inference. At 1.000 ns the leg would have read +70.0 ps.
- The read address, hold at FF (+39.1 ps, 15 ps less): ``u_capture.job_half`` to ``raddr_in[6]`` through three
  delay cells added at three stages. Launch and SRAM clock arrive within 6 ps of each other, and the SRAM's
  50 ps hold sets the need. It does not depend on the period.

On the first 1 GHz layout with the frozen pins the read gate's enable read +290.1 ps: the clamp drove the gate's
enable directly, and the four BUFx2 were gone, with slew buffers ahead of the clamp instead; the address read
+34.2 ps at FF, with no delay cell on it. In the release run the enable reads +368.9 ps from the isolation flop
and +330.1 ps from the solver's ``csi_rd_en``, and the address's hold +40.3 ps (``flat_timing.rst``).

Found on the way
----------------

- The solver's control inputs' hold chains were padded after the tree step, which took their setup slack at
  SS (``speed_1_3.rst``, step 6).
- The routed repair sized a buffer behind ``test_mode`` down to an HB1xp67, and the top failed sign-off's slew
  limit (step 4).
- Pin placement followed the netlist and moved most pins of both levels (step 5).
- Sign-off ran the bench at 1.111 ns, from the design files, and then could not judge power at the 1 GHz clock
  of the SDCs (``power`` and ``ir`` failed in the first full run of the candidate); the design files now give
  1.000 ns (review row 37).
