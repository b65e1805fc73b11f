RTL freeze
==========

The RTL is frozen at commit e625c54 (06:08 UTC), the tree on which both levels passed their whole
sign-off runs (``signoff_solver.rst``, ``signoff_top.rst``). A later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, named in its commit message, and is then an ECO in
the sense of the requirements: the frozen RTL and scripts stay as they are, and the change is a patch
applied to a copy, with a sign-off configuration of its own.

Last changes
------------

The first full pass called for one RTL change. The top's gate-level runs of sign-off stopped in every
run from a random start at the solver RTL's ``result_in_time`` assertion, in the first clock edges:
the solver reset came only from a register of the power sequencer with a synchronous reset, so until
its first clock edge the solver could run with its reset released. ``toa_power_core`` now also
clears the solver reset with the synchronized ``rst_n``, whose synchronizer clears asynchronously::

    assign solver_rst_n = (solver_reset_n & clk_rst_n) | test_mode;

In steady operation ``clk_rst_n`` is 1 whenever ``solver_reset_n`` is, so the function is unchanged.
The top's bench (13 items), its mutants (27 of 30, 19 of 20) and the gate-level runs of both of the
top's netlists from all four starts pass on it.

Outline
-------

The outlines that 53% utilization gave at the first full pass are frozen with the RTL in
``flow/outline.tcl``, and the floorplans stop on a netlist that would need more at that utilization:

================ ====================== ===============
Level            Die (um)               Area (um2)
================ ====================== ===============
toa_top          146.016 x 235.440      34,378.0
toa_solver       120.960 x 213.840      25,866.1
================ ====================== ===============

The top's figure joins the limits as a goal: ``signoff/toa_top.toml`` bounds ``die_area_um2`` at
34,378.0 um2 with a ``[[goal]]``. The solver's outline stands in the floorplan script and in this
record; its configuration was not changed after its passing run.

Gate count
----------

At freeze the design has 77,779 cells in the solver and 3,504 in the top at synthesis (87,891
and 5,708 placed, without fill and decap), against the about 48,000 of the plan. The plan's size is
corrected in the specification (``doc/spec.rst``, Floorplan) rather than the function cut.
