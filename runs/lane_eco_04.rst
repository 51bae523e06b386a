Lane ECO on lane_route_25 (stopped in detailed routing)
======================================================

The lane's ECO stage (``flow/wla_lane/eco.tcl``, then ``flow/wla_lane/eco_route.tcl``) on the final database of ``lane_route_25`` and its extracted parasitics, run by hand in a build folder of its own at 4 threads (``FLOW_VARIANT=eco``), from the flow of ``5b3540f``, beside the top's runs.

Repairs on the extracted parasitics, with new wires estimated from placement::

   ECO clock_wires slow: setup WNS -58.5 ps TNS -1920.8 ps, hold WNS -34.4 ps TNS -8742.2 ps
   ECO resized: 59 pins over the slew limit, 0 clock pins over 50.0 ps
   ECO data_slew: 32 pins over the slew limit, 0 clock pins over 50.0 ps
   ECO setup slow: setup WNS 7.0 ps TNS 0.0 ps, hold WNS -29.2 ps TNS -7932.8 ps
   Hold repair: 602 nets whose every load is held are kept
   [INFO RSZ-0032] Inserted 357 hold buffers.
   Hold pads: 633 cells
   ECO hold_pads slow: setup WNS 7.0 ps TNS 0.0 ps, hold WNS 2.5 ps TNS 0.0 ps
   ECO hold_pads fast: setup WNS 85.7 ps TNS 0.0 ps, hold WNS -22.9 ps TNS -2783.8 ps
   ECO: 1307 cells new, removed or resized, 2613 nets changed, 1518 wires removed

Three attempts were needed to reach the route:

- The flow's hold repair stopped with ``[ERROR RSZ-3009] insert_buffer failed on drvr_pin 'input235/Y'`` after ``insertBufferBeforeLoads: no loads specified``: the input buffer's only loads were the do-not-touch hold pads of the routed lane. Nets whose every load is held are now held too while the repair runs, and the stage's own pads serve them.
- The stage then stopped on its own guards: one setup-repair buffer (a BUFx12f driving 15.8 fF over 78 um) over the 30 um wire limit, and two changed nets routed 96 and 80 um where 48 and 20 um would do. The guards were written for ``lane_eco_02``, where buffers drove 40 to 70 fF and nets went 280 to 450 um round the SRAMs with 1.4 ns of slew. New buffers are now judged by their load (30 fF), and a long way round counts only over 150 um.
- The detailed route of the 2,613 changed nets (wires of the rest kept) went from 9,348 violations to 246, 106, 41 and 33, then in eleven rounds on stubborn tiles only to 26, all short M2 overlaps (0.018 um) beside ECO cells, such as ``u_bank/sram_rdata[441]`` against an ECO buffer's net. It held 34 GB, and with the top's global route beside it left 6 GB free, so it was stopped after 32 minutes of routing.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_signoff_04``
     - repairs of this run, on estimates
   * - setup WNS at SS (ps)
     - -58.5
     - +7.0
   * - hold WNS at SS / FF (ps)
     - -1.7 / -24.1 (worst)
     - +2.5 / -22.9
   * - data slew misses at SS
     - 161
     - 32

The repairs reach setup and SS hold on estimates, but FF hold stays at -22.9 ps, where the pads are limited by the setup slack that each path has left, and the route does not close. Not routed; no sign-off. The M2 shorts beside new cells are the next thing to read.
