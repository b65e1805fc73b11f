First routed top
================

The top (RTL of 03:21, with the scan output gates) was floorplanned on the routed solver's LEF
of 04:09,
placed, and taken through the clock tree, routing on M2 to M7, the ECO stage and fill to
``build/toa_top/6_final.*``. The GDS holds the solver's routed GDS as the cell of its block. The
top is timed through the solver's Liberty views, each mode and corner in a session of its own.

.. image:: toa_top_route.png
   :width: 200

Clock tree
----------

The tree on ``clk`` clocks capture, the four capture SRAMs, the registers and the solver's root
clock gate. The gate is moved right below the solver's clock pin on the block's south edge before
the tree is built, and the tree takes the solver's pin as an ordinary sink (no credit for the
block's own insertion), because the solver's port budgets assume an unbalanced clock.
Arrivals at SS on the final SPEF:

=================================== ==============
Pins                                Arrival (ps)
=================================== ==============
Top registers (859)                 199.0 to 219.9
Capture SRAM clocks                 about 177
Solver root gate, clock input       203.8
Solver ``clk`` pin                  259.0
``pclk`` registers (106)            71 to 77
=================================== ==============

The capture SRAMs come about 80 ps ahead of the solver's pin (95 ps on the first route), which is the allowance taken in the
solver's early edge for ``csi_rd_data``.

Hold into the solver
--------------------

Hold repair inserted nothing on nets that run from a capture SRAM output straight into a
solver pin, and three to four such pins stayed about 10 to 29 ps short::

    u_solver/csi_rd_data[141] (toa_solver)  367.31  357.29  -10.02 (VIOLATED)

``flow/hold.tcl`` now puts a delay cell in front of each block pin that still misses after
repair (four at the clock tree stage here).

Results
-------

=============== ============ ============== =====================================
Mode, corner    Setup (ps)   Hold (ps)      Notes
=============== ============ ============== =====================================
func SS         +147.1       +40.7          worst setup at a capture SRAM address
func FF         +414.4       +14.6          worst hold ends at scan inputs (SI)
shift SS / FF   +737 / +931  +40.7 / +14.6
=============== ============ ============== =====================================

Detailed routing ended with no marker and global routing with no congested gcell. The ECO kept
one of its three rounds. The ``off`` mode and the flat timing across both levels were not run
by the flow. They are left to sign-off and to the project's own flat timing script.
