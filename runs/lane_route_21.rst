Lane global route with the hold pads' nets kept from the flow's slew repair
==========================================================================

``make lane-global-route WLA_THREADS=8`` in the main build on the tree of ``c6cafe1``, which marks the nets into the tree stage's hold pads do-not-touch for the flow's repairs after the route. The tree stage reran because the lane's back-end settings changed, and gave the same tree as ``lane_route_20``.

::

   Global route: 595 nets into hold pads kept from the flow's repair
   [INFO GRT-0303] Global routing runtime = 00:31:57
   M2              628011        268609           42.77%             0 /  0 /  0
   M3              826949        362392           43.82%             0 /  0 /  0
   M4              651490        188146           28.88%             0 /  0 /  0
   M5              599904        101152           16.86%             0 /  0 /  0
   Total          2706354        920299           34.01%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 647370 um

The route is that of ``lane_route_20``: no overflow after 77 extra iterations, 647,370 um of wire. The flow's slew repair then runs past the net that stopped ``lane_route_20``, but at about a third of that run's pace (20,000 of 53,013 nets in 20 minutes). At the time of this record the stage was still in that repair, so no setup or hold figure after the route exists yet, and no database has been written.
