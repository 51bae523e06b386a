Top with the commit FIFO's head registers held at the FIFO: placement, tree and global route
=============================================================================================

``make top-report top-global-route TOP_LANE_VIEW_STAGE= WLA_LANE_VIEWS=...`` on 4 threads in a build of its own, from a snapshot of the working tree at ``dc6ec44`` with one more flow change: the commit FIFO's 152 head registers (``g_bank[*].head``) are held in a 60 um block above the FIFO's SRAMs through global placement (``flow/wla_top/held_cells.tcl``). Same lane views (``lane_route_19``'s clock-tree database) as ``wla_top_place_43`` to ``wla_top_place_45``.

::

   Held cells: 100 release group and 14 tag select registers in 1.08 um under lane 2
   Held cells: 152 commit FIFO head registers in 60.00 x 1.89 um above the FIFO
   REPORT slow setup WNS -105.4 ps TNS -1660.9 ps, hold WNS 39.6 ps
   u_control/u_commit_fifo/g_bank[3].head_durable$_SDFF_PN0_/D     871.85  977.29 -105.43 (VIOLATED)
   u_control/u_scoreboard/ack_pending$_SDFF_PN0_/D                 880.14  964.81  -84.67 (VIOLATED)
   CTS slow before repair: setup WNS -552.6 ps, hold WNS -84.1 ps
   CTS slow after repair: setup WNS -177.9 ps TNS -20694.6 ps, hold WNS 11.5 ps
   CTS fast after repair: setup WNS 0.1 ps TNS 0.0 ps, hold WNS -27.9 ps
   [INFO GRT-0303] Global routing runtime = 00:22:44
   Total         22746155       4403325           19.36%             0 /  0 /  0
   GRT slow: setup WNS -298.7 ps TNS -114722.8 ps, hold WNS -69.8 ps TNS -1104.1 ps
   GRT fast: setup WNS -89.7 ps TNS -171.2 ps, hold WNS -71.0 ps TNS -5629.9 ps
   u_lane3/xbi_data[118] (wla_lane)                               1715.62 2014.28 -298.66 (VIOLATED)
   u_control/u_scoreboard/ack_pending$_SDFF_PN0_/D                1675.40 1950.51 -275.12 (VIOLATED)
   u_control/u_commit_fifo/g_bank[3].head_durable$_SDFF_PN0_/D    1753.21 2022.61 -269.40 (VIOLATED)
   csr_rdata[23] (output)                                         1826.61 1970.31 -143.70 (VIOLATED)
   g_lane_reset[3].u_copy/q$_DFF_PN0_/SETN                         956.32 1048.28  -91.95 (VIOLATED)

The head gates are no longer split along the strip, and the tree's repair ends at -177.9 ps instead of -259.4 ps (``wla_top_place_45``). Placement itself is worse: the head registers' compare with the registered watermark (``watermark_seen`` into ``head_durable``, 14 gates and 260 ps of wire at its start) misses by 105.4 ps, and the scoreboard's acknowledgment state by 84.7 ps. After the tree, hold at FF misses by 27.9 ps on the record ports into lane 0, as in earlier trees. The global route has no overflow after 22.7 minutes; with no repair after the tree in the top's flow, setup reads -298.7 ps at SS on the crossbar bus into lane 3, the scoreboard, the head compare, the register file's read data output (-143.7 ps) and lane 3's reset copy (-92.0 ps), and hold -69.8 ps at SS and -71.0 ps at FF. The top's placement on this RTL does not yet reach the figures of ``wla_top_place_43`` (-113.1 ps after the tree, -265.8 ps on global routes) and none of these runs is routed in detail.
