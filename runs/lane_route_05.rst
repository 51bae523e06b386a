Lane global routing with crossbar pins by position and a chained flush read
==========================================================================

``make lane-global-route`` at 8 threads in ``build/wla_lane`` on commit ``62fa145``: crossbar input pins under their position's pin channel and the flush read as a chain of kept link modules (``lane_route_04`` gave the cause). An earlier attempt on the same pins, with the chain written as plain logic, was stopped at global routing: synthesis had merged the chain into AO222 and AO32 gates that took three positions' read data at once, and placement put them in channel 2, so position 0's data still crossed the row.

The stage's own lines::

   CTS slow before repair: setup WNS -163.4 ps, hold WNS -74.3 ps
   CTS slow after repair: setup WNS -29.2 ps TNS -376.1 ps, hold WNS 14.7 ps
   CTS fast after repair: setup WNS 106.5 ps TNS 0.0 ps, hold WNS 10.0 ps
   [INFO GRT-0101] Running extra iterations to remove overflow.

Moving the crossbar pins took the worst path after the clock tree from -131.0 ps to -29.2 ps, because ``xbi_valid`` now enters under its own queue.

Global routing was stopped in its seventh extra iteration. Overflow in the fifth iteration's report, summed into 20 um squares (the SRAM row stands from y = 25.9 to 109.9 um)::

   Horizontal, y \ x   80    100    120    140    160    180    200
     60                83   3345  12448   4383     36    637    428
     40               145    464   1476    596     76   1331    832
     20              3156   2527   6955   7331   2559   3004    320

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_route_04``
     - This run
   * - Setup WNS at SS after the tree
     - -131.0 ps
     - -29.2 ps
   * - Horizontal overflow, fifth extra iteration
     - 77,605
     - 59,431

The overflow over the centre SRAM pair (y = 40 to 80 um) is on ``beat_chain`` nets, which the router forced through cells of no horizontal capacity because the south strip beside them was full, mostly with the done tracker's snapshot logic and clock nets. Across the middle of the lane the south strip lacks about 230 horizontal tracks (about 40,000 overflow units over 175 columns of 0.57 um), which is about 6.8 um of strip at 34 usable tracks per um on M2 and M4. The north strip showed no overflow.

Fix for the next run: the SRAM row moves 8.64 um north (``flow/wla_lane/macros.tcl``), so the south strip grows from 24.8 to 33.5 um and the north one shrinks from 28.3 to 19.7 um. The die stays 262.0 x 139.32 um, since the 53% utilization and the top's 5:1 outline fix its area and width.
