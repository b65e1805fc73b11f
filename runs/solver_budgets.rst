Solver input budgets after the clock tree
=========================================

The first routed solver (``solver_route``) missed hold at every ``u_seq`` end behind ``job_start``
and ``cfg_*``, and about 10,000 hold buffers had not closed it. Two faults lay behind it, one in
the flow and one in the constraints.

Cause
-----

The routing and final scripts read the SDC before ``clock_tree_built`` was set, so the port
budgets counted from the ideal clock edge rather than from the mean register arrival of the
built tree (333 ps at SS). Routing repair then saw a hold miss of 413 ps and added 7,150 hold
buffers. Timed as sign-off times it, with the tree's reference pin, that layout had a setup
slack of -372 ps at SS, not the -79 ps that the flow's own report gave::

    Startpoint: cfg_threshold[17] (input port clocked by clk)
    Endpoint: u_seq.job_threshold[17]$_DFFE_PP_
    ...
                               -368.35   slack (VIOLATED)

With that fixed, the budgets themselves could not be met. The min input delays were numbers
for SS (-300 ps on the control inputs, -140 ps on ``csi_rd_data``) against the mean arrival, and
they were applied at every corner. At FF the mean arrival is only 187 ps, so the same numbers
asked for 275 to 330 ps of delay at FF, about 550 ps at SS, on paths with 21 ps (``rst_n`` to
the unit gates' enables, which sit at the root) to 415 ps of setup room.

Fix
---

- ``flow/route.tcl``, ``flow/eco.tcl``, ``flow/final.tcl`` and ``flow/abstract.tcl`` set
  ``clock_tree_built`` before they read the SDC. The clock tree stage names its mode before
  reading the SDC again, so that the early edges read before the tree are dropped.
- The top launches these inputs as the clock reaches the solver's ``clk`` pin, because the
  root gate stands beside it. Once the tree is built, both edges of the control inputs and of
  the CSI read data are given against that pin, with no reference pin, so the early edge
  scales with the corner: 0 ps for the control inputs, 100 ps for the read data, which the
  top's capture SRAMs launch about 95 ps ahead of the pin. The late edge is 380 ps, the mean
  register arrival at SS plus about 45 ps, because sign-off wants the late edge after the mean
  at every corner. Before the tree the old numbers stand. The derivation is in the
  constraints' comments, and the solver's sign-off configuration takes the new ranges.
- A first form kept the late edge against the mean arrival (``-reference_pin``) and gave only
  the early edge against the pin, with ``-add_delay``. The router timed that as meant, but
  sign-off's timer keeps one reference pin for a port and clock, so it read the late edge from
  the clock edge too (``[-0.3095, -0.2995] ns against the mean clock arrival at SS``) and failed
  the budget check. Its slack then came out easier than meant, since the late edge moved 333 ps
  earlier.

Results
-------

Same RTL and floorplan, hold repaired at SS and FF together, then a shift-mode hold pass.

============================== ================ ============ ============ ==============
Run                            Budgets          Setup (ps)   Hold (ps)    Hold buffers
============================== ================ ============ ============ ==============
``solver_route`` (flow fault)  SS numbers       -372         -200         about 10,000
fixed flow, clock tree         SS numbers       -0.1         -272         4,391
fixed flow, after ECO          SS numbers       +1.2         -225         as above
new budgets, clock tree        against the pin  +1.1         +10.2        see below
============================== ================ ============ ============ ==============

The routed figures of the new budgets are in ``solver_closure.rst``.
