Clock tree and repair of the top in the 99.9 um band
====================================================

``make -o lane-views top-global-route`` after ``wla_top_place_23`` (commit ``48d4625``, lane views after the lane's clock tree). The first start stopped at once::

   [ERROR FLW-0760] No row at 1082.268 10.8 um for a clock buffer.

A band tap fell into the pin channel between two commit-FIFO SRAMs, which has no rows now that the SRAMs stand under lane 3. The trunk script now takes the nearest row north of such a point. The second start completed the clock tree stage in 32.7 minutes: 56 trunk buffers, 17 core taps and 7 ``cfg_clk`` taps at y 10.8 um, and balance rounds towards 751.8 ps at SS. Repair then ran on a legal placement for the first time::

   CTS slow before repair: setup WNS -1046.6 ps, hold WNS -100.5 ps
   CTS fast before repair: setup WNS -289.2 ps, hold WNS -59.9 ps
   repair_design: 8,436 buffers in 7,277 nets
   repair_timing: removed 320 buffers, inserted 352, resized 2,788, cloned 28 (1,298 s)
     final  WNS -219.474 ps  end TNS -121,458.8 ps  2,435 endpoints
            worst: the enable of a copy of a gather slot's clock gate
   [INFO RSZ-0032] Inserted 2129 hold buffers.
   CTS slow after repair: setup WNS -219.3 ps TNS -136992.9 ps, hold WNS 9.9 ps
   CTS fast after repair: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -25.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_cts_03`` (stopped)
     - this run
   * - setup WNS at SS before / after repair, ps
     - -1,515.3 / -933.9
     - -1,046.6 / -219.3
   * - endpoints failing setup after repair
     - 2,025
     - 2,435
   * - hold WNS at SS / FF after repair, ps
     - -26.9 (SS)
     - 9.9 / -25.1
   * - hold buffers
     - 2,234
     - 2,129

Repair brings the worst path within 220 ps, but it leaves many endpoints short, mostly those of ``wla_top_place_23``'s groups that drift apart (release into the commit FIFO, the flush sequencer, the gather slots), and the worst is a clock-gate enable on one of the copies that the trunk script makes of a gate whose registers spread over more than two tap pitches. Hold at FF misses by 25.1 ps at a lane's record input, which the top passes straight from its port to the lane's pin.

Not measured: skew across the hierarchy with the lanes' trees, and the flow's global route, which is recorded in ``wla_top_grt_04``.
