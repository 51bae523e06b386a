Top global route by resistance on the routed lane's views
=========================================================

``make top-global-route`` on the main build, 8 threads, flow of ``dbc8849``: the stage of ``wla_top_grt_20`` with the antenna step left out, on the tree of ``wla_top_cts_13`` (the top from synthesis on the views of ``lane_route_25``). It wrote ``5_1_grt.odb``, the first global route of the current RTL on the routed lane's views.

::

   M5             3696883        336833            9.11%             0 /  1 /  2
   M6             3285154        693531           21.11%             0 /  0 /  0
   M7             2714161        150271            5.54%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:36:45
   GRT slow: setup WNS -306.1 ps TNS -196347.0 ps, hold WNS -8.2 ps TNS -8.2 ps
   GRT fast: setup WNS 52.3 ps TNS 0.0 ps, hold WNS -17.0 ps TNS -463.4 ps
   u_lane3/xbi_data[468] (wla_lane)     1644.77 1950.87 -306.10 (VIOLATED)
   u_datapath/u_xbar/g_lane[2].u_dest/g_slice[3].u_select/q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1660.07 1939.44 -279.37 (VIOLATED)
   g_lane_reset[3].u_copy/q$_DFF_PN0_/SETN (DFFASRHQNx1_ASAP7_75t_L)  951.78 1128.79 -177.01 (VIOLATED)
   u_regfile/irq$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 2536.34 2669.96 -133.61 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_grt_16`` (tree of ``wla_top_place_46``, lane clock-tree views)
     - this run (tree of ``wla_top_cts_13``, routed lane views)
   * - tree, setup WNS / TNS at SS (ps)
     - -177.9 / -20,694.6
     - -182.9 / -127,229.9
   * - global route, setup WNS / TNS at SS (ps)
     - -175.3 / -16,127.8
     - -306.1 / -196,347.0
   * - hold WNS at SS / FF (ps)
     - -9.4 / -19.6
     - -8.2 / -17.0
   * - overflow
     - 0
     - 2 (M5)

The route by resistance holds hold within 20 ps at both corners here too, but this placement starts from a tree whose total negative slack is six times that of ``wla_top_place_46``, and the global route misses by 306.1 ps on the crossbar's bus into lane 3 and the destination selects of lane 2, with the core reset into lane 3's reset copy at -177.0 ps and the register file's interrupt and write response at -133.6 and -127.5 ps. The top's clock reaches its registers about 1 ns after the pin (target 829.0 ps at SS for the latest sink, the lanes' own trees 478 to 638 ps), so paths between registers far apart on the strip lose 100 to 140 ps to the early and late spread of that latency at 5% derating; that and the crossbar's span are the causes to work on before a detailed route. Not routed in detail.
