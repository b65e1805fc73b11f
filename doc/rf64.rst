Memory derivative: plan
=======================

The memory derivative is the block for an SoC whose memory compilers have no 128-word two-port register file.
Its deepest two-port cut is ``fakeregfile_64x64`` (1R1W, 8.36 x 28.0 um, 210 pins on the west edge) and its
single-port cut for the bin store is ``fakeram7_256x32`` (1RW, 8.36 x 42.0 um, 77 pins). Both have the arcs of
the base's cuts in the kit's Liberty (218 ps read, 50 ps setup and hold). The function, the reference model, the
locked testbench and every figure of the specification are the base's. Only the memory wrappers
(``rtl/rf64/``), the constraints' SRAM derates and the physical design change. The levels keep their names;
their sign-off configurations are ``toa_solver_rf64`` and ``toa_top_rf64``, and ``make VARIANT=rf64`` synthesizes
and lays them out in ``build/toa_solver_rf64`` and ``build/toa_top_rf64``. The memory set and the outline rule
stand in the specification (Floorplan, Memory derivative). This plan gives their reasons. Figures measured on a
layout or a simulation name their run; the others are the plan's arithmetic. A reader with only the
specification, this plan and the memory set worked the cases of rows 75 to 90 of the design review while the first
trial layout ran, and the release's layout takes their fixes.

Memory set
----------

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 12 34

   * - Store
     - Cuts
     - Count
     - Rail
     - Split
   * - Capture, one per chain
     - ``u_csi_memC.u_cut0``, ``u_cut1``
     - 8
     - VDD
     - By buffer half (address bit 6)
   * - Covariance, two banks
     - ``u_cov_memB.u_cut0``, ``u_cut1``
     - 4
     - VDD_SR
     - In depth, address bit 6
   * - Eigenvectors, two banks
     - ``u_eig_memB.u_cut0``, ``u_cut1``
     - 4
     - VDD_SR
     - In depth, address bit 6
   * - Bin store
     - ``u_scan_mem.u_cut_low``, ``u_cut_high``
     - 2
     - VDD_SR
     - In width, scores 31:0 and 63:32

Each wrapper takes at most one read and one write a cycle, as the 128-word macro did, and sends each to exactly
one cut. A cut's read port and write port are separate, so no cycle of the schedule can ask one port of one cut
for two accesses, whatever the split, and the schedule is unchanged. The capture split by buffer half puts the
half being written and the half being read in different cuts in every cycle of normal operation, which the
wrappers' own bench asserts through a buffer swap.

The covariance bank holds 68 entries, entry {i, j} at address {i[3:0], j[3:1]}. By the top address bit the
first cut holds rows 0 to 7 (50 words of a bank) and the second rows 8 to 15 (18 words); by the lowest bit each
would hold 34. Both fit 64 words. We split both register-file stores on the top bit, because the read selection
is then one registered bit that follows the address in both stores, and a covariance row or an eigenvector
column lies in one cut. In a probe run of the RTL workload (probes bound into the wrappers, not committed) a
store's read and write fell in one cut in 20,139 to 61,908 cycles and in two cuts in 3,591 to 26,586 cycles, per
store.

Clock gates and read selection
------------------------------

Every cut has a clock gate of its own behind the base's gates, so a cut is clocked only in the cycles that
access it. A register-file cut's gate opens on its read or its write, a capture cut has one gate per port on
the base's read and write clocks, and the two bin-store cuts each have a gate on the store's enable. The
wrappers have no test port, so the gates' test enables stay tied; the floorplan joins only the gates that
synthesis infers to ``test_mode``, and no register is clocked behind a cut gate. The cut watchers in sign-off's
benches hold every cut clock edge to an access of that cut in the workload run, and our own power check finds no
cut clock toggling in the idle window (release 1.7 run, ``runs/rf64_1_7.rst``).

A depth split puts a 64-bit two-input multiplexer on every SRAM-to-array path, selected by a register that
holds the cut of the last read (``read_upper``, ``read_half``). It is placed by timing, and it costs no cycle:
the pivot loop stays at 31 cycles on every rotation (limit 32) and the largest latency of the workload is 24,418
cycles (own goal 27,000, specification's 30,000), as in the base. The register is not reset. It is unknown after
a power-up until the first read, and so is the word that the cut would give, so nothing reads it earlier.

Peak window
-----------

Peak is covariance accumulation while the next CSI arrives. In the workload run 16 of the 18 cuts are clocked
there (our own power check in the release 1.7 run): the eight capture cuts (one half read by the solver, the other written), the four covariance cuts and
the four eigenvector cuts. The bin-store pair is stopped. The base clocks 8 of its 9 SRAMs there, so at 4 mW a
cut the SRAM load doubles on both rails.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Rail
     - Active cuts
     - SRAM load
     - Base
   * - VDD (top)
     - 8
     - 32 mW
     - 4 SRAMs, 16 mW
   * - VDD_SR (solver)
     - 8
     - 32 mW
     - 4 SRAMs, 16 mW

Outline
-------

The rule is the base's. The solver's synthesis counts 8,968 um\ :sup:`2` of cells at scan flop size and 2,575
um\ :sup:`2` of cuts (8 x 8.36 x 28.0 plus 2 x 8.36 x 42.0), so it needs 21,779 um\ :sup:`2` at 53% starting
utilization. The top's margins are those of the base except the west column, which must hold the eight capture
cuts. Their height (8 x 28 um plus halos) does not fit the die's height in one column, so they stand in four
facing pairs: two cuts of 8.36 um, two pin halos of 2.592 um, 10 um of capture logic in the channel (as in the
landscape's facing pairs) and the 1.08 um side halo, 32.984 um. With margins across a = 2 x 1.08 + 32.984 +
2.16 = 37.304 um and up b = 2 x 1.08 + 15 + 2.16 = 19.32 um,

(W - a)(1.6 W - b) = 21,779 um\ :sup:`2`

gives a solver of 104.976 x 209.520 um (snapped to 0.432 um across and 2.16 um up, 21,994.6 um\ :sup:`2`) and a
top of 143.424 x 231.120 um (33,148.2 um\ :sup:`2`), within the block's frozen 34,378.01 um\ :sup:`2`.
``flow/outline.tcl`` computes both from the netlists and holds them frozen; each configuration holds its area as
a goal, and a netlist that needs more at 53% stops the floorplan.

Pin halos follow from pin density. The 64-word cut has 210 pins on 28 um, one every 0.096 um, against the
128-word cut's 212 on 33.6 um, so its pin halos grow by the same 19%, from 2.16 to 2.592 um (six 0.432 um
steps). Other sides keep 1.08 um.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Region
     - Extent (um)
     - Holds
   * - West column (VDD)
     - x 1.08 to 34.28, full height
     - Four capture pairs 21.68 to 23.84 um apart, chain 0 at the south end; capture, the read selection and the
       read-port clamps in the pairs' channels and in the gaps east of the half-0 cuts
   * - South band (VDD)
     - y 1.08 to 16.08, east of the column
     - Registers, power sequencer, result register, clamps, the solver's root clock gate
   * - Solver (VDD_SR)
     - x 37.152 to 142.128, y 19.44 to 228.96
     - ``u_solver``, R0, in the north-east corner
   * - Channel
     - 2.16 um west of and under the solver
     - Clamps and buffers on the block's pins. The rows over the solver's north and east edges, where it has no
       pins, are cut out.

Macro places
------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Instances
     - Orientation
     - Lower-left (um)
   * - ``u_csi_mem0`` to ``u_csi_mem3``, ``u_cut0``
     - MY
     - (1.296, 23.76), (1.296, 75.6), (1.296, 125.28), (1.296, 177.12), top die
   * - ``u_csi_mem0`` to ``u_csi_mem3``, ``u_cut1``
     - R0
     - x 24.84 at the same heights, top die
   * - ``u_solver``
     - R0
     - (37.152, 19.44), top die
   * - ``u_cov_mem0.u_cut0`` to ``u_cov_mem1.u_cut1``
     - R0
     - x 76.248, y 56.16, 84.24, 112.32, 140.4, solver
   * - ``u_eig_mem0.u_cut0`` to ``u_eig_mem1.u_cut1``
     - R0
     - x 95.256 at the same heights, solver
   * - ``u_scan_mem.u_cut_low``, ``u_cut_high``
     - R0
     - (76.032, 10.8), (95.04, 10.8), solver

- The pairs are spread at equal gaps snapped to the 2.16 um grid. A capture pair stands half 0 in MY against
  the west edge and half 1 in R0 east of the channel, so that every pin faces the channel, where the read selection and the write data fan-out sit. MY cuts stand on the 0.432 um
  grid and R0 cuts half a step off it, as in the base, so that their M4 pins fall between two M5 tracks.
- The solver's eight register-file cuts stand in the base's two stacks, now four high: covariance west of the
  base's 10.08 um channel, eigenvectors against the east edge. The stacks face west, where the array reads them
  and the pivot unit sits beside the covariance stack. The cuts of a stack stand 28.08 um apart, 28 um snapped up
  to the 2.16 um grid, since at 28 um every other cut's pins fell between the M4 tracks and the router reached
  none of 800 pins.
- The bin-store pair stands under the stacks in the same two columns, beside the detector and the result path,
  the eastern cut's pins leaving through the same channel. It stands 8.64 um above the core's south edge, so that
  the base's south pins under the columns (x 79 to 87 um) reach the logic under it.
- The columns, their channel and the western pin halo are cut out of the rows whole, gaps included, and so are the
  rows just outside the halos, as in the base.

Pins
----

Both levels keep the base's pins in order and place, so that the SoC's wiring and bump map hold: CSI, ``clk``
and ``rst_n`` on the west edge, results on the east edge, the APB, the PMIC handshake and the test ports on the
south edge. The solver's pin file is the base's as it stands, since its pins lie within x 87 um and y 188 um of
a die that grew in height and lost 1.7 um of width. The top's east pins move to the wider die's east edge at the
same heights (``flow/pins_toa_top_rf64.tcl``).

Power grid and bumps
--------------------

The peak's 16 cuts draw 32 mW on each rail at 4 mW a cut, twice the base's SRAM load, and they are denser. A
64-word cut has 18 supply bars of each rail where a 128-word cut has 44, so each bar and each via to the M5
straps carries about 2.4 times the base's current, and the solver's eight regfile cuts stand in two columns
112 um high at its east edge. On the base's grids the first trial layout (before commit 149077a) read, in our own
check at 1.25 times the peak, 2.34% on VDD (at ``u_csi_mem1.u_cut1``), 1.81% on VDD_SR and 3.60% on VSS at
``u_eig_mem0.u_cut1``, of which 16.88 mV in the top's grid from the bumps to the solver's joints and 8.83 mV in
the solver, over the specification's 3%. The grids were therefore changed for the derivative only:

- Every cut's M5 straps stand at 1.35 um instead of 2.7 um, six of each rail across a cut, in both levels.
- The top's M9 straps over the solver stand at half the pitch, 5.4 um, as its M8 straps already do, so that
  the ground current of the regfile columns reaches the bumps on twice the straps.
- Cuts that stand within a halo of each other (the stacks' 0.08 um gaps) count as abutting in the solver's grid,
  so that their straps run to their edges.
- Where an M5 strap ends inside an M6 strap of its own net, the via fills only the overlap and its M6 cap leaves
  a bend at the strap's edge, which the DRC deck flagged at the top of ``u_csi_mem2.u_cut1`` on the first trial.
  Those vias are taken out, and both floorplans check that none is left.

The bumps keep the base's supply lattice (``scripts/bumps.py --variant rf64``): VDD over the west column and the
south band (9 pads), VDD_SR over the solver (15). The base's ground lattice, offset by 10 um across and 20 um up,
puts its last column at 138 um, whose pad would leave the 143.4 um die, and its nearest column then stood 38 um
from the regfile columns. The derivative's ground lattice starts 7.4 um across instead, so that its last column, at
135.4 um, stands over them (20 pads). The west column, which carries all eight capture cuts, holds a column of
each rail's bumps.

In the release 1.7 run, at 1.25 times the peak, our own check reads 1.93% on VDD with the eight capture cuts
clocked (at ``u_csi_mem1.u_cut1``), 0.84% on VDD_SR with eight solver cuts, and 1.42% on VSS with all 16 (at
``u_csi_mem2.u_cut1``); the solver's part is 4.46 and 4.62 mV, the top's at the joints 2.19 and 2.41 mV. Sign-off
at the peak reads 0.34% and 0.35% in the solver and 0.92%, 0.38% and 0.61% in the top.

Clock tree
----------

The capture cuts take their clocks from the top tree through the base's read and write gates and then their own,
one more gate level than in the base, so their clock pins see a later clock. That moves time from the csi_rd data
leg into the address leg of the round trip. The solver's cuts sit behind the root gate, the base's SRAM gate and
their own. In the release 1.7 run the capture cuts' read clocks arrive at 237.0 to 241.9 ps at SS and the
solver's pin at 241.6 ps (``make VARIANT=rf64 clock-insertion``), so they stand 4.6 ps before to 0.3 ps after it.

Placement pictures
------------------

The final layouts of both levels in the release 1.7 run, the solver (``runs/toa_solver_rf64_route.png``) and the
top (``runs/toa_top_rf64_route.png``), each spare cluster in red, and the IR maps of the three rails
(``runs/ir_rf64_VDD.png``, ``runs/ir_rf64_VDD_SR.png``, ``runs/ir_rf64_VSS.png``).

.. image:: ../runs/toa_solver_rf64_route.png
   :width: 40%

.. image:: ../runs/toa_top_rf64_route.png
   :width: 50%

Spare cells
-----------

The base's kinds and cluster form, 13 cells a cluster. The solver keeps the base's 56 clusters, since its die is
within 8% of the base's: every free row lies within 13.76 um of a cluster at the floorplan.

The top's logic would spread over the whole 33 um column, the solver's west channel, the 1.08 um of rows over its
north edge and the south band, and 14 clusters left a row 20.58 um from the nearest. Our logic needs none of the
column west of the channels, where only the port buffers of the CSI pins would go, nor the rows over the solver's
north and east edges, where the block has no pins, so those rows are cut out. The logic then lies in a strip of
about 27.5 um (the channels, the gaps east of the half-0 cuts and the solver's west channel) and in the band.

A metal-only fix in the top that gates one of the solver's control inputs joins that pin, and the ECO rehearsal's
choice case takes a spare AND2 on VDD within 20 um of ``job_start`` along the wires. The plain fit of 12 clusters
left the nearest 21.3 um away, between two clusters of the band. One cluster therefore stands 2 um below the
middle of the solver's 38 control pins (``job_start``, ``det_ready``, ``rst_n``, ``cfg_d``, ``cfg_threshold``), and
the fit places the others around it. A cell of each kind stands up to about 1.2 um from its cluster's centre, so
the free rows must lie within about 18.8 um of a centre. With 12 clusters they lay within 19.29 um, and the first
layout of release 1.8 left a repair buffer in the solver's west channel 20.09 um from its nearest spare inverter.
With 13 every free row lies within 18.13 um of a cluster, the farthest logic cell of the release 1.8 layout is
19.35 um from a spare of each kind, and the AND2 stands 4.2 um from ``job_start``. The spares are 169 cells, 2.62%
of the top's cells, over the 1% to 2% bound, and the share stays open (``own:spare_share_toa_top_rf64``): the
strip's length, about 230 um up the column and 105 um along the band, sets the count at a 20 um reach.
