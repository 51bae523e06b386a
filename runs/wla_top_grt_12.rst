Top global route by resistance on the tree of wla_top_cts_11
============================================================

The global route of ``wla_top_grt_11`` again, on the same database after ``wla_top_cts_11``, with ``-resistance_aware -critical_nets_percentage 10`` added to the router's arguments, in a build folder of its own at 4 threads. In ``wla_top_grt_11`` the crossbar's buses into the far lanes and lane 3's ``flr_valid`` lost about 200 ps between the tree's estimates and the global routes, and M7 carried 2% of its capacity, M5 11%.

::

   M5             3696883        256628            6.94%             0 /  0 /  0
   M6             3285154        810202           24.66%             0 /  0 /  0
   M7             2714161        134088            4.94%             0 /  0 /  0
   Total         22747356       4140409           18.20%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:58:58
   GRT slow: setup WNS -67.8 ps TNS -8443.2 ps, hold WNS -1.2 ps TNS -2.2 ps
   GRT fast: setup WNS 1.3 ps TNS 0.0 ps, hold WNS -13.6 ps TNS -609.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_grt_11``
     - this run
   * - setup WNS / TNS at SS (ps)
     - -335.1 / -87,703
     - -67.8 / -8,443
   * - hold WNS at SS / FF (ps)
     - +1.1 / -15.0
     - -1.2 / -13.6
   * - usage of M6 / M7
     - 19.2% / 2.1%
     - 24.7% / 4.9%
   * - overflow
     - 0
     - 0
   * - router runtime (min)
     - 16
     - 59

The router now gives the tenth of the nets with the least slack their layers by resistance, and those move to M6 and M7. Setup improves by 267 ps on the same tree, with the late clock-gate enables of ``wla_top_cts_11`` still in the RTL, and the wirelength falls by 2.4%. The router's layer step runs on one thread and took 43 minutes of the 59. The setting went into ``flow/wla_top/backend.mk`` for ``wla_top_grt_13`` and was withdrawn after ``wla_top_grt_14``, whose placement it left with overflow. Not routed in detail, so whether detailed routing keeps the layers of the guides is not yet seen.
