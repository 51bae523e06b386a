Global route of the placed top: the band is over capacity
=========================================================

A study on the database of ``wla_top_place_12`` (commit ``ae211c9``), run with scripts outside the flow in a folder of its own: ``global_route`` with the flow's layer adjustments (0.25), signals on M2 to M7 and the clock on M5 to M7 (``flow/common/grt_layers.tcl``), two congestion rounds instead of the flow's sixty (one round took about 4 minutes, and a sixty-round run was stopped after six), then ``estimate_parasitics -global_routing`` at SS with ideal clocks. ``pin_access`` was left out, because it stops on the lanes' clock pins::

   [ERROR DRT-0073] No access point for u_lane1/core_clk

The lane pitch of 273.872 um puts lanes 1 and 2 off the M5 track grid by a third and two thirds of a track. A pitch that is a multiple of 0.432 um (for example 273.888 um) keeps every lane on the grid.

.. list-table::
   :header-rows: 1

   * - figure
     - flow settings
     - ``-resistance_aware``
   * - crossing nets on M2 / M3 / M4 / M5 / M6 / M7
     - 24.7 / 13.3 / 31.0 / 10.4 / 19.3 / 1.3 %
     - 21.8 / 11.4 / 26.9 / 7.2 / 26.0 / 6.6 %
   * - worst into lane pins (``xbi_*``)
     - -794.4 ps
     - -810.0 ps
   * - lane 3's ``xbo_valid`` into lane 0's arbiter copy
     - -770.5 ps
     - -428.0 ps
   * - other request bits into the arbiter copies
     - -558.7 ps
     - -312.7 ps
   * - endpoints below -47 ps
     - 3,685
     - 3,503
   * - total overflow
     - 772,618
     - 772,611
   * - global-route time, 4 threads
     - 318 s
     - 519 to 556 s

At placement the same classes read -317, -510 and -397 ps. Global routing makes every class worse, because the band has no room for the nets that cross it. At placement 4,255 nets span the centre line. In the resistance-aware route about 3,540 of them run inside the band (1,378 on M2, 1,362 on M4, 799 on M6) and about 1,250 over the lanes, whose blockage leaves no horizontal capacity there. The band offers about 1,420 M2, 1,156 M4 and 825 M6 tracks at its centre after the adjustment. The overflow lies over lanes 1 and 2 and the band's centre (x from 440 to 640 um). Placed for M4 and M6 alone, these nets would need a band of about 160 um, against the 72.9 um of today's floorplan, so the band's size (design review R2) is wrong by about a factor of two: it counted only the crossbar's data and the flush links.

Other findings:

- No OpenROAD setting holds a net on chosen layers. Non-default rules give every layer a rule and were dropped by the router on over 1,000 nets under congestion (GRT-0273). The resistance-aware mode gained 342 ps on ``xbo_valid`` and 246 ps on the other requests, and nothing on the bus or the overflow.
- On the request paths the router's result matches a placement estimate of 0.0250 kohm/um and 0.1766 fF/um. The platform's average (0.0323) reads about 80 ps pessimistic there and the mean of M4 and M6 about 95 ps optimistic.
- Repair on global-route parasitics was stopped in ``repair_design`` after 10 minutes (22,000 of 71,632 nets), so slack after repair is not known. ``-critical_nets_percentage`` was not tried.
- The lane view's setup time at ``xbi_row`` reads 356.6 ps, above the 25% of the period that the lane keeps for these inputs. It was not traced.

The nets that span the centre line at placement, counted by the unit of their driver (a short odb script on the same database)::

   nets spanning the centre line: 4234
     2428 u_datapath/u_flush_gather
     1105 u_datapath/u_xbar
      293 u_release_port
       42 u_control/u_reserve
       32 u_mbist

The flush gather's slots stand in the lanes' fences (``flow/wla_top/fences.tcl``) and send whole 512-bit stripes to the beat select at the centre, so the west and east halves each carry two lanes' stripes across. Next: the gather's slots move to the egress at the centre, where the plan puts the gather, so that only the lanes' 128-bit links cross (design review E6); the lane pitch goes on the M5 track grid; the study is repeated then.
