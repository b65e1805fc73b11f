Landscape derivative: floorplan plan
====================================

The landscape derivative is release 1.4's block for an SoC slot of another shape: a rectangle of 2:1 with its
long side south, the channel estimator abutting the south edge. The function, the RTL, the synthesis netlists, the
constraints and the testbench are release 1.4's; only the physical design changes. Both levels keep their names
(``toa_solver``, ``toa_top``); their sign-off configurations are ``toa_solver_landscape`` and
``toa_top_landscape``, and ``make VARIANT=landscape`` lays them out in ``build/toa_solver_landscape`` and
``build/toa_top_landscape`` from the same scripts as the base. The slot, the regions, the macro places and the
pin edges stand in the specification (Floorplan, Landscape derivative). This plan gives their reasons. Figures
measured on a layout name their run; the others are the plan's arithmetic.

The plan was reviewed before layout (design review, rows 50 to 65), and its first version, with the capture
SRAMs lying flat under a taller solver, failed at the top's routing. This is the second version.

Outline
-------

The released synthesis needs 27,799.5 um\ :sup:`2` at 53% starting utilization (release 1.2's sizing, kept
since), which is 235.8 x 117.9 um at 2:1. The height snaps up to the 2.16 um grid on which SRAMs, rows and straps
meet, 118.8 um, and the width of 235.8 um up to the next 0.432 um site step, 235.872 um. The die is 235.872 x 118.8
um, 28,021.6 um\ :sup:`2` within the slot's 28,077.5, aspect 1.985 (0.7% off 2:1). The core keeps release 1.4's
margin of 1.08 um on every side. ``flow/outline.tcl`` holds both outlines, and the derivative's target check
(``make VARIANT=landscape targets``) measures the aspect.

Capture SRAMs
-------------

The capture SRAMs (``fakeregfile_128x64``, 8.36 x 33.6 um, pins on the west edge on M4) must stand upright. The
first version turned them R270, so that they lay flat under the solver with their pins north. Turned, each M4
signal pin ends 24 nm from the ends of the SRAM's own M4 supply bars, against the kit's 72 nm from wide metal,
so a via on the pin or a wire along the edge breaks the rule at six pins of every eight. The router found no
access point on 632 of the 840 pins, and with the SRAMs lifted 16 nm onto the M4 tracks it finished with 1,009
faults along the pin edges and extraction stopped. Upright, in R0 or MY as in the base, the pins are reached
from the side.

They stand in two facing pairs in the south band, chain 0 in MY with its pins east and chain 1 in R0 with its
pins west around one logic channel, chains 2 and 3 around another. Each channel is two pin keep-outs of 2.16 um
and 10 um of capture logic, 14.32 um in all, and the pairs' channels are centred near x 70 and 150, around the
middle of the south edge where ``clk`` enters. Each chain's 24 CSI bits enter on the south edge under its
channel, and the read data of both chains of a pair leave up the channel straight into the solver's south edge
above it.

Regions
-------

The data flow runs from south to north and east: CSI enters on the south edge into the capture SRAMs, the
solver reads them across its south edge, and hands its detection east to the clamps and the result register at
the north end of the east column, whose ``res_*`` port is on the north edge above it. Configuration and status
come from the APB on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Region
     - Extent (um)
     - Holds
   * - South band
     - y 1.08 to 36.72, full width
     - The capture SRAMs, capture logic, CSI input registers and ``csi_ready``, the read-port clamps, the
       solver's root clock gate; toward the east the registers, statistics, power controller and PMIC logic
   * - Solver
     - x 1.296 to 221.616, y 38.88 to 116.64 (220.32 x 77.76)
     - ``u_solver`` on VDD_SR, R0
   * - East column
     - x 223.776 to 234.792, y 36.72 to 117.72
     - APB and PMIC logic; at its north end the clamps of ``det_*`` and ``phase``, the result register and
       ``res_irq``
   * - Channels
     - 2.16 um under and east of the solver
     - Clamps and buffers on the block's pins

The always-on region is one piece, the band and the column, so one VDD grid and one set of bumps feed it. The
solver takes all the width that the column leaves and all the height above the band and below the core's north
edge: 17,132.1 um\ :sup:`2`. Its released netlist (8,904 um\ :sup:`2` of cells at scan size and 1,826
um\ :sup:`2` of SRAMs, release 1.4 floorplan log) fills 62.6% of it at the start, against 52.9% in the base. The
53% of the base cannot hold with upright SRAMs under the solver in the locked area. With a band of 35.64 um the
solver keeps 63% of the die, where the first version's 88.56 um solver kept 69%. The solver's floorplan stops a
netlist that would fill more than 63%.

Solver floorplan
----------------

All five SRAMs stand against the solver's north edge, so that its south edge stays free for the read ports and
the array's input muxes under them: the scan SRAM in the north-east corner with its pins west toward the
detector, and the covariance and eigenvector stacks 20 um west of it with the 10.08 um pin channel between them,
as in the base. The detector and the sequencer lie between the stacks and the scan SRAM, near the east edge's
pins. Two other arrangements were laid out on the first version's outline and dropped: stacks in the middle
with the scan SRAM east of them overflowed 146 global-route edges in the band below the stacks, and stacks in the
north-east corner put the sequencer 80 um from its control pins, whose fixed hold chains then lost their margin.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Edge
     - Top (``toa_top``)
     - Solver (``toa_solver``)
   * - South
     - ``csi_*`` (each chain's 24 data bits under its pair's channel), controls, ``clk`` and ``rst_n`` between
       the pairs
     - ``csi_rd_data`` (each pair's 128 bits above its channel), ``csi_rd_addr``, ``csi_rd_en``, ``clk``
   * - North
     - ``res_*``, over the east column
     - none
   * - East
     - ``pclk``, ``presetn``, APB, ``pmic_req``, ``pmic_ack``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - ``cfg_d``, ``cfg_threshold``, ``job_start``, ``rst_n``, the scan pins, ``det_*`` and ``phase``

The test ports stay with the APB, as the base's pin table keeps them, so the solver's scan pins go east too,
where the east channel holds their clamps. ``clk`` enters at the middle of the south edge, next to the solver's
clock pin and its root gate. The constraints and their budgets are release 1.4's: CSI 450 ps of input delay,
results 500 ps of output delay, APB and PMIC 2.75 ns.

The known risk of the specification is the CSI read bus: 263 solver inputs and outputs cross the solver's south
boundary, where the solver's grid ends and its M5 straps take about 11% of the tracks. Each pair's 128 data pins
stand at a pitch of 0.144 um above its channel, clear of the straps.

Power grid and bumps
--------------------

The grids are release 1.4's: the solver's own grid up to M7, and the top's M8 and M9 straps at a 10.8 um pitch,
VDD and VSS over the band and the column, VDD_SR and VSS over the solver, with the VSS seams joined at the
block's edge. The capture SRAMs keep the base's M5 straps across their M4 supply bars. The bumps stay on a 40 um
grid, written by ``scripts/bumps.py --variant landscape`` from the final DEF: the supply lattice has a row over
the band and a column over the east column, where the only M9 straps are one VDD and one VSS, and VSS lies on a
lattice offset from it. Each region gets bumps of its rail and of VSS above it (the run record counts them).

Clock tree
----------

``clk`` enters at the middle of the south edge. The top's tree drives the capture SRAMs' clock gates in the two
channels, the solver's root gate and pin just above, and the registers of the band and the column. The base's
tree was built with the port paths timed from the ideal clock edge, which the constraints give only once the
tree exists, so the builder bought latency for paths that are met once the budgets count from the built tree
(49 BUFx12f of 70 buffers in release 1.4). The derivative's top builds its tree with the ports untimed
(``TREE_UNTIMED_PORTS``), and the SDC is read again after it. On the derivative that made a tree of 68 buffers
(34 BUFx12f) against 63 (31) with the ports timed, at the same idle power within 1% (0.433 against 0.429 mW),
and 87 ps more setup at the top (``runs/landscape_1_5.rst``).

The read clock of each capture SRAM must come within the window that the solver's read-port budget leaves:
``csi_rd_data`` arrives 80 to 380 ps after the solver's ``clk`` pin, so with the SRAM's clock to output and the
wire the read clock may lead the solver's pin by up to 121 ps at FF and trail it by up to 100 ps at SS (design
review, row 60). The tree puts both near the middle of the south edge, and the flat timing of both levels checks
the paths.

Spare cells
-----------

Release 1.4's kinds and cluster form. The top's logic spreads over the band's 234 um and the column's 117 um, so
a cluster of every kind within 20 um of every top cell takes 18 clusters, about 4% of the top's cells, over the
2% bound (as in the base, 2.42%). The solver's 56 clusters cover its region within 14 um.

Placement pictures
------------------

The final layouts of both levels in the release 1.5 run, the solver above and the top below, each spare cluster
ringed in red. The figures of that run are in ``runs/landscape_1_5.rst``.

.. image:: ../runs/toa_solver_landscape_route.png
   :width: 440

.. image:: ../runs/toa_top_landscape_route.png
   :width: 440
