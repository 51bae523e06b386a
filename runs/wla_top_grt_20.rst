Top global route by resistance, empty incremental route skipped (failed)
========================================================================

``wla_top_grt_19`` again (``make top-global-route``, 8 threads, flow of ``8d4984d``), with the global-route hook skipping the flow's incremental route around its power recovery, which has nothing to route when neither repair nor recovery runs. The route ended as in the two runs before, in 33.7 minutes with 2 of overflow on M5, and the estimate right after it passed::

   estimate_parasitics -global_routing
   Took 20 seconds: estimate_parasitics -global_routing
   Global route: empty incremental route skipped (-start_incremental)
   Global route: empty incremental route skipped (-end_incremental -resistance_aware ...)
   Repair antennas...
   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
   [INFO ANT-0001] Found 0 pin violations.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

So the antenna step, not the incremental route, leaves the router without routes when the route has overflow. The platform has no antenna diode and no run found a violation, so the top's flow now skips the step (``SKIP_ANTENNA_REPAIR``, ``flow/wla_top/route.mk``), and the stage runs again as ``wla_top_grt_21``. No database was written.
