Solver closed after routing
===========================

The solver was taken from synthesis to GDS with the input budgets of ``solver_budgets.rst``
(the routed database was made under their first form, and the ECO stage alone was run again
under the final one, which cost 11 ps of setup on the control inputs):
clock tree, hold repair at SS and FF together, routing with a hold pass in the shift mode, one
ECO stage on the routed and extracted layout (``flow/eco.tcl``), fill, extraction, and a timing
session of its own for each mode and corner on the final SPEF (``make timing-solver``). Its LEF
and its Liberty for SS, TT and FF were then written from the final database, one corner a
session, from a copy of the SDC without ``set_driving_cell``.

Results
-------

========================= ============ ============== ===================================
Stage                     Setup (ps)   Hold (ps)      Notes
========================= ============ ============== ===================================
clock tree                +1.1         +10.2          3,333 hold cells, shift hold +10.1
routed                    -10.4        +9.9           shift hold +11.1, 0 router markers
ECO round 1 (kept)        +13.9        +13.9          718 hold cells, SS and FF together
final, func SS            +13.5        +38.7          SPEF of the final layout
final, func FF            +458.8       +14.0
final, shift SS / FF      +6,503       +38.7 / +14.0
========================= ============ ============== ===================================

The final netlist has 135,549 cells with decap, 14,612 um2 of cell area (58% of the core), and
4.8% SLVT. About 6,000 of the cells are hold buffers and delay cells, most of them on the
control inputs and the CSI read data, which change early because the solver's registers sit
about 320 ps behind its clock pin.

Router faults
-------------

Global routing left one congested gcell, which detailed routing cleared. Detailed routing
first left three markers at one pin of ``u_cov_mem1``::

    violation type: Metal Spacing
        srcs: net:_0275_ net:VDD_SR
        bbox = (92.2800, 88.3920) - (92.3160, 88.4160) on Layer M4

The regfiles' M4 pins lie 24 nm below their M4 supply bars, and the router dropped the via of
``rdata_out[50]`` onto the M5 track just inside the macro, next to the bar. Rerouting the net
alone gave the same answer twice. ``flow/route.tcl`` now closes M5 over a 60 nm strip along each
regfile's pin edge, and ``flow/eco.tcl`` routes again any signal net that still carries a
marker after the ECO. Both levels then routed with no marker.

Clock tree
----------

Every unit and SRAM clock gate hangs off the root. The tree builder balances the SRAMs against
the registers by placing their gates later in the tree, so the SRAM clock pins arrive with the
array's registers. Figures at SS on the final SPEF (``reports/6_timing_func_SS.rpt``):

=========================================== ==============
Pins                                        Arrival (ps)
=========================================== ==============
Unit gates (array, cov, jacobi, scan)       97 to 101
Unit gate (detect)                          181
SRAM gates (cov, eig, scan memories)        214 to 255
Covariance and eigenvector SRAM clocks      321.3 to 323.6
Scan SRAM clock                             321.9
``u_array`` registers (2,392)               299.2 to 307.0, mean 303.1
All registers                               294.2 to 323.8
=========================================== ==============

So the SRAMs are clocked 18 to 21 ps after the array's registers. Sign-off's clock checks on
this layout are in ``signoff_solver.rst``.

Not done
--------

- The ECO repairs the functional mode only. The shift mode was repaired at routing and timed
  again on the final SPEF, where it meets.
- Static IR drop and power were left to sign-off.
