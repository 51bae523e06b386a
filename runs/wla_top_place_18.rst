Top placement with the crossbar region at the band's full height
================================================================

``make -o lane-views top-report`` on commit ``5c8b1db`` (the RTL of ``0a827f9``; synthesis and floorplan reused from ``wla_top_place_17``, placement only, 18 minutes): the crossbar region is 148 x 52.4 um from 20.5 um above the south edge to four rows below the lanes, the tail loop stands east of it, the commit FIFO's input stage is held beside the FIFO, and the top's scan flops are ordered by 100 um slices.

Timing of ``3_place.odb`` (``flow/common/report_placed.tcl``, ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -991.5 ps TNS -69283.1 ps, hold WNS 29.1 ps
   REPORT fast setup WNS -665.4 ps TNS -1845.4 ps, hold WNS -65.4 ps
   REPORT cells 59110 (no taps, no macros)

.. list-table::
   :header-rows: 1

   * - path (worst slack, ps)
     - ``wla_top_place_17``
     - this run
   * - flush gather's output registers to the ``flush_*`` ports
     - passes
     - -991.5
   * - flush gather's skid to its output registers
     - passes
     - -355.0
   * - ``ack_valid`` into the scoreboard
     - passes
     - -459.1
   * - lanes' flush links into the gather slots
     - -139.8
     - -241.1
   * - lanes' requests into the holding FIFOs and arbiter
     - -219.8
     - -180.3
   * - destination selects into lane 0's and lane 3's ``xbi_*``
     - -352.5 (from a source)
     - -114.0
   * - commit FIFO input stage to its head buffer
     - -306.7
     - passes
   * - reservation unit to the sealer
     - -151.6
     - -96.3
   * - scan steps between flops
     - -264.1
     - passes

Every crossbar and control path gained 100 to 300 ps, and the total negative slack fell by 42%. The flush pins stand in 60 um at the middle of the south edge (x 513 to 575 um), right under the new region, and only 19 um of rows were left below it for the gather's output registers, skid and beat select. They were pushed up to 150 um away, so the egress ports missed by up to 991.5 ps, at FF as well (-665.4 ps).

Next run: the crossbar region starts 30 um above the south edge (182 x 42.7 um), which leaves the gather 30 um of rows under it at the flush pins.
