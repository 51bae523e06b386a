Top placement with the flush gather at the egress
=================================================

``make -o lane-views top-report`` in ``build/wla_top`` with the RTL of ``ae211c9`` and two floorplan changes after ``wla_top_grt_01``: the flush gather's slots leave the lanes' fences and are placed freely, so that they gather at the egress in the band's centre, and the lane pitch is 273.888 um, a multiple of 0.432 um, so that every lane stands on the M5 track grid (11.888 um channels).

Timing of ``3_place.odb`` (``flow/common/report_placed.tcl``, ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -427.3 ps TNS -262924.0 ps, hold WNS 39.5 ps
   REPORT fast setup WNS 21.4 ps TNS 0.0 ps, hold WNS -78.6 ps
   REPORT cells 62496 (no taps, no macros)

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_place_12``
     - ``wla_top_place_13``
   * - nets across the band's centre line
     - 4,234
     - 2,568
   * - of them from the flush gather
     - 2,428
     - 731
   * - cells after placement
     - 68,726
     - 62,496
   * - setup WNS at SS
     - -510.6 ps
     - -427.3 ps
   * - lane 3's ``xbo_valid`` into lane 0's arbiter copy
     - -510.6 ps
     - -427.3 ps
   * - other request bits into the arbiter copies
     - -397.2 ps
     - -306.7 ps
   * - worst into lane pins (``xbi_*``)
     - -317.6 ps
     - -366.2 ps
   * - flush links (``flr_*``)
     - +64.6 ps
     - +2.1 ps
   * - release, band to port stage
     - -159.5 ps
     - -119.5 ps
   * - endpoints below -47 ps
     - 1,500
     - 1,447

The gather at the egress takes 1,666 nets off the band's centre and 6,230 cells of repeaters off the design, and the flush links from the lanes' pins to the centre still pass. About 2,570 nets now cross the centre against about 3,400 tracks there, which the global route must confirm. The crossings of the crossbar itself are unchanged in kind: requests and buses between the far lanes miss by 300 to 430 ps on placement's average wire, so design review E5 stays open. The global route of this database was not run.
