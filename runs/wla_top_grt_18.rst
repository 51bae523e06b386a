Top global route with the flow's repair after it
================================================

The global route of ``wla_top_place_46`` again on its tree database, with the flow's repair after global routing turned on (``SKIP_INCREMENTAL_REPAIR=0``) and without the route by resistance, in a build folder of its own at 4 threads, beside ``wla_top_grt_15`` and ``wla_top_grt_16``. The flow had left the repair off since ``wla_top_grt_05``, where its incremental route ran for hours on an overflowing band.

::

   Took 374 seconds: repair_design -verbose
   Took 7 seconds: global_route -end_incremental ... congestion_post_repair_design.rpt
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 275 hold buffers.
   Took 6524 seconds: repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -verbose
   GRT slow: setup WNS -274.4 ps TNS -60479.4 ps, hold WNS 14.6 ps TNS 0.0 ps
   GRT fast: setup WNS -89.3 ps TNS -170.8 ps, hold WNS -27.1 ps TNS -3044.0 ps
   u_control/u_scoreboard/ack_pending$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1675.40 1949.79 -274.39 (VIOLATED)
   u_control/u_commit_fifo/g_bank[3].head_durable$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1753.21 2019.41 -266.20 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_place_46``
     - this run
     - ``wla_top_grt_16``
   * - setup WNS / TNS at SS (ps)
     - -298.7 / -114,722.8
     - -274.4 / -60,479.4
     - -175.3 / -16,127.8
   * - hold WNS at SS / FF (ps)
     - -69.8 / -71.0
     - +14.6 / -27.1
     - -9.4 / -19.6
   * - stage time (min)
     - 37
     - 153
     - 66

The slew repair and its incremental route now take 6 minutes, since the band no longer overflows. The setup repair ran for 109 minutes over 6,400 moves and left the worst path where it was: the acknowledgment port's register in the scoreboard, whose input from the ``ack_valid`` pin at x 573 um is buffered by way of x 868 um and back to the register at x 681 um, and the head compare of the commit FIFO. The route by resistance gains more in less than half the time, so the flow keeps the repair off and takes that route instead.
