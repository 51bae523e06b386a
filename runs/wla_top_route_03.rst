Top detailed route of wla_top_grt_21
====================================

``make top-route WLA_THREADS=8`` at commit ``6d71bd5`` (route on 12 threads, ``TOP_ROUTE_THREADS``), on the global route ``wla_top_grt_21``: the current RTL on the routed lane's views (``lane_route_25``). The stage took 165.6 minutes; the router alone 2 hours 45 minutes with a peak of 19.4 GB, beside the lane's ECO repair and route trial on 3 threads.

Violations after the passes, as the router reports them::

   65954 22007 20630 2027 678 283 146 55 26 17 7 7 2 ... 2 1 ... 1

One violation is left at the end, a metal spacing on M4 between the abstract of ``u_lane2`` and the net ``u_release_port/net57565`` at (609.92, 109.34) um, at the lane's south edge.

From ``5_2_route.log``::

   Total wire length = 2608586 um.
   M2 727113  M3 477335  M4 732232  M5 198572  M6 391804  M7 81528 um
   Total number of vias = 1432291.

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_route_02`` (RTL of ``35a9b1e``, 8 threads)
     - this run
   * - violations after pass 3
     - 2,509
     - 2,027
   * - violations at the end
     - 0 after 14 passes
     - 1
   * - time, peak memory
     - 2 h 32 min, 17.7 GB
     - 2 h 45 min, 19.4 GB

The stage does no timing repair. The remaining spacing violation is judged by sign-off's DRC on the merged GDS, where the lane's real layout replaces the abstract's blockage.
