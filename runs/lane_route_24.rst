Lane global route with the rec_tready path's nets marked do-not-touch
======================================================================

``make lane-route WLA_THREADS=8 LANE_ROUTE_THREADS=12`` in the main build at ``1a663ec``, on the tree of ``lane_route_23``. The hook before the global route marked the seven nets of the fan-in cone of ``rec_tready`` do-not-touch::

   Global route: 7 nets of the rec_tready path kept from the repairs
   [INFO GRT-0303] Global routing runtime = 00:04:09
   [INFO RSZ-0094] Found 516 endpoints with setup violations.
       1035* | 139 | 522 | 77 | 14 | 12 | +0.0% | -57.182 | -2966.6 | -1203.5 | 516 | u_framer/g_grant\[7\].u_gate/u_icg/ENA
   [ERROR ODB-0372] Attempt to disconnect iterm _1618_/A of dont_touch net net8105
   Error: global_route.tcl, 121 ODB-0372

The route and the repair up to move 1035 are those of ``lane_route_23``. At the move where that run turned to ``rec_tready``, the repair tried to move a load off ``net8105``, one of the kept nets, and stopped with ODB-0372 after 21.1 minutes. The stage wrote no database. The hook now sets setup to ``rec_tready`` aside with a false path for the stage's repairs, and removes it before the flow writes the stage's constraints (``lane_route_25``).
