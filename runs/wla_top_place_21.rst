Top placement in the taller band
================================

``make -o lane-views top-report`` with the band at 370 rows (99.9 um) and the outline at 1,208.0 x 241.38 um, the lane row in the middle of the core (``flow/wla_top/floorplan.tcl``, design review E6), otherwise as ``wla_top_place_20``. Synthesis to detailed placement took 75 minutes at 4 threads, including one failed start.

The first start stopped in global placement::

   [INFO GPL-0014] Region name: tail_loop.
   [INFO GPL-0015] Region area:                  4876.660 um^2
   [INFO GPL-0017] Fixed instances area:         5231.814 um^2
   [ERROR GPL-0301] Utilization 102.631 % exceeds 100%.

Global placement counts the keep-out above the commit-FIFO SRAMs inside every region (2,798 um2 before, 5,232 um2 once the band was taller), and not the SRAMs, as the region sizing had assumed. The keep-out is gone, and each region is now sized for a stated fill of its members (21% for the tail loop, 32% for the crossbar), which keeps their sizes of ``wla_top_place_20``.

Timing of ``3_place.odb`` (``flow/common/report_placed.tcl``, ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -1392.8 ps TNS -43678.0 ps, hold WNS 35.4 ps
   REPORT fast setup WNS -624.5 ps TNS -975.1 ps, hold WNS -53.2 ps
   REPORT cells 59973 (no taps, no macros)

.. list-table::
   :header-rows: 1

   * - path (worst slack, ps)
     - ``wla_top_place_20``
     - this run
   * - MBIST reset into the commit FIFO's MBIST copy
     - passes
     - -1,392.8
   * - scoreboard and release into the commit FIFO's refill
     - -105.5
     - -232.4
   * - flush sequencer and gather
     - -67.4
     - -189.1
   * - crossbar destinations into lane 0, lane 3's requests
     - -86.5
     - -138.9
   * - lane 3's flush links into the gather slots (about 300 endpoints)
     - -68.1
     - -106.8
   * - endpoints below -47 ps
     - 544
     - 927

The taller band loosens the placement. Compared with the lanes, the commit-FIFO SRAMs moved 60 um further east with the core's edge, the scoreboard drifted 125 um west, and the flush gather rose from a mean height of 28.5 um to 66.6 um, into the rows above the crossbar region. The MBIST reset path crosses the strip twice, because the commit FIFO's MBIST copy was placed with its reset gate near the controller and its registers near the SRAMs.

Fixes for the next run: the SRAMs end under lane 3's east edge again, and the commit FIFO's MBIST copy is held beside them. The clock tree stage on this placement is recorded in ``wla_top_cts_03``.
