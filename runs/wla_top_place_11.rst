Top placement with the release port stage at the pins
=====================================================

``make -o lane-views top-report`` in ``build/wla_top`` on commit ``11cc10b``, with the lane views of ``lane_route_06``. The release is split into the band's unit and a port stage (``u_release_port``) whose 228 cells are packed into the channel's top rows between lanes 1 and 2 and held there through global placement, then handed to the legalizer. Detailed placement passed.

Timing of ``3_place.odb`` (``flow/common/report_placed.tcl``, ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -573.5 ps TNS -420503.0 ps, hold WNS 36.2 ps
   REPORT fast setup WNS -34.1 ps TNS -325.6 ps, hold WNS -72.6 ps
   REPORT cells 68936 (no taps, no macros)

.. list-table::
   :header-rows: 1

   * - run
     - worst path at SS
     - setup WNS SS
     - setup WNS FF
   * - ``wla_top_place_10``
     - release logic to the ``rel_tag`` registers at the pins
     - -408.6 ps
     - -47.0 ps
   * - ``wla_top_place_11``
     - ``group_taken`` at the pins to the commit FIFO's read pointers
     - -573.5 ps
     - -34.1 ps

The port registers now load from band registers, and those paths meet. The worst path runs the other way: ``u_release_port/group_taken`` crosses the channel through eight repeaters (660 ps at placement's estimate, one of them 210 ps) into the release unit's pop decision and from there through the commit FIFO's read-entry logic (another 690 ps). A returned flag that steers the pop decision in the cycle it arrives cannot cross 140 um. The band must act on ``group_taken`` only through a register of its own, and keep the rate of two tags a cycle with a second group register or a credit, for example. Until then the top's placed setup is limited by this path. Behind it, the crossbar's crossing path from a holding entry's select register below lane 0 to lane 3's ``xbi_row`` pins has -374.4 ps (arrival 1,272.6 ps, read from the same database in a session of its own), which design review E5 lists.

The lanes' clock insertion was checked in the same session: with ideal clocks the timer takes the lane view's clock tree path off each lane pin's check (``macro clock tree delay``), so the lane ports are judged as if the top's tree matched the lanes' insertion. Setting that insertion again at the lane clock pins counted it twice (-819.8 ps on a crossing path) and was dropped.

Not checked: global routing, the clock tree, the other modes.
