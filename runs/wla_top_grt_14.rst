Top global route by resistance after wla_top_cts_12, forty rounds (failed)
=========================================================================

``wla_top_grt_13`` again with ``-congestion_iterations 40`` on the command line, to see whether more rounds clear its overflow.

::

   Total         22747467       4234762           18.62%             0 /  3 / 16
   [INFO GRT-0303] Global routing runtime = 00:53:00
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Forty rounds ended with 16 of overflow on three vertical layers, and the flow's incremental route after its power recovery stopped as before. Layers by resistance therefore do not serve this placement as they stand. The flow goes back to the plain global route of ``wla_top_grt_11``, and the gain seen in ``wla_top_grt_12`` stays open: it needs the hot spot found and cleared, or a route by resistance limited to the crossbar and flush nets. The tree of ``wla_top_cts_12`` was not routed globally without it in this session.
