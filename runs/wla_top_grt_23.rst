Top of the RTL with the port reset copies, to global route on the routed lane's views
=====================================================================================

``make top-global-route WLA_THREADS=8 TOP_THREADS=4`` at ``07d5dad`` (RTL of ``54083a9``, flow of ``a03e775``), on the views of the routed lane (``lane-views-final`` of ``lane_route_26``), beside the lane's sign-off and CI. Stages: floorplan 11.1 min, placement 10.6 min, detailed placement 5.6 min, tree 28.8 min, global route 54.4 min::

   CTS slow after repair: setup WNS -98.6 ps TNS -13125.0 ps, hold WNS 10.3 ps
   CTS fast after repair: setup WNS 96.0 ps TNS 0.0 ps, hold WNS -22.6 ps
   Total         22745980       4134544           18.18%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2578513 um
   GRT slow: setup WNS -96.4 ps TNS -18737.4 ps, hold WNS -7.2 ps TNS -13.0 ps
   GRT fast: setup WNS 45.4 ps TNS 0.0 ps, hold WNS -13.2 ps TNS -494.6 ps

No overflow. Setup at SS reads -96.4 ps at global route, against -212.7 ps on the lane's clock-tree views (``wla_top_grt_22``) and -306.1 ps for the RTL before on the lane of ``lane_route_25`` (``wla_top_grt_21``).

A report on a copy of ``5_1_grt.odb`` with global-route parasitics at SS (script outside the repository)::

   g_lane_reset[3].u_copy/q$_DFF_PN0_/SETN (DFFASRHQNx1_ASAP7_75t_L)  943.84  870.07   73.77 (MET)
   u_release_port/u_port_reset/q$_DFF_PN0_/SETN (DFFASRHQNx1_ASAP7_75t_L)  946.25  733.19  213.06 (MET)
   u_flush_port_reset/q$_DFF_PN0_/SETN (DFFASRHQNx1_ASAP7_75t_L)  946.81  649.83  296.98 (MET)
   flush_tvalid (output)                1356.76 1260.76   96.00 (MET)
   rel_valid[0] (output)                1401.76 1063.39  338.37 (MET)
   u_datapath/u_xbar/u_arbiter/request_mask[1][2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1617.65 1714.05  -96.40 (VIOLATED)
   u_datapath/u_xbar/u_arbiter/head[0][1]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1627.05 1702.20  -75.16 (VIOLATED)
   u_release_port/skid_valid[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1617.16 1687.81  -70.65 (VIOLATED)
   u_lane3/xbi_data[105] (wla_lane)     1631.97 1699.21  -67.24 (VIOLATED)
   csr_rdata[27] (output)               1807.05 1826.81  -19.76 (VIOLATED)

The reset's ways to the ports meet: every reset copy's recovery from ``core_rst_n`` (lane 3's with 73.8 ps, -47.0 ps in ``top_full_02``), ``flush_tvalid`` with 96.0 ps (-61.5 ps) and ``rel_valid`` with 338.4 ps. The worst setup paths are the crossbar arbiter's request mask and head, the release port's skid valids, the crossbar buses into the lanes and, on ``cfg_clk``, the register file's read data (-19.8 ps). These are global-route figures; the stage's database is the start for the detailed route, which has not run.
