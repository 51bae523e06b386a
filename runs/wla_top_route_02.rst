Top detailed route of wla_top_grt_08
====================================

The detailed-route stage of ``make -o lane-views-final top-route`` at commit ``710b38f`` (top flow inputs as ``35a9b1e``), on the global route ``wla_top_grt_08``. The router ran 14 passes in 2 hours 32 minutes at 8 threads, beside three trials on four threads each, with a peak of 17.7 GB, and ended with no violation.

Violations after each pass::

   58960 19163 17291 2509 694 255 108 76 46 32 12 5 5 0

From ``5_2_route.log``::

   Total wire length = 2556140 um.
   M2 678101  M3 508309  M4 717200  M5 241004  M6 356139  M7 55384 um
   Total number of vias = 1346430.

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_route_01``
     - this run
   * - violations after pass 3 / pass 7
     - 6,260 / 3,753
     - 2,509 / 76
   * - violations at the end
     - stopped after 7 passes
     - 0 after 14 passes
   * - where the violations stood after pass 2
     - x 550 to 650 um, the arbiter block packed at half density
     - x 450 to 750 um, the whole crossbar region, and none of it left after pass 7

The arbiter block spread over 60 um at a quarter density (``flow/wla_top/held_cells.tcl``) removed the knot that ``wla_top_route_01`` could not clear. Timing on the routed wires is read in the final stage and by sign-off; this stage does no repair.
