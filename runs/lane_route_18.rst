Lane from synthesis with the record port's reset gate: global route stopped
=============================================================================

``make lane-views-placed lane-views-final WLA_THREADS=8`` in the main build on ``2cb7483``, which gates ``rec_tready`` with the lane's reset input and gives ``rst_sync_n`` its own input share. Every stage reran from synthesis, beside the bench runs of the RTL changes on the same machine.

::

   CTS slow before repair: setup WNS -151.2 ps, hold WNS -73.1 ps
   CTS slow after repair: setup WNS 10.7 ps TNS 0.0 ps, hold WNS 10.2 ps
   CTS fast after repair: setup WNS 82.2 ps TNS 0.0 ps, hold WNS 8.4 ps
   [INFO GRT-0303] Global routing runtime = 00:52:03           (0 overflow)
       final |  48 |  480 |  77 |  5 |  20 | +0.0% | -111.683 | ... | 17 | u_framer/g_grant\[6\].u_gate/u_icg/ENA
   [INFO RSZ-0032] Inserted 886 hold buffers.
   GRT slow: budget reference u_done/g_snapshot[12].value[36]$_DFF_P_/CLK -58.7 ps from the mean
   GRT: 21 clock nets with early port registers delayed
          0* |   0 |    0 |   0 |  0 |   0 | +0.0% | -278.367 | ... | 2517 | u_framer/g_grant\[6\].u_gate/u_icg/ENA
   Signal 11 received
   Elapsed time: 2:05:19[h:]min:sec. ... Peak memory: 2370388KB.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
   * - synthesis, floorplan, global placement, detailed placement
     - 1.4, 2.2, 8.9, 2.5
   * - clock tree
     - 6.6
   * - global route (stopped)
     - 125

The tree met setup and hold at both corners. The global route left no overflow, but took 52 minutes against 35 in ``lane_route_17``, with the bench runs of the RTL changes on the same cores. Its first setup repair stopped at -111.7 ps on the enable of one of the framer's grant clock gates, and the hold repair then added 886 buffers. The hook's second setup repair, after the port registers' clock buffers and the slew repair, started from -278.4 ps at the same gate enable and the tool crashed (signal 11), so the stage wrote no database.

Not traced yet: which of the hold buffers or the 21 port register clock buffers took the gate enable from -111.7 to -278.4 ps, and why its first repair stopped there, when ``lane_route_17`` met setup at this stage with the same framer. A diagnostic run of the same stage saves the database before and after the port register clock buffers and reports the worst path there. The lane is not routed on this RTL, and the views in ``build/wla_lane/abstract`` are not written.
