Top placement on the placed lane's views
========================================

The first two runs used a stand-in lane of 230.0 x 122.04 um. This run takes the lane's own abstract and its SS and FF timing views, written from ``lane_place_03`` one corner a session by ``make lane-views``. The placed lane is 250.0 x 133.38 um, so the outline grew to 1,040.0 x 208.44 um (aspect ratio 4.99) with the same 72.9 um band.

``make top-place`` stopped in timing-driven global placement::

   [CRITICAL RSZ-2008] buffering pin input837/Y: wire step options empty

The run was repeated with ``GPL_TIMING_DRIVEN=0`` on the command line, then ORFS's ``do-3_4_place_resized`` and ``flow/common/report_placed.tcl`` with ``constraints/wla_top/func.sdc`` by hand, with the top's ORFS settings of ``flow/wla_top.mk``. The placement setting is not in ``flow/wla_top/config.mk``, so ``make top-place`` as committed still stops at RSZ-2008. Clocks are ideal.

The tool's own lines::

   [INFO RSZ-0038] Inserted 10675 buffers in 3019 nets.
   REPORT slow setup WNS -1934.8 ps TNS -2540060.9 ps, hold WNS -1009.1 ps
   REPORT cells 101347 (no taps, no macros)
   REPORT flavour SL     27506  27.1%
   u_lane1/mbist_addr[0] (wla_lane)     -336.56 1598.26 -1934.82 (VIOLATED)
   u_lane0/xbo_ack[1] (wla_lane)        -307.68 1617.38 -1925.06 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wla_top_place_02`` (stand-in lane)
     - This run (placed lane's views)
   * - Setup WNS at SS
     - -569 ps (global placement)
     - -1,934.8 ps (after placement resizing)
   * - Cells
     - about 100,000
     - 101,347
   * - Nets across the centre line
     - 2,610
     - 2,813
   * - SLVT share
     - not reported
     - 27.1% (limit 28%)

The worst endpoints are lane input pins. Their setup in the lane's SS view is about 147 ps, yet the required time reads -336 ps, so the top's constraints or the view's clock reference still add about 1.1 ns to paths into the lanes. Arrivals of 1.6 ns at pins that the plan registers next to the lane show that placement without timing drive spread those registers along the strip. Both need reading before the next run, which must also bring back timing-driven placement past RSZ-2008. The figure is not a fair measure of the RTL yet.
