Top global route by resistance, incremental route allowed its overflow (failed)
===============================================================================

``wla_top_grt_17`` again (``make top-global-route``, 8 threads, flow of ``2cb53ba``), with the global-route hook passing ``-allow_congestion`` to the flow's later incremental routes. The router ended as before, in 38.3 minutes with 2 of overflow on M5::

   Total         22746280       4512015           19.84%             0 /  1 /  2
   global_route -end_incremental -resistance_aware -congestion_report_file .../congestion_post_recover_power.rpt
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The incremental route now ended, and the flow's parasitic estimate after its antenna step found no routes and stopped the stage. No database was written. The flow runs no repair after global routing and no power recovery, so the incremental route between them has nothing to route: the hook now skips both of its calls in that case (``flow/wla_top/global_route.tcl``), and the stage ran again as ``wla_top_grt_20``, which showed that the antenna step, not the incremental route, leaves the router without routes.
