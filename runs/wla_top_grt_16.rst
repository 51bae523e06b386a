Top global route by resistance, a twentieth of the nets
=======================================================

``wla_top_grt_15`` with ``-critical_nets_percentage 5``, beside it on 4 threads on the same tree database of ``wla_top_place_46``.

::

   M6             3285154        866799           26.39%             0 /  0 /  0
   M7             2714161        145145            5.35%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:59:52
   GRT slow: setup WNS -175.3 ps TNS -16127.8 ps, hold WNS -9.4 ps TNS -9.4 ps
   GRT fast: setup WNS 68.0 ps TNS 0.0 ps, hold WNS -19.6 ps TNS -1212.7 ps

Setup, hold and usage equal those of the tenth within 1 ps and 0.1%, with no overflow, and the route ends four minutes sooner. The flow takes this setting (``flow/wla_top/route.mk``). The figures and the comparison table stand in ``wla_top_grt_15``.
