Top placement with the flush control held together and scan_en bounded
=======================================================================

``make -o lane-views top-report`` on commit ``d4417b5`` with two changes (synthesis to detailed placement, 36 minutes at 4 threads, lane views after the lane's clock tree):

- The flush sequencer's registers and the gather's lane and slot state are packed into one 30 um block west of the crossbar region (``flow/wla_top/held_cells.tcl``). In ``wla_top_place_19`` the two sides of the slot-release cycle stood 186 um apart across the region (-437.0 ps).
- The flow's constraints bound ``scan_en`` and ``test_mode`` by one shift period (``set_max_delay 5000``, ``constraints/wla_top/flow.sdc``). Timed at the functional period, the buffer chain of ``scan_en`` into about 14,000 scan-enable pins arrived at 5.5 ns and read -4.7 ns. That was the worst slack that timing-driven global placement saw (``GPL-0106 worst slack -3.7e-07``), so it weighted the wrong nets. Sign-off holds both inputs constant in every mode and never times them.

Timing of ``3_place.odb`` (``flow/common/report_placed.tcl``, ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -160.4 ps TNS -14600.3 ps, hold WNS 39.7 ps
   REPORT fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -62.0 ps
   REPORT cells 57749 (no taps, no macros)

.. list-table::
   :header-rows: 1

   * - path (worst slack, ps)
     - ``wla_top_place_19``
     - this run
   * - flush gather's lane register into the flush sequencer
     - -437.0
     - -67.4
   * - commit FIFO scan step into chain 7's lockup latch
     - -143.5
     - -160.4
   * - register file into ``scan_out``
     - -104.0
     - -110.3
   * - release flags into the commit FIFO's refill
     - passes
     - -105.5
   * - crossbar destination selects into lanes 3 and 0
     - -161.6
     - -86.5
   * - lane 3's requests into the arbiter and holding FIFOs
     - not listed
     - -87.5
   * - lane 3's flush links into the gather slots (314 endpoints)
     - -119.6
     - -68.1
   * - endpoints below -47 ps
     - 801
     - 544
   * - total negative slack
     - -47,276
     - -14,600

Total negative slack falls by more than two thirds and no functional path misses by more than 106 ps, which the repair after the clock tree should recover. The worst two paths are scan steps that the functional mode times through the scan flops' SI pins: chain 7 hops from the commit FIFO at the east end to its lockup latch beside the register file, and the last register-file flops drive ``scan_out`` over the west pins with 40% of the period outside.

This run did not change the band, which a global route of ``wla_top_place_19`` found over capacity (``wla_top_grt_02``); the next placement uses the taller band.
