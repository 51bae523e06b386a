Flow's global route of the top after the clock tree: stopped on clock-net overflow
=================================================================================

``make -o lane-views top-global-route`` continued from ``wla_top_cts_04`` with the flow's settings (sixty rounds against overflow, the clock on M5 to M7, the flow's layer adjustments). The rounds took about three minutes each, and the run was stopped in round 6 of 60, because the congestion report of round 5 showed no sign of converging::

   congestion map: 3800 gcells over capacity
     Horizontal over band: 324754
     Horizontal over lanes (no capacity): 340
     Vertical over lanes (no capacity): 100

The study on the placement before the tree (``wla_top_grt_03``) left 260. The worst gcells each hold a handful of nets and up to twenty times their capacity, for example::

   Horizontal 19 406 387 at (705.1, 82.7): u_datapath/u_flush_gather/g_lane[0].g_slot[1].g_unit[1].unit_clock_copy1,
     clknet_0_u_datapath/u_flush_gather/g_lane[1].g_slot[1].g_unit[0].unit_clock_copy1, ...

All of them are clock nets of the flush gather's slots. The trunk script copies a clock gate once for each tap that its registers reach when they spread over more than two tap pitches, and the gather's 32 slot gates became up to seven copies each, every one with a tree of its own. Clock nets may use only M5 to M7 with the tree's non-default rule, so M6 is the only horizontal layer they have, and those trees pile onto it over the gather.

Next: keep the gather's slot registers together so that their gates need no copies, let clock nets use M4 as well, and judge the global route of the band again before the detailed route. The database after the clock tree (``4_cts.odb``) stands, and the global route stage restarts from it.
