Top global route by resistance on the current lane views (failed)
=================================================================

``make top-global-route`` with the flow of ``c3e7ad8`` on the main build, 8 threads: the first top global route with the route by resistance of ``wla_top_grt_16`` in the flow, on the tree of the top built from synthesis at ``5b3540f`` on the routed lane's views (``lane_route_25``, written by ``make lane-views-final``). The tree stage before it read::

   Clock tree: latest sink 829.0 ps at SS, lane middle 557.8 ps
   CTS slow after repair: setup WNS -182.9 ps TNS -127229.9 ps, hold WNS 9.7 ps
   CTS fast after repair: setup WNS 81.5 ps TNS 0.0 ps, hold WNS -23.1 ps

The router ended after its twenty rounds with 2 of overflow on M5, which it allows::

   M5             3696883        336833            9.11%             0 /  1 /  2
   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO GRT-0303] Global routing runtime = 00:37:38
   global_route -end_incremental -resistance_aware -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The flow's incremental route after its power recovery changes nothing here, but it is ended without ``-allow_congestion`` and so stops on the overflow that the first call left for detailed routing, as in ``wla_top_grt_13`` and ``wla_top_grt_14``. The stage wrote no database. The top's global-route hook now passes the flag to the flow's later incremental routes (``flow/wla_top/global_route.tcl``), and the stage runs again as ``wla_top_grt_19``.
