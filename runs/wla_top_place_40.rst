Top placement with the gather's enables from registers and a repair margin
==========================================================================

The whole top flow from synthesis through detailed placement on ``244a3dc`` with the placement repair of ``0355405``, in a build folder of its own at 4 threads, on the views of ``lane_route_11``, followed by ``make top-report``. Against ``wla_top_place_39`` the flush gather forms its landing gates' enables from registers and its skid gate no longer waits for ``flush_tready`` (``946b513``, ``244a3dc``), and the repair before legalization aims at 100 ps of slack instead of none. Synthesis took 2.5 minutes, floorplan 18, global placement 22, the resizing step with its repair 5 and detailed placement 3.

::

   repair_timing -repair_tns 100 -setup -setup_margin 100 -verbose
   [INFO RSZ-0094] Found 1578 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1173 instances: 324 up, 0 up match, 0 down, 849 VT
   Took 192 seconds: repair_timing -repair_tns 100 -setup -setup_margin 100 -verbose
   Regions: 3294 new cells joined the groups of their exclusive regions
   REPORT slow setup WNS 0.0 ps TNS 0.0 ps, hold WNS 28.2 ps
   REPORT fast setup WNS 72.5 ps TNS 0.0 ps, hold WNS -58.1 ps
   REPORT cells 61783 (no taps, no macros)
   REPORT flavour L      27531  44.6%
   REPORT flavour SL         0   0.0%

No endpoint misses at SS. The 0.0 ps is a scan lockup latch, which borrows time, and every register path has slack left. The repair left 1,089 endpoints short of its 100 ps aim. It turned 849 gates from RVT to LVT, 697 more than at 0 ps, and the design area grew by 0.02%. The picture in ``runs/wla_top_place.png`` is of this run. Its clock tree and global route follow in ``wla_top_cts_12`` and ``wla_top_grt_13``.
