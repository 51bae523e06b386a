Lane routed from the current RTL and flow
=========================================

``make lane-final WLA_THREADS=8`` resumed from the global route of ``lane_route_10`` (commit ``1aa70d8``, register arrays mapped before synthesis) and ran alone on the machine, since two detailed routes side by side had run out of memory. Detailed routing took 2 h 50 min at 8 threads with a peak of 26.3 GB; the finishing steps and the GDS took 8.4 minutes.

Violations after each pass of the detailed router::

   29425  5571  4360  232  18  2  2  0

Timing of the final database with its extracted parasitics (``flow/common/final_spef.tcl``)::

   FINAL slow: setup WNS -40.1 ps TNS -899.4 ps, hold WNS -17.6 ps TNS -227.7 ps
   FINAL fast: setup WNS 97.9 ps TNS 0.0 ps, hold WNS -13.2 ps TNS -162.6 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_route_09`` (earlier netlist)
     - ``lane_route_10`` (global route)
     - this run
   * - setup WNS at SS, ps
     - -80.1
     - -28.3
     - -40.1
   * - setup TNS at SS, ps
     - -3,130.8
     - -205.0
     - -899.4
   * - hold WNS at SS / FF, ps
     - -60.7 / not read
     - -23.5 / -17.0
     - -17.6 / -13.2
   * - detailed-route violations
     - 0
     - not routed
     - 0

The views for the top were written from this database, one corner a session (``make lane-views-final``): the slow view's clock tree path is 339.5 to 472.5 ps, against 380.9 to 475.6 ps in the views after the clock tree that the top's runs of this session still read. The scan shift check passes on the final netlist (8 chains of 1,462 flops, 257 bits compared each), and fails on the copy with two scan inputs swapped (``make lane-scan-check``, ``make lane-scan-check-fault``). The sign-off run on this database is ``lane_signoff_02``.
