Top placement with the crossbar held at the centre
==================================================

``make -o lane-views top-report`` in ``build/wla_top`` on commit ``b278a6a``: as ``wla_top_place_15``, with the arbiter, the four holding FIFOs and the acknowledgment registers in an exclusive region of 265 x 23.2 um at the centre above the tail-loop region, and the reservation unit's enable registered inside it. 4 threads, 60 minutes (detailed placement took 20 of them).

Timing of ``3_place.odb`` (``flow/common/report_placed.tcl``, ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -509.9 ps TNS -91834.0 ps, hold WNS 39.5 ps
   REPORT fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -70.7 ps

.. list-table::
   :header-rows: 1

   * - path (worst slack, ps)
     - ``wla_top_place_15``
     - this run
   * - arbiter to the destinations' select registers
     - -432.0
     - -509.9
   * - inside the arbiter (``written`` to ``credit``)
     - -482.7
     - -360.2
   * - reservation unit to the sealer and its own loop
     - -200.3
     - -371.3
   * - ``enable_seen`` inside the reservation unit
     - (from ``u_core_csr``) -190.9
     - -188.8
   * - source bus into lane 3's ``xbi_*``
     - -221.5
     - -257.3
   * - commit entries into the commit FIFO
     - -181.6
     - passes

The region brought the holding FIFOs to the centre and the commit FIFO's input stage now passes, but the crossbar's and the reservation unit's own paths show that their logic is too deep for the period once placed. From ``enable_seen``, a register beside the logic, to ``staged_over_0_3`` the reservation unit has about 20 gate levels, 958 ps of logic. The arbiter's path from ``written`` to ``credit`` has 13 levels (1,251 ps), each gate 70 to 145 ps with the loads of a block spread over its region, and the grant logic reaches the destinations' select registers below the lanes after 970 ps of logic and 420 ps of wire.

Next: the reservation unit's and the arbiter's logic is restructured within the same cycles (same grants, same latency), and the destinations' select registers join the crossbar region, so that the grant logic ends at the centre.
