Lane placement, third run
=========================

The second run failed on two endpoints of the done check (-123.6 ps), whose path ran from the snapshot pointers through a 16-way select of 160-bit snapshots and then through the compare. The select is now registered a cycle ahead of the compare, from the pointers of the next cycle, in ``rtl/wla_lane_done.sv``. The same RTL also carries the limits of sixteen undone records and six requests without a grant that the bench runs called for (design review D1 and D2).

The run used ``make lane-ci-place`` at 6 threads, then ``make lane-report`` on ``3_place.odb`` with ``constraints/wla_lane/func.sdc``. Clocks are ideal.

The tool's own lines::

   REPORT slow setup WNS 27.7 ps TNS 0.0 ps, hold WNS 18.3 ps
   REPORT fast setup WNS 188.2 ps TNS 0.0 ps, hold WNS 2.0 ps
   REPORT cells 45389 (no taps, no macros)
   REPORT flavour L      13464  29.7%
   REPORT flavour SL         0   0.0%
   check_floorplan: pass, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - Cells after synthesis
     - 38,145
     - 43,429 (8,895 flops)
   * - WNS at SS, placed
     - -123.6 ps
     - +27.7 ps
   * - Hold at FF, placed (ideal clocks)
     - 2.0 ps
     - 2.0 ps
   * - Utilization
     - 53.6%
     - 55.3%

The worst path now starts at ``xbo_ready`` and ends in the packer's slot count, inside the 40% of the period that the lane keeps of a band port. The done tracking is the largest unit of the lane (19,751 of 43,429 cells), because sixteen snapshots of sixteen 10-bit counts are kept. Clock tree, routing, IR drop and power were not run.
