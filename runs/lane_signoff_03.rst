Lane sign-off on lane_route_17
==============================

``make lane-signoff WLA_THREADS=8`` (``signoff run signoff/wla_lane.toml --out build/signoff/lane_full -j 8``) on the final database of ``lane_route_17``, beside the top's global route, 53 minutes.

::

   OPEN  slack        51 of 54 items passed
           fail setup/func/SS: -0.024287 ns, xbi_data[163] to incoming_data[163]$_DFF_P_/D; 111 of 24811 endpoints miss, by 1.501 ns in all
   OPEN  electrical   18 of 28 items passed   (slew: 58 pins at SS, 3 at FF, 6 at TT, worst 277.3 ps; scan_out without port buffers)
   OPEN  clocks       13 of 14 items passed   (slew/func/TT: 69.832 ps on 2 of 11812 pins)
   FAIL  grid         6 of 7 items passed     (874 supply pins are on no net of their kind: port_pad_011305/VDD, ...)
   ERROR ir           0 of 1 items passed     (the current of port_pad_011305, hold_pad_09315 and 435 more cannot be counted)
   FAIL  record       13 of 17 items passed
   SIGNOFF FAIL wla_lane (not signed off): 22 passed; failed: grid, ir, record; open: slack, clocks, electrical

Hold is met in every mode and corner, setup misses by 24.3 ps on the crossbar inputs, and slews fell from 323 to 58 pins at SS against ``lane_signoff_02``. Port-register skew now passes. rtl, equiv, gatesim (24 runs), LVS, DRC, routing, crossings, bench, coverage, mutants (28 of 30, 19 of 20) and power (36.27 mW) pass.

The grid failure has one cause: the 437 hold and port pads that the flow adds after the tree and after global routing are marked do-not-touch, and ``global_connect`` skips such cells (ODB-0383), so their supply pins stayed on no net. The IR drop could not be computed for the same reason. ``flow/common/connect_supplies.tcl`` now lifts the marks around ``global_connect``; on this final database it leaves no pin unconnected, but the lane's route stage has not been run again with it. The record check fails because this rebuild moved the recorded figures; the next full run writes them with ``--record``. Each item is listed in ``signoff/pending``.
