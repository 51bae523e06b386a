ECO stage on the routed lane, stopped in detailed routing
=========================================================

``make lane-eco`` ran on a copy of the routed lane of ``lane_route_11`` (its ``6_final.odb`` and extracted SPEF) in a build folder of its own, at 8 threads. The repair stage (``make lane-eco-repair``, ``flow/wla_lane/eco.tcl``) took 9.5 minutes and wrote ``6_0_eco.odb``. The detailed route (``flow/wla_lane/eco_route.tcl``) did not converge and was stopped after 121 minutes in its eighth pass. A second trial of the route was stopped after 70 minutes. The run has no final database, GDS or sign-off run.

Repair stage
------------

The stage reads the extracted parasitics of ``lane_route_11`` for both corners, so its starting figures are close to sign-off's (``lane_signoff_02``). New and rewired nets are estimated from placement. Its own report::

   ECO start slow: setup WNS -40.1 ps TNS -896.6 ps, hold WNS -19.4 ps TNS -263.5 ps
   ECO start fast: setup WNS 100.5 ps TNS 0.0 ps, hold WNS -15.0 ps TNS -189.5 ps
   ECO start: 323 pins over the slew limit, 422 clock pins over 50.0 ps
   ECO hold_pads slow: setup WNS 10.7 ps TNS 0.0 ps, hold WNS 15.0 ps TNS 0.0 ps
   ECO hold_pads fast: setup WNS 104.9 ps TNS 0.0 ps, hold WNS 4.5 ps TNS 0.0 ps
   ECO hold_pads: 0 pins over the slew limit, 0 clock pins over 50.0 ps
   ECO: 592 cells new, removed or resized, 1202 nets changed, 779 wires removed

Each SRAM clock gate got a clock buffer beside the macro pin (clock slew 286 to 291 ps down to 43 ps), 82 gated clock nets of ``u_done``, ``u_framer`` and the register tree were split halfway along their wires, and three clock buffers of ``u_packer/transfer_clk`` were upsized, which brought the worst port register from 48.0 to 38.9 ps off the mean. Slew repair upsized 144 drivers and buffered 96 nets, ``scan_out[7:0]`` got port buffers, and setup and hold repair added 4 and 193 buffers, with 13 hold pads after that. Legalization moved no cell more than 6.9 um.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_signoff_02``
     - repair stage (placement estimate on new nets)
   * - setup WNS / TNS at SS, ps
     - -40.1 / -899
     - 10.7 / 0
   * - hold WNS at SS / FF, ps
     - -16.3 / -13.6
     - 15.0 / 4.5
   * - pins over the 200 ps slew limit at SS
     - 323
     - 0
   * - clock pins over 50 ps at SS
     - not read
     - 0 (422 before)
   * - worst port register off the mean, ps (limit 47.15)
     - 47.4
     - 38.9
   * - ``scan_out`` port buffers
     - none
     - 8

Detailed route
--------------

Violations after each pass, with the time of the pass::

   16254 (31 min)  1233 (32 min)  971 (15 min)  763 (12 min)  733 (9 min)  728 (8 min)  721 (8 min)

Pin access took 4.5 minutes, and the router's peak was 26.1 GB. The first pass sweeps the whole die even though only the changed nets carry new guides. It took 31 minutes, against 38 for the first pass of the full route in ``lane_route_11``, and ripped up routed nets next to the changes. For this run the guides of every net that kept its wire were removed, to keep the router off them. It left 721 violations after the seventh pass, and 674 of them were metal spacing on M1 and M2. Of the 351 nets in them, 178 were clock nets with the tree's double-spacing rule that the ECO had not touched, and most of the spacing was against the rails.

A second trial kept the guides of the clock nets and of nets with a non-default rule (107,020 guides in place of 43,583) and was stopped after its second pass. It left the same metal spacing on the same clock nets::

   first trial, after pass 2:   1233 violations, 684 of them clock-net metal spacing on M1 and M2
   second trial, after pass 2:  1243 violations, 684 of them clock-net metal spacing on M1 and M2

The guides are therefore not the cause. The spacing is that of the tree's double-spacing rule against the rails, at nets that the ECO did not change, so the router may judge the routed clock wiring itself. Whether it flags the same nets on the unchanged ``6_final.odb`` of ``lane_route_11`` has not been checked. No DRT-1231 stop occurred in either trial.

Not checked
-----------

The route was stopped, so there is no ``6_final`` of the variant and no sign-off run (``signoff/wla_lane_eco.toml``). The figures above are the repair stage's own, with placement estimates on the new nets. A route with every wire destroyed and the guides kept was not tried: a full route of this lane took 2 h 50 min at 8 threads in ``lane_route_11``, and the first two passes of this run already took an hour.
