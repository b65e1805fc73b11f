Flow checks seen failing
========================

The flow through global placement of ``toa_solver`` (``make ci-flow``) stops with a non-zero exit
on four faults. Each check was run once on a spoiled copy of a real input (RTL of 00:35) and
failed as it should. The log lines are in ``tools/excerpts/flow_checks.txt``.

============================ =============================================== ===========================
Fault                        Spoiled input                                   Where it stopped
============================ =============================================== ===========================
Constraint matches nothing   SDC copy with ``get_ports det_result_valid``    floorplan, reading the SDC
Unconstrained endpoint       SDC copy without the result output delays       floorplan entry (68 ends)
Illegal macro                ``u_cov_mem1`` turned R90 onto ``u_cov_mem0``   placement entry (4 faults)
Unconnected supply           one flop's VSS pin taken off its net            placement entry (1 pin)
============================ =============================================== ===========================

The two macro and supply cases spoil a copy of ``2_floorplan.odb``.

How the checks work
-------------------

- Every object query in the SDC (``get_ports``, ``get_pins``, ``get_cells``, ``get_nets``,
  ``get_clocks``, ``get_lib_cells``) must find something, unless it has ``-quiet``
  (``read_constraints`` in ``flow/setup.tcl``).
- ``check_setup`` must report nothing for unconstrained endpoints, unclocked registers, loops and
  generated clocks, once on the netlist as read and once after the chains are stitched.
- Every macro must be fixed, R0 or MY, inside the core, on the site grid and clear of the others.
- Every supply pin must be on a supply net of its level, and each supply net must pass
  ``check_power_grid``.

The macro and supply checks run at the end of the floorplan and at the entry and exit of
placement. A DEF that fails is still written, so it can be looked at, and make deletes the
database.
