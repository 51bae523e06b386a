Top placement with shorter arbiter and reservation logic
========================================================

``make -o lane-views top-report`` in ``build/wla_top`` on the RTL of ``0a827f9`` (started from the working tree with the same files before they were committed): the arbiter starts its arbitration at flops and the reservation unit and sealer have shallower logic in the same cycles; the destinations' selects are in the crossbar region and the arbiter is packed into a 30 um block at its middle. 4 threads, about 55 minutes.

Timing of ``3_place.odb`` (``flow/common/report_placed.tcl``, ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -352.5 ps TNS -119657.3 ps, hold WNS 39.6 ps
   REPORT fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -81.7 ps
   REPORT cells 60462 (no taps, no macros)

.. list-table::
   :header-rows: 1

   * - path (worst slack, ps)
     - ``wla_top_place_16``
     - this run
   * - arbiter to the destinations' selects
     - -509.9
     - passes (the selects are now in the region)
   * - inside the arbiter
     - -360.2
     - passes
   * - lanes' requests into the arbiter
     - not among the worst
     - -194.5
   * - reservation unit's own loop and the sealer
     - -371.3
     - -151.6 (``tail`` to ``tail``)
   * - source bus into lane 0's ``xbi_*``
     - -153.6
     - -352.5
   * - commit FIFO input stage to its head buffer
     - passes
     - -306.7
   * - scan step inside the MBIST copies (SI, functional mode)
     - not among the worst
     - -264.1

The arbiter and the reservation unit now meet or nearly meet inside their regions. The worst bus runs from lane 3's holding FIFO at the region's east end through the destination select at its west end to lane 0's pins, about 600 um in all, because the region is 334 um wide and only 23 um tall above the tail loop. The FIFO's input stage was placed halfway between the reservation unit and the FIFO, so that the FIFO's rank and bank select behind it crossed 250 um. Nearest-neighbour scan order over whole clock gates linked the commit FIFO's MBIST copy at the east end to lane 0's at the west end, and the scan flops' SI check holds in the functional mode too.

Next run: the crossbar region takes the band's height above the flush gather's rows (148 x 52 um), the tail loop moves east of it towards the commit FIFO, the FIFO's input stage is held beside the FIFO, and the top's scan flops are ordered by 100 um slices along the strip (longest step between flops 229 um).
