Top placement with the flush gather's rows under the crossbar
=============================================================

``make -o lane-views top-report`` on commit ``a37ee4b`` (the RTL of ``0a827f9``; placement only, 18 minutes at 4 threads): the crossbar region is 182 x 42.7 um and starts 30 um above the south edge, so the flush gather keeps 30 um of rows at the flush pins; the tail loop stands east of the crossbar. The picture ``runs/wla_top_place.png`` is this run's ``3_place.odb``.

Timing of ``3_place.odb`` (``flow/common/report_placed.tcl``, ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -437.0 ps TNS -47275.8 ps, hold WNS 39.5 ps
   REPORT fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -64.3 ps
   REPORT cells 58137 (no taps, no macros)

.. list-table::
   :header-rows: 1

   * - path (worst slack, ps)
     - ``wla_top_place_13``
     - ``wla_top_place_17``
     - this run
   * - crossbar: lanes' requests, arbiter, buses into the lanes
     - -427.3
     - -352.5
     - -161.6
   * - reservation unit and sealer
     - -245.0
     - -151.6
     - passes
   * - commit entries into the commit FIFO
     - -358.6
     - -306.7
     - passes
   * - release group registers to the port stage
     - -119.5
     - passes
     - passes
   * - flush gather's lane register into the flush sequencer
     - -71.4
     - passes
     - -437.0
   * - lanes' flush links into the gather slots
     - -58.8
     - -139.8
     - -119.6
   * - endpoints below -47 ps
     - 1,786
     - 1,446
     - 801
   * - total negative slack
     - -262,924
     - -119,657
     - -47,276

The total negative slack is the lowest of all top placements, and the crossbar, the tail loop, the commit FIFO and the release now meet or come within 162 ps. The worst path is new: the flush gather's two-bit ``lane`` register stood west of the crossbar region (x 438 um) and the flush sequencer east of it (x 624 um), so the sequencer's stripe, count and pointer logic behind it crossed the region's 190 um (-437.0 ps). The gather's own slots still take the lanes' flush links from as far as lane 3 (-119.6 ps), and the destination selects reach lane 3's pins at -161.6 ps.

Not yet done: the sequencer held beside the gather's output stage below the crossbar region, a copy of the gather's lane register at the sequencer, and a look at the destination selects' spread within the region. The global route of the placed top (design review E6) was started on ``wla_top_place_16`` and stopped unfinished after 27 of its 50 extra rounds (2 h 20 min), so the band's capacity with the crossbar at the centre is still unmeasured.
