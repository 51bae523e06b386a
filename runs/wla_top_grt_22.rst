Top of the RTL with the port reset copies, to global route on the lane's clock-tree views
=========================================================================================

``make lane-views WLA_THREADS=8`` and ``make top-global-route TOP_LANE_VIEW_STAGE=lane-views WLA_THREADS=8 TOP_THREADS=4`` at ``a03e775`` (RTL of ``54083a9``), on the views of ``lane_route_26`` after its tree, beside the lane's detailed route. The top's ``flush_tvalid`` and ``rel_valid`` pass their gates with reset copies beside their pins (``u_flush_port_reset``, ``u_release_port/u_port_reset``), which ``core_rst_n`` clears.

Stages: synthesis 1.7 min, floorplan 10.4 min, placement 16.1 min, detailed placement 7.6 min, tree 30.3 min, global route 44.3 min (4 threads)::

   CTS slow after repair: setup WNS -276.9 ps TNS -5675.9 ps, hold WNS 14.8 ps
   CTS fast after repair: setup WNS -71.0 ps TNS -71.0 ps, hold WNS -32.4 ps
   Total         22746187       4230495           18.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2633229 um
   GRT slow: setup WNS -212.7 ps TNS -8763.4 ps, hold WNS -1.7 ps TNS -1.7 ps
   GRT fast: setup WNS 78.0 ps TNS 0.0 ps, hold WNS -24.0 ps TNS -1658.6 ps

No overflow. Setup at SS reads -212.7 ps, against -306.1 ps in ``wla_top_grt_21`` (the RTL before, on the routed lane's views).

The reset's ways to the ports
-----------------------------

A report on a copy of ``5_1_grt.odb`` with global-route parasitics and the routed lane's views (``lane-views-final`` of ``lane_route_26``), at SS, script outside the repository::

   g_lane_reset[3].u_copy/q$_DFF_PN0_/SETN (DFFASRHQNx1_ASAP7_75t_L)  955.63  804.26  151.37 (MET)
   u_release_port/u_port_reset/q$_DFF_PN0_/SETN (DFFASRHQNx1_ASAP7_75t_L)  940.40  716.93  223.48 (MET)
   u_flush_port_reset/q$_DFF_PN0_/SETN (DFFASRHQNx1_ASAP7_75t_L)  946.64  638.32  308.32 (MET)
   flush_tvalid (output)                1340.40 1249.35   91.05 (MET)
   rel_valid[0] (output)                1385.40 1078.19  307.21 (MET)

The bound from ``core_rst_n`` to every reset copy meets, lane 3's with 151.4 ps (-47.0 ps in ``top_full_02``), and ``flush_tvalid`` meets with 91.1 ps (-61.5 ps). These are global-route figures; the top has not been routed in detail on this RTL.

The worst setup paths at SS are the release port's skid and head clock-gate enables (-212.7 and -140.4 ps), the commit FIFO's durable flags (-101.5 ps) and the release port's valid flags (-97.0 ps); on ``cfg_clk``, ``u_regfile/csr_bresp[1]`` at -39.1 ps.

The top run on the routed lane's views that followed is ``wla_top_grt_23``.
