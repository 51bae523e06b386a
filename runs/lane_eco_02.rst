Lane ECO with the clock nets' spacing rule taken off: routed, but broken on two ECO nets
=======================================================================================

``make lane-eco`` in the lead build folder at commit ``2eab729``, on the routed lane of ``lane_route_11``: the repair stage of ``lane_eco_01`` (9.1 minutes) and the ECO route with the tree's double-spacing rule taken off the 193 nets that carried it. The whole stage, with the final report and the GDS, took 89.7 minutes at 8 threads. The router peaked at 30.9 GB.

Violations after each pass of the detailed route::

   14446  366  177  44  33  33  12  12 ... 12 ... 23   (64 passes)

The clock-net spacing of ``lane_eco_01`` is gone: the route converged within six passes, and the last 12 to 23 violations were M2 shorts of a few nanometres between a kept net and a new one, which the stubborn-tile passes did not clear. Antenna check: 0 violations.

Sign-off on the result (``signoff run signoff/wla_lane_eco.toml --only slack,clocks,electrical,routing --out build/signoff/lane_eco_02 -j 8``)::

   FAIL  electrical   62 pins over the slew limit at SS (worst u_done/g_snapshot[14].value[68] CLK 1.382 ns), test_mode without a port buffer
   FAIL  slack        setup -726.4 ps at SS on 109 endpoints (u_bank/read_bank to u_bank/flr_data[106]), hold -431.6 ps at SS,
                      -444.4 ps at FF, pulse width -946.8 ps at one clock pin

   FAIL  routing      4 of 13 items: 8 shorts on M2 to M4 and spacing, cut-spacing and end-of-line rules near them
                      (most at x 114 to 118 um, y 128 to 131 um, and at x 175 um, y 113 um)
   FAIL  clocks       13 of 14 items: the port registers' skew now passes; clock slew at TT 1,370.3 ps on
                      u_done/g_snapshot[14].value[68] (54 of 11,696 pins over 60 ps)

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_signoff_02`` (before)
     - repair stage's own report
     - this run, sign-off
   * - setup WNS at SS
     - -40.1 ps, 90 endpoints
     - +10.7 ps
     - -726.4 ps, 109 endpoints
   * - hold WNS at SS / FF
     - -16.3 / -13.6 ps
     - +15.0 / +4.5 ps
     - -431.6 / -444.4 ps
   * - pins over the slew limit at SS
     - 323
     - 0
     - 62

The ECO's result is worse than its start, on a few nets whose routed load is far above what the repair stage estimated. An ECO clock buffer (``eco_buffer_4114216``) drives a single register clock pin through 70.4 fF, which gives 1,382 ps of slew and 460 ps of wire delay at that pin and makes both the hold miss and the pulse-width miss. In the setup path, the flush link's ``u_bank/g_beat[2].u_link/_370_`` drives 36.9 fF (597 ps), and an ECO buffer behind it 244 ps. Whether these nets were routed with long detours, or their cells stand far from their loads, or the shorts join them to other nets, was not traced. The ECO therefore does not land, and the lane's sign-off stays on ``lane_route_11`` (``lane_signoff_02``).

The repair stage's database (``6_0_eco.odb``) places these buffers away from the wires they split. ``eco_buffer_4114216`` stands at (165.0, 30.0) um and its one load, the register's clock pin, at (120.6, 29.7). In the flush link's chain, ``u_bank/g_beat[2].u_link/_370_`` stands at (152.3, 64.0), the ECO buffer that it drives at (130.0, 25.9), and the next link's ECO buffer at (214.8, 65.6), so the chain runs about 100 um down and back up. Routing around the ECO's legalized cells then adds to it.

Next: place each ECO buffer on the segment between its driver and its loads (it is placed now from the net's old wire, which the ECO removed), and report the routed length of every changed net before the route is judged.
