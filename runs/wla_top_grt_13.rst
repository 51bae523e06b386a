Top global route by resistance after wla_top_cts_12 (failed)
============================================================

The flow's global route after ``wla_top_cts_12``, with the layers of the least-slack tenth of the nets chosen by resistance (``flow/wla_top/backend.mk`` of ``4fe4c2d``), in its build folder at 4 threads.

::

   M3             4927801        725662           14.73%             0 /  1 /  5
   M5             3696883        336833            9.11%             0 /  1 /  4
   M7             2714161        122260            4.50%             0 /  1 /  4
   Total         22747467       4232290           18.61%             0 /  3 / 13
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO GRT-0303] Global routing runtime = 00:27:27
   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The route left 13 of overflow on three vertical layers after its twenty rounds. The main call may end so, since the flow's arguments allow congestion, but the flow's script then routes the nets of its power recovery incrementally without that allowance, and stopped. ``wla_top_grt_12`` had ended with none on the placement before. The route was run again with forty rounds (``wla_top_grt_14``). No timing was reported.
