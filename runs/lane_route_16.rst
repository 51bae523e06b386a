Lane internal hold pads and a looser pad rule at global route
=============================================================

``make lane-global-route WLA_THREADS=4`` in the build folder of ``lane_route_15``, with only the global-route hook changed, so the run started again at global routing from the clock-tree database of ``lane_route_14``. Global routing took 47.2 minutes, and the flow's steps and the hook's first steps repeated ``lane_route_15`` exactly (setup -22.0 ps at the end of the flow, 67 port registers delayed, setup 10.0 ps after the second repair).

Cause and changes
-----------------

``lane_route_15`` met setup and the port register limit but left hold short in two places. The crossbar input ``incoming_data[2]`` held -2.0 ps at FF against the mean with 55.5 ps of setup against the mean, 0.8 ps short of the 56.3 ps that the pad rule asked for the smallest pad (its 36.3 ps at SS, the 10 ps setup margin and 10 ps for the pad's wire). And 12 paths that start at registers missed hold at FF by up to 6.3 ps, on the scan and data inputs next to the port registers that had been delayed.

- The port pads now keep 5 ps for their own wire instead of 10 ps, since each pad stands beside its flop.
- After the port pads, the hook pads every path that starts at a register and holds under the 10 ps margin at either corner, in two routed rounds, with the same choice of pad by corner and the same setup rule. These paths do not depend on the budget reference.

Lines from this run::

   GRT round 0: 68 pads, hold WNS -24.1 ps, setup WNS 9.6 ps
   GRT internal round 0: 120 paths under 10 ps of hold
   GRT internal round 1: 124 pads, hold WNS -24.1 ps, setup WNS 9.6 ps
   GRT slow: input ports against the mean, hold 20.7 ps at incoming_data[264]$_DFF_P_/D, setup -23.9 ps at incoming_data[4]$_DFF_P_/D
   GRT fast: input ports against the mean, hold 3.4 ps at incoming_data[123]$_DFF_P_/D, setup 97.1 ps at incoming_data[182]$_DFF_P_/D
   GRT: test enables, worst slew 184.8 ps at u_done/g_snapshot[7].u_gate/u_icg/SE, 0 pins over 200 ps
   GRT: register clock pins, worst slew 91.4 ps at u_done/g_snapshot[8].value[74]$_DFF_P_/CLK, 3 pins over 60 ps
   GRT: 1277 port registers, worst -42.0 ps off the mean, 0 over 47.15 ps
   GRT slow: setup WNS 9.6 ps TNS 0.0 ps, hold WNS -12.9 ps TNS -621.3 ps
   GRT fast: setup WNS 124.6 ps TNS 0.0 ps, hold WNS -24.1 ps TNS -2152.7 ps

Result
------

Hold is met against the mean at both corners on global routes. Input port paths hold 20.7 ps at SS and 3.4 ps at FF against the mean, every path from a register holds at least 5 ps at both corners (read on the final database), and the output ports hold 47.0 ps at FF against the reference, about 19 ps against the mean. The flow's own figures (-12.9 ps at SS, -24.1 ps at FF) are all crossbar input paths timed against the reference, which stands 33.6 ps (SS) and 27.4 ps (FF) before the mean. Setup is met at SS with 9.6 ps.

Two targets are still missed. Three register clock pins in the done tracker's snapshot trees are over 60 ps at SS (worst 91.4 ps). And against the mean, the crossbar inputs' setup at SS is -23.9 ps, which the flow does not see because it times them against the early reference.

.. list-table::
   :header-rows: 1

   * - figure, global route
     - ``lane_route_12``
     - ``lane_route_13``
     - ``lane_route_15``
     - this run
   * - setup WNS / TNS at SS
     - -28.5 / -57.5 ps
     - -77.8 / -1,740.8 ps
     - +10.0 / 0 ps
     - +9.6 / 0 ps
   * - hold WNS at SS / FF, as the flow times it
     - +17.0 / -13.1 ps
     - -6.4 / -27.4 ps
     - -12.9 / -29.4 ps
     - -12.9 / -24.1 ps
   * - input ports against the mean: hold at SS / FF
     - not read / +3.9 ps
     - +27.3 / +1.6 ps
     - +20.7 / -2.0 ps
     - +20.7 / +3.4 ps
   * - paths from registers: worst hold at FF
     - not read
     - not read
     - -6.3 ps (12 misses)
     - over 5 ps
   * - input ports against the mean: setup at SS
     - -14.1 ps
     - -52.2 ps
     - -23.6 ps
     - -23.9 ps
   * - port registers (limit 47.15 ps)
     - 35.2 ps
     - 50.8 ps, 24 over
     - 42.0 ps
     - 42.0 ps
   * - worst test-enable slew at SS (limit 200 ps)
     - 363.3 ps
     - 249.1 ps
     - 184.8 ps
     - 184.8 ps
   * - SRAM clock-pin slew at SS
     - 290 to 343 ps
     - 42 to 60 ps
     - 48 to 54 ps
     - 48 to 54 ps
   * - worst register clock-pin slew at SS
     - 50.0 ps
     - 88.6 ps, 1 over 60 ps
     - 91.4 ps, 3 over
     - 91.4 ps, 3 over
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - design area
     - 19,977 um2
     - 19,995 um2
     - 19,972 um2
     - 19,980 um2 (56%)

Not checked
-----------

No detailed route, extraction or sign-off run was made, so every figure rests on global-route estimates, and the figures against the mean assume that sign-off picks its reference near the mean on the routed tree. The 5 ps for a pad's wire was not measured. The three clock pins over 60 ps were not traced, and clock slews were read at SS, not at TT where sign-off holds them. Overflow is read from the first global route's report (0) and from the incremental routes, which wrote no congestion report. After this run, comments in ``flow/wla_lane/cts_repair.tcl`` and ``flow/wla_lane/global_route.tcl`` were reworded, so the content stamps of the clock-tree and global-route stages no longer match and ``make lane-global-route`` will run both again.
