Lane from synthesis to views on the current RTL and flow
========================================================

``make lane-views-final WLA_THREADS=8`` in the main build on ``dfd72e0``, which reran every lane stage: the lane's RTL had changed in ``6495e9a``, after ``lane_route_11``, and its flow in ``14189c0`` and ``dfd72e0`` (the repair after the tree keeps new cells in exclusive regions, of which the lane has none). It ran beside the top's runs, at 8 threads, with the top's on 4.

::

   REPORT slow setup WNS 103.5 ps TNS 0.0 ps, hold WNS -8.9 ps      (placement, make lane-report)
   CTS slow after repair: setup WNS 3.8 ps TNS 0.0 ps, hold WNS 10.0 ps
   CTS fast after repair: setup WNS 120.5 ps TNS 0.0 ps, hold WNS 2.2 ps
   GRT slow: setup WNS 9.6 ps TNS 0.0 ps, hold WNS -12.9 ps TNS -621.3 ps
   GRT fast: setup WNS 124.6 ps TNS 0.0 ps, hold WNS -24.1 ps TNS -2152.7 ps
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 3:27:23  ...  Peak memory: 25647744KB.      (detailed route)
   FINAL slow: setup WNS -12.8 ps TNS -56.2 ps, hold WNS -18.0 ps TNS -924.3 ps
   FINAL fast: setup WNS 116.5 ps TNS 0.0 ps, hold WNS -9.0 ps TNS -173.6 ps

.. list-table::
   :header-rows: 1

   * - stage (min)
     - time
   * - synthesis, floorplan, global placement, detailed placement
     - 1.4, 2.5, 4.7, 2.0
   * - clock tree, global route
     - 6.1, 34.8
   * - detailed route (0 violations after 7 rounds)
     - 207
   * - final database and views (one corner a session)
     - 10, 5.8

The lane routes with no violations. Setup at SS reads -12.8 ps on extracted parasitics, and hold misses by 18.0 ps at SS and 9.0 ps at FF, where the global route's repair had left -12.9 and -24.1 ps. The hold misses were not traced. Its views in ``build/wla_lane/abstract`` replace those of ``lane_route_11``. The top has not yet been built on them. Sign-off follows in ``lane_signoff_03``.
