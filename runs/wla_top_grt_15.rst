Top global route by resistance on the tree of wla_top_place_46
==============================================================

The global route of ``wla_top_place_46`` again, on the same tree database, with ``-resistance_aware -critical_nets_percentage 10`` added to the router's arguments (``ENABLE_RESISTANCE_AWARE=1``), in a build folder of its own at 4 threads. The flow at ``8337b9a`` routes without them. ``wla_top_grt_16`` is the same run with a twentieth of the nets.

::

   M4             4267424       1139298           26.70%             0 /  0 /  0
   M6             3285154        867825           26.42%             0 /  0 /  0
   M7             2714161        145123            5.35%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 01:03:42
   GRT slow: setup WNS -174.9 ps TNS -16926.1 ps, hold WNS -9.0 ps TNS -9.0 ps
   GRT fast: setup WNS 64.5 ps TNS 0.0 ps, hold WNS -20.6 ps TNS -1337.7 ps
   u_release_port/u_skid_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1470.34 1645.28 -174.94 (VIOLATED)
   u_release_port/skid_valid[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1619.50 1782.70 -163.20 (VIOLATED)
   u_regfile/csr_rdata[9]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 2657.76 2712.50  -54.75 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_place_46``
     - this run (10%)
     - ``wla_top_grt_16`` (5%)
   * - setup WNS / TNS at SS (ps)
     - -298.7 / -114,722.8
     - -174.9 / -16,926.1
     - -175.3 / -16,127.8
   * - hold WNS at SS / FF (ps)
     - -69.8 / -71.0
     - -9.0 / -20.6
     - -9.4 / -19.6
   * - usage of M4 / M6 / M7
     - 30.4% / 18.6% / 1.5%
     - 26.7% / 26.4% / 5.4%
     - 26.8% / 26.4% / 5.4%
   * - overflow
     - 0
     - 0
     - 0
   * - wirelength (um)
     - 2,740,658
     - 2,668,167
     - 2,662,733
   * - router runtime (min)
     - 22.7
     - 63.7
     - 59.9

The nets with the least slack move from M4 to M6 and M7, and the crossbar's bus into lane 3, the scoreboard and the head compare, which led ``wla_top_place_46`` on global routes, no longer lead. Both shares end with no overflow on this placement, where ``wla_top_grt_13`` and ``wla_top_grt_14`` had left 13 and 16 on an older one. The worst paths are now the release port stage's skid gate enable and valid registers at the ``rel_*`` pins (-174.9 ps) and the register file's read data (-54.8 ps). The twentieth serves as well as the tenth in four fewer minutes, and went into ``flow/wla_top/route.mk``. Not routed in detail.
