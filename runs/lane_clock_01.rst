Lane clock arrivals at the crossbar input flops
===============================================

Analysis of the database of ``lane_route_06`` (commit ``b85cbcf``), read at SS with the functional SDC in a scratch session: clock arrival at every flop's ``CLK`` pin, first with placement parasitics (clock wires at M5's resistance, as the tree builder sees them), then after a fresh global route with global-route parasitics. Arrivals are late (5% derate), the mean is the sign-off mean (midway between early and late).

.. list-table::
   :header-rows: 1

   * - parasitics
     - mean
     - register tree (2,320 flops)
     - gated branches (9,376 flops)
     - ``incoming_*`` (560 flops)
   * - placement
     - 423.9 ps
     - 458.1 ps
     - 451.4 ps
     - 449.8 to 484.2 ps
   * - global route
     - 471.9 ps
     - 492.6 ps
     - 460 to 550 ps by branch
     - 472.7 to 534.0 ps

The tree builder balances the register tree against the gated branches within 7 ps on its own estimate, and a scripted balance that takes delay buffers out of the register tree's chain had nothing to take. With routed clock wires the branches spread by about 90 ps, but the crossbar input flops stay within about 37 ps of the mean (nominal delay), so the tree itself is not what made their hold miss.

The miss comes from the budget. A minimum input delay of 0 counts from the reference register's early clock, and the flop is checked at its late clock, so 5% OCV on about 470 ps of insertion costs some 47 ps of hold, and the same again of setup. At 85% of the period outside, the lane's 141 ps held setup (47 ps OCV, 28 ps uncertainty, setup time, pin buffer) and left too little for the hold buffers that 47 ps of OCV, 8 ps of uncertainty and the skew need.

The crossbar inputs now keep 75% of the period outside (constraints/wla_lane/boundary.tcl and ``[[timing.port]]`` in signoff/wla_lane.toml). This takes 94 ps from the top's crossing path, which already misses at 85%, so the top's crossbar needs the register below each destination that the plan's crossbar section calls for.

Checked in the same sessions: the scan chains ended wherever the nearest-neighbour order cut them, up to 89 um from their ``scan_out`` pins, which is the 493 ps miss of ``lane_route_06`` on ``scan_out[7]``. flow/common/scan_stitch.tcl now starts and ends each chain at the flops nearest its pins, all within 5 um on the same placement.

Not checked: arrivals after detailed routing; the fast corner.
