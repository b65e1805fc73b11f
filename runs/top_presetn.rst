Top stopped on an unconstrained presetn endpoint
================================================

The first run of the top's placement (RTL and constraints of 00:27, with an early solver view)
stopped with exit code 1 at the constraint check after scan stitching. One endpoint had no
timing::

    Warning: There is 1 unconstrained endpoint.
      u_presetn_sync_clk.stage$_DFF_P_/D

The full excerpt is in ``tools/excerpts/toa_top_presetn.txt``.

Cause
-----

``presetn`` reaches the D pin of a plain ``clk`` flop (the ``toa_sync`` that carries its
assertion into ``clk``). The constraints bounded ``presetn`` with a ``set_max_delay`` from the
port, but the port had no input delay, so no path started there and the bound covered nothing.

Fix
---

``constraints/toa_top_func.sdc`` now gives ``presetn`` the APB budget against ``pclk``
(2.75 ns) and keeps the 5 ns ``set_max_delay -ignore_clock_latency`` with no hold check.
The next run (``top_p2``) passed the check and was placed with 58.8 ps of setup slack.

================ ==================== ===================
Run              Unconstrained ends   Stage reached
================ ==================== ===================
top_p1           1                    floorplan, stopped
top_p2           0                    placed
================ ==================== ===================
