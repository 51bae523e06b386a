Lane clock on M4 and M5, hold cells at global route, first GDS
==============================================================

``make lane-final`` at 8 threads in ``build/wla_lane`` on commit ``767ccfa`` (same RTL and placement as ``lane_route_08``). Three changes: global routing keeps the clock nets on M4 and M5 (``flow/common/grt_layers.tcl``), the global-route repair may use the hold cells (HB*), which the platform's ``*xp*`` pattern barred there, and ``repair_design -max_wire_length 100`` runs ahead of the repair after the tree.

What led to it, from ``lane_route_08``'s database, at FF on a crossbar input::

   16.1  120.0 ^ delaybuf_25_core_clk/Y (BUFx12_ASAP7_75t_L)
   82.4  220.9 ^ clkbuf_1_1_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
   62.5  356.1 ^ clkbuf_leaf_97_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
   254.7   input external delay (the mean arrival's reference flop)
   357.9 ^ incoming_data[495]$_DFF_P_/CLK
   -78.4   slack (VIOLATED)

The register tree has wire stages of 60 to 80 ps, which do not shrink at FF, so its flops come about 100 ps after the mean arrival at FF and only 8 ps after it at SS. The hold repair at global route padded with chains of BUFx2 (seven on one scan input) because the hold cells were barred at that stage.

Lines from this run::

   CTS slow after repair: setup WNS 7.9 ps TNS 0.0 ps, hold WNS -2.2 ps
   CTS fast after repair: setup WNS 118.5 ps TNS 0.0 ps, hold WNS -18.5 ps
   Global route: 156 cells barred, hold cells free
   Total          2707102        952784           35.20%             0 /  0 /  0
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   GRT slow: setup WNS -68.9 ps TNS -2804.0 ps, hold WNS -66.7 ps TNS -1299.5 ps
   GRT fast: setup WNS 88.5 ps TNS 0.0 ps, hold WNS -60.0 ps TNS -5425.1 ps

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS SS
     - hold WNS SS
     - hold WNS FF
     - worst setup endpoints
   * - ``lane_route_08``
     - -62.8 ps
     - -28.1 ps
     - -45.8 ps
     - SRAM clock-gate enables
   * - ``lane_route_09``
     - -68.9 ps
     - -66.7 ps
     - -60.0 ps
     - ``u_done`` targets, SRAM clock-gate enables

The clock layers did not close the gap. On a crossbar input the capturing flop still comes 95 ps after the reference flop at SS (about half of it the 5% OCV on each side) and 66 ps at FF, and the input path has 120 ps of setup slack at SS. A hold cell large enough for FF takes about twice its FF delay at SS, more than the setup slack allows, so neither repair nor pads can close these inputs while the outside may be zero at the minimum. The fix goes into the budget: the crossbar bus starts at a head register and passes a two-level select in the top, at least 45 ps at FF, so the lane's inputs may take 4.5% of the period (42 ps) as the outside minimum, and the top's timing against the lane's views holds the top to it. With that, the remaining misses at these inputs fit hold cells inside their setup window, in an ECO on the routed lane.

Detailed routing started from this database (``DETAILED_ROUTE_ARGS`` writes the violations after every pass). The first pass took 41 minutes at 8 threads and up to 22 GB, the second and third about 45 minutes each::

   [INFO DRT-0199]   Number of violations = 31275.
   [INFO DRT-0199]   Number of violations = 5794.
   [INFO DRT-0199]   Number of violations = 4293.

After the second pass, 2,303 of the violations are end-of-line keep-outs, 1,504 metal spacing, 727 shorts and 550 end-of-line spacing, on M2 (2,355), M3 (2,023) and M4 (1,109). Three quarters lie in the southern 40 um of the lane, and 43% in the 100 x 40 um around the middle of the south edge, where the crossbar input flops with their hold cells, the write queues and the flush read port stand next to the band's pins. The next lane floorplan must give that area more room (a lower placement density there, or the crossbar pins spread further along the edge); the router's own passes converge, but slowly. The router then converged: 193 violations after the fourth pass, 50, 13, 13 and none after the eighth, 3 h 38 min of detailed routing in all (26 CPU hours, up to 25.6 GB). Filling, the final report and the GDS took 8.5 minutes more, so the lane has its first ``6_final.odb``, ``6_final.gds`` and SPEF. The final report, on the flow's SDC from before the crossbar inputs' outside minimum::

   FINAL slow: setup WNS -80.1 ps TNS -3130.8 ps, hold WNS -60.7 ps TNS -1865.9 ps
   FINAL fast: setup WNS 107.3 ps TNS 0.0 ps, hold WNS -56.3 ps TNS -6250.5 ps

Setup at SS lost 11 ps from global route and hold stayed where global route left it. These misses go to an ECO on the routed database, with the 4.5% outside minimum on the crossbar inputs in the constraints that sign-off reads.
