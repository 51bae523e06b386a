Lane port registers delayed toward the mean at global route
==========================================================

``make lane-global-route WLA_THREADS=4`` in the build folder of ``lane_route_14``, with only the global-route hook changed, so the run started again at global routing from the same clock-tree database. Global routing took 43.3 minutes, and the flow's own steps repeated ``lane_route_14`` exactly up to the hook (setup -22.0 ps, 872 hold buffers).

Cause and changes
-----------------

``lane_route_14`` left two misses that the hook can reach. First, 114 port registers stood over 47.15 ps before the mean on global routes, although all were within 23.5 ps after the tree. The gated branches of the write queues and the snapshots end up after the mean on global routes, so the mean moves away from the ingress, packer and crossbar input registers. Second, the hook's own slew repair had taken the worst setup from -22.0 to -64.8 ps by buffering the flush read link's long wires.

- The hook now measures the port registers against the mean on global routes, and gives the early ones of each clock net (over 35.15 ps before the mean, 12 ps inside the limit) a BUFx12 of their own at their centre. That delays them by one stage. It placed 67 such buffers.
- After the slew repair, the hook runs ``repair_timing -setup`` once more and routes its changes incrementally. It took 109 s.

Lines from this run::

   [INFO FLW-0009] Clock core_clk slack -21.964
   GRT: 67 clock nets with early port registers delayed
   Took 109 seconds: repair_timing -setup -setup_margin 10 -repair_tns 100
   GRT slow after the second repair: setup WNS 10.0 ps, hold WNS -24.6 ps
   GRT fast after the second repair: setup WNS 124.6 ps, hold WNS -36.4 ps
   GRT round 0: 67 pads, hold WNS -29.4 ps, setup WNS 10.0 ps
   GRT slow: input ports against the mean, hold 20.7 ps at incoming_data[264]$_DFF_P_/D, setup -23.6 ps at incoming_data[13]$_DFF_P_/D
   GRT fast: input ports against the mean, hold -2.0 ps at incoming_data[2]$_DFF_P_/D, setup 97.1 ps at incoming_data[182]$_DFF_P_/D
   GRT: test enables, worst slew 184.8 ps at u_done/g_snapshot[7].u_gate/u_icg/SE, 0 pins over 200 ps
   GRT: register clock pins, worst slew 91.4 ps at u_done/g_snapshot[8].value[74]$_DFF_P_/CLK, 3 pins over 60 ps
   GRT: 1277 port registers, worst -42.0 ps off the mean, 0 over 47.15 ps
   GRT slow: setup WNS 10.0 ps TNS 0.0 ps, hold WNS -12.9 ps TNS -630.2 ps
   GRT fast: setup WNS 124.6 ps TNS 0.0 ps, hold WNS -29.4 ps TNS -2258.2 ps

Result
------

Setup is met at both corners on global routes, and every port register is within the limit. The crossbar input flops moved from 15.4 to 5.4 ps before the mean on average (worst 49.1 to 27.2 ps), and the packer's transfer branch from 36.0 to 20.7 ps.

Hold is not met. All the SS misses and most FF misses are crossbar input paths as the flow times them, against a reference 34.8 ps (SS) and 28.2 ps (FF) before the mean. Against the mean they hold 20.7 ps at SS and -2.0 ps at FF, on ``incoming_data[2]``, whose 55.5 ps of setup was 0.8 ps short of what the pad rule asks for the smallest pad. The MBIST and first scan flops of the bank (``u_bank/bist_clear/SI``, -15.0 ps at FF) are also input port paths and hold against the mean. At FF, 12 paths that start at registers miss as well, by up to 6.3 ps, all scan or data inputs next to the delayed port registers (``u_packer/xbo_data[7]/SI``, ``u_bank/flr_data[88]/SI``). In ``lane_route_14`` none did. The hook padded only input port paths.

.. list-table::
   :header-rows: 1

   * - figure, global route
     - ``lane_route_12``
     - ``lane_route_14``
     - this run
   * - setup WNS / TNS at SS
     - -28.5 / -57.5 ps
     - -64.8 / -358.6 ps
     - +10.0 / 0 ps
   * - setup WNS at FF
     - 116.3 ps
     - 113.9 ps
     - 124.6 ps
   * - hold WNS at SS / FF, as the flow times it
     - +17.0 / -13.1 ps
     - -8.9 / -29.4 ps
     - -12.9 / -29.4 ps
   * - input ports against the mean: hold at SS / FF
     - not read / +3.9 ps
     - +24.7 / -2.0 ps
     - +20.7 / -2.0 ps
   * - input ports against the mean: setup at SS
     - -14.1 ps
     - -48.3 ps
     - -23.6 ps
   * - hold misses at FF on paths from registers
     - not read
     - none
     - 12, worst -6.3 ps (scan input)
   * - port registers (limit 47.15 ps)
     - 35.2 ps, none over
     - 55.5 ps, 114 over
     - 42.0 ps, none over
   * - worst test-enable slew at SS (limit 200 ps)
     - 363.3 ps
     - 184.8 ps
     - 184.8 ps
   * - worst register clock-pin slew at SS
     - 50.0 ps
     - 91.4 ps, 3 over 60 ps
     - 91.4 ps, 3 over 60 ps
   * - SRAM clock-pin slew at SS
     - 290 to 343 ps
     - 48 to 54 ps
     - 48 to 54 ps
   * - overflow
     - 0
     - 0
     - 0
   * - design area
     - 19,977 um2
     - 19,957 um2
     - 19,972 um2 (56%)

Not checked
-----------

No detailed route, extraction or sign-off run was made. The port registers' new buffers sit on clock nets that the incremental routes placed, and whether those routes keep to M4 and M5 was not read. The setup figure against the mean for the crossbar inputs (-23.6 ps at SS) is outside the flow's own view, which times them against the reference and reads them met. The three register clock pins over 60 ps were not traced.
