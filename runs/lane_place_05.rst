Lane placement on the grown die
===============================

``lane_place_04`` placed the lane with the credit-loop write queue at 58.5% utilization, and the floorplan check holds the lane to 53% within 3 points, so ``make lane-ci-place`` failed::

   FAIL  utilization: 58.5% of 32517 um2 (band 50 to 56%)

The die was derived again from the placed content (19,022 um2) in ``flow/wla_lane/macros.tcl``: 262.0 x 139.32 um, core 259.84 x 137.16 um (508 rows). The SRAM row stays as it was and the four pin channels widen from about 28.5 to about 31.5 um. The top's outline follows in ``flow/wla_top/floorplan.tcl`` and ``flow/wla_top/config.mk`` (1,088.0 x 214.38 um, the same 72.9 um band); the top has not been placed on it yet.

``make lane-ci-place`` at 12 threads, then ``make lane-report``::

   4 passed, 0 failed
   check_floorplan: pass, 0 failed
   REPORT slow setup WNS -21.3 ps TNS -103.3 ps, hold WNS 7.5 ps
   REPORT fast setup WNS 103.6 ps TNS 0.0 ps, hold WNS -0.1 ps
   REPORT flavour SL         0   0.0%
   Design area 19062 um^2 53% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_place_04``
     - This run
   * - Die
     - 250.0 x 133.38 um
     - 262.0 x 139.32 um
   * - Utilization after placement
     - 58.5%
     - 53%
   * - Setup WNS at SS, ideal clocks
     - -38.6 ps (read with the new ``xbo_ready`` budget)
     - -21.3 ps
   * - Hold WNS at FF
     - -5.6 ps
     - -0.1 ps

The worst path is still ``xbi_valid[0]`` into the write-queue count. Not run on this die: the clock tree and global routing, so whether the wider channels relieve the routing overflow of ``lane_route_01`` to ``lane_route_03`` is open.
