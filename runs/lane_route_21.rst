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

The route is that of ``lane_route_20``: no overflow after 77 extra iterations, 647,370 um of wire. The flow's slew repair then ran past the net that stopped ``lane_route_20``, in about half an hour for 53,013 nets against 7 minutes there, and the setup repair followed::

   [INFO RSZ-0038] Inserted 796 buffers in 470 nets.
          0* |  0 |   0 |  0 | 0 | 0 | +0.0% | -373.458 | -10927.5 | -51305.8 | 1039 | u_framer/frame_data\[38\]$_DFF_P_/D
        240* | 43 | 169 | 38 | 3 | 8 | +0.0% |  -63.019 |  -4274.4 | -17335.1 | 1039 | u_framer/g_grant\[15\].u_gate/u_icg/ENA

The setup repair starts from -373.5 ps on 1,039 endpoints in the framer, against -431.7 ps on the packer's outputs in ``lane_route_19``. The 595 nets into the hold pads take no buffers in the flow's repairs and are repaired by the hook's own slew repair after them. At the time of this record the stage was still in the flow's setup repair, at -63.0 ps, with the hook still to run, so the stage has written no database and the lane has no final figure on global routes of this RTL.
