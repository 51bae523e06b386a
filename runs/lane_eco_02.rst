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

Traced cause
------------

The sign-off reports were traced against ``lane_route_11``, with cell positions from both databases and the capacitances of sign-off's SS parasitics. The worst ten setup paths at SS (-726.4 to -259.3 ps, the same in func, capture and mbist) start at ``u_bank/read_bank`` and end on ``u_bank/flr_data``. The nine misses at FF (worst -399.1 ps) end on the same registers, from the SRAM of bank 1 at position 0. Each of the ten runs through a different one of the 55 buffers that the ECO put before the flush-link gates of ``g_beat[2]``. Of these buffers, 51 stand at x 129 to 142 um and y 12 to 33 um, south of the SRAM row, and the ten on the worst paths drive 54 to 71 fF. Of the 109 setup misses at SS, 24 start at ``read_bank``, and 57 start at ``u_done/next_pointer[1]`` (worst -40.1 ps, the figure of ``lane_route_11``). The two hold misses at SS and the two worst at FF (-431.6 and -444.4 ps) end on ``u_done/g_snapshot[14].value[68]``, whose clock comes through ``eco_buffer_4114216``. The other 18 hold misses at FF (-38.9 ps and better, 15 on snapshot registers of ``u_done`` and three on grant registers of ``u_framer``) were not traced. All 62 slew pins at SS lie on nets that the ECO rebuilt: 30 are driven by new ECO buffers, 22 lie on the input nets of new ECO buffers, and 10 lie on the nets of drivers that the slew repair upsized, eight of them at four flush-link gates of ``g_beat[3]``.

There are two causes. ``route_midpoint`` placed each buffer halfway along a way round the box of the net's old wire, and that box holds every load of the net. The buffer before ``g_beat[2].u_link/_370_`` stands at (130.4, 26.1) um, 38 um south of the straight line from its driver at (108.4, 64.9) to its load at (152.6, 64.1). ``eco_buffer_4114216`` stands 10 um from its driver and 45 um from its one load. ``u_done/eco_buffer_9814273`` stands at (156.0, 126.5) um, 120 um from its 14 loads, which lie together near (132, 29) um. Second, the incremental global route takes rebuilt nets a long way round, even where no pin moved. Its guides in ``6_0_eco.odb`` are as long as the routed wires, so the detailed route only follows them:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - pins, spanning tree
     - routed in ``lane_route_11``
     - global route in ``6_0_eco.odb``
     - routed in this run
   * - ``eco_net_4114214`` (``eco_buffer_4114216``, clock)
     - 45.2 um
     - new
     - 448.2 um
     - 402.8 um
   * - ``g_beat[3].u_link/_251_`` (``_655_``, upsized)
     - 43.7 um
     - 64.3 um
     - 300.4 um
     - 295.8 um
   * - ``g_beat[3].u_link/_292_`` (``_715_``, upsized)
     - 40.2 um
     - 51.9 um
     - 304.4 um
     - 303.1 um
   * - ``u_bank/beat_chain[234]`` (``g_beat[2].u_link/_370_``)
     - 63.8 um
     - 116.7 um
     - 212.0 um
     - 211.9 um

The ECO buffers with the largest load at sign-off, with the Manhattan distance to their loads and to their own driver:

.. list-table::
   :header-rows: 1

   * - cell
     - driven at SS
     - farthest load
     - own driver
   * - ``u_bank/g_beat[2].u_link/eco_buffer_17714352``
     - 70.6 fF
     - 46.2 um
     - 46.8 um
   * - ``eco_buffer_4114216`` (clock)
     - 70.4 fF
     - 45.2 um
     - 10.0 um
   * - ``u_bank/g_beat[2].u_link/eco_buffer_10614281``
     - 66.5 fF
     - 60.2 um
     - 60.6 um
   * - ``u_done/eco_buffer_9814273`` (14 loads)
     - 54.8 fF
     - 124.7 um
     - 120.1 um
   * - ``eco_buffer_17214347`` (2 loads)
     - 43.6 fF
     - 41.9 um
     - 38.8 um

The four upsized ``g_beat[3]`` gates drive 39.8 to 44.7 fF through their rerouted wires. ``lane_eco_03`` places the buffers at their loads and checks the lengths before the detailed route.
