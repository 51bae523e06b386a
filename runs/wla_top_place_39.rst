Top placement from synthesis with repair, regions and the new RTL
=================================================================

The whole top flow from synthesis through detailed placement on ``dfd72e0``, in a build folder of its own at 4 threads, on the views of ``lane_route_11``, followed by ``make top-report``. Against ``wla_top_place_35`` it has the RTL changes of ``dfd72e0`` (four copies of the flush gather's unit selects, the commit FIFO's bypass room compared for each commit count), the core reset synchronizer held midway between the lanes' reset copies, the setup repair on placement estimates and the region step of ``wla_top_place_38``. Synthesis took 3 minutes, floorplan 18, global placement 17.5, placement resizing with the repair 2.8 and detailed placement 3.

::

   Held cells: 6 core reset synchronizer cells at x 486.19 um
   [INFO RSZ-0094] Found 440 endpoints with setup violations.
       0* | ... | -261.576 | -15664.2 | ... | u_datapath/u_flush_gather/g_pick\[3\].u_pick/q\[5\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 220 instances: 68 up, 0 up match, 0 down, 152 VT
   [INFO RSZ-0040] Inserted 68 buffers.
   Regions: 3280 new cells joined the groups of their exclusive regions
   REPORT slow setup WNS -1.7 ps TNS -1.7 ps, hold WNS 34.7 ps
   REPORT fast setup WNS 10.9 ps TNS 0.0 ps, hold WNS -56.8 ps
   REPORT cells 61765 (no taps, no macros)
   REPORT flavour SL         0   0.0%

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_place_35``
     - this run
   * - setup WNS at SS after detailed placement (ps)
     - -215.3
     - -1.7
   * - setup TNS at SS (ps)
     - -39,632.6
     - -1.7
   * - hold WNS at FF, repaired after the tree (ps)
     - -58.7
     - -56.8
   * - design area (um2)
     - 159,755
     - 159,668

One endpoint misses, by 1.7 ps, in the reservation unit's tail register. Before the repair, the worst path ran into the new select copies of the flush gather (-261.6 ps), whose next state is formed from the beat's lane and slot pointers under lane 1 and must reach all four copies. The repair took 78 seconds. The placement target of -47 ps is met with 45 ps to spare. The picture is ``runs/wla_top_place.png``. The clock tree and global route of this placement follow in ``wla_top_cts_11`` and ``wla_top_grt_11``.
