Lane global route of lane_route_21 run again: the flow's setup repair stops with signal 11
=========================================================================================

``make lane-global-route WLA_THREADS=8`` in the main build at ``b6ceb02``, the stage that ``lane_route_21`` left unfinished, from the same tree. The route is the same as there::

   Global route: 595 nets into hold pads kept from the flow's repair
   Total          2706354        920299           34.01%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 647370 um
   [INFO GRT-0303] Global routing runtime = 00:28:41
   [INFO RSZ-0038] Inserted 796 buffers in 470 nets.
   [INFO RSZ-0094] Found 1039 endpoints with setup violations.
          0* |  0 |   0 |  0 | 0 |  0 | +0.0% | -373.458 | -10927.5 | -51305.8 | 1039 | u_framer/frame_data\[38\]$_DFF_P_/D
        390* | 51 | 260 | 51 | 5 | 14 | +0.0% |  -62.247 |  -3765.9 | -15509.4 | 1039 | rec_tready
   Signal 11 received
   Command terminated by signal 11
   Elapsed time: 1:11:52[h:]min:sec.

The flow's setup repair took the worst slack from -373.5 to -62.2 ps in about 240 moves, then held at -62.2 ps on ``rec_tready`` for 150 more, and OpenROAD stopped with signal 11 in it. The stage wrote no database.

The repair starts from 1,039 endpoints in the framer, against +6.5 ps after the tree on estimates. The framer's 16 grant gates each clocked a few of their 40 registers in the pin channel beyond the next SRAM pair, and in ``lane_route_19`` those gated nets took 100 to 160 um more wire than their Manhattan length on global routes. The registers they clock hold the grant LSNs that start every frame header. The tree stage now gives such registers a copy of their gate in their own slice (``lane_route_23``).
