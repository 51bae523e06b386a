Lane ECO repair with the buffers at their loads: stopped by its own length checks
================================================================================

``make lane-eco-repair`` ran on copies of the routed lane of ``lane_route_11`` (its ``6_final.odb`` and extracted SPEF) in a build folder of its own, on commit ``dd1ff85`` with the change to ``flow/wla_lane/eco.tcl`` below. The command was ``make -o lane-final lane-eco-repair WLA_THREADS=4``. The ``-o`` keeps make from running the lane's earlier stages again, because their stamps were written at 8 threads. The stage took 9.6 to 10.2 minutes at 4 threads with a peak of 2.7 GB, and it stopped on its own checks, so it wrote no ``6_0_eco.odb`` and the detailed route (``make lane-eco``) was not run.

The stage ran four times on the same input. The first run had only the buffer checks. The second also failed every changed net whose global route was over twice its placed length and 20 um, which caught nets on their usual way round the SRAM row as well (``u_bank/beat_chain[362]`` at 123.1 um, routed in 124.8 um in ``lane_route_11``). The last two runs measure against the way round the SRAMs, and the fourth ran on the present file, which differs from it only in comments. The repair's figures are the same in all four runs.

Change
------

``lane_eco_02`` traced its misses to buffers that stood far from their loads and to rebuilt nets that the incremental global route took a long way round. The repair stage now places its buffers as follows:

- The far loads of a net (those over the slew target) are grouped by position. A group starts at the load farthest from the driver and takes the loads within 20 um of it, as long as a spanning tree from the group's centre stays within 25 um.
- Each group gets its own buffer at its centre, drawn back towards the driver by half the group's spread and at most 5 um.
- A point that falls on an SRAM or its 2 um keep-out moves to the nearest row outside it, on the side where the loads lie.

After legalization the stage reports every new and resized cell with its move, its driven capacitance and the spanning-tree length of its input and output nets. After the global route of the changed nets it measures their guides. The stage fails when one of these holds:

- a new buffer's output net is longer than 30 um or drives more than 30 fF, as placed;
- a new buffer's output net runs over 45 um along its global route;
- a changed net's global route is more than 1.5 times its shortest way round the SRAMs, and 20 um over it.

The shortest way counts the row's nearer end for two points level with an SRAM on either side of it, because M2 to M4 stop at the SRAMs and M5 runs north to south. On the global route of ``lane_route_11`` itself, 21 of 59,586 nets exceed that limit, none by more than 2.6 times its shortest way or by more than 114 um. In the ECO of ``lane_eco_02`` the global route ran nets of 40 to 60 um over 280 to 450 um. A failed stage keeps its database as ``6_0_eco_failed.odb``.

Repair figures
--------------

The timing figures are the stage's own, with extracted parasitics on kept nets and placement estimates on new ones, taken before legalization::

   ECO start slow: setup WNS -40.1 ps TNS -896.6 ps, hold WNS -19.4 ps TNS -263.5 ps
   ECO start fast: setup WNS 100.5 ps TNS 0.0 ps, hold WNS -15.0 ps TNS -189.5 ps
   ECO start: 323 pins over the slew limit, 422 clock pins over 50.0 ps
   ECO hold_pads slow: setup WNS 10.1 ps TNS 0.0 ps, hold WNS 15.1 ps TNS 0.0 ps
   ECO hold_pads fast: setup WNS 104.9 ps TNS 0.0 ps, hold WNS 4.5 ps TNS 0.0 ps
   ECO hold_pads: 0 pins over the slew limit, 0 clock pins over 50.0 ps
   ECO cells: 604 placed, largest move 5.2 um, 1 buffers over the wire or load limit
   ECO: 604 cells new, removed or resized, 1177 nets changed, 743 wires removed

.. list-table::
   :header-rows: 1

   * - figure
     - repair stage of ``lane_eco_02``
     - this run
   * - setup WNS at SS / FF, ps
     - 10.7 / 104.9
     - 10.1 / 104.9
   * - hold WNS at SS / FF, ps
     - 15.0 / 4.5
     - 15.1 / 4.5
   * - pins over the slew limit / clock pins over 50 ps, SS
     - 0 / 0
     - 0 / 0
   * - ECO buffers (``eco_buffer_*``)
     - 202
     - 252
   * - ECO buffers over 30 um or 30 fF on their output, as placed
     - 170
     - 0
   * - ECO buffers over 45 um on their output's global route
     - 138
     - 0
   * - longest ECO buffer output net, as placed
     - 129.5 um (``u_done/eco_buffer_9814273``)
     - 28.3 um
   * - largest load of an ECO buffer, as placed
     - 28.1 fF
     - 25.6 fF (an SRAM clock pin)
   * - changed nets over the limit on their global route
     - 64 (worst 448.2 um for 45.2 um)
     - 45 (worst 342.0 um for 103.3 um)
   * - largest move in legalization
     - 6.9 um
     - 5.2 um (the ``scan_out`` port buffers)
   * - run time
     - 9.1 min at 8 threads
     - 9.6 to 10.2 min at 4 threads

The figures of ``lane_eco_02``'s repair stage under the new checks were measured on its ``6_0_eco.odb`` in a separate session with the same procedures. All 252 ECO buffers now stand within 5.2 um of their point. Their input nets are longer instead, 58.3 um at the median and 136.2 um at most, because each buffer now stands at its loads and its driver reaches it over the old distance. The 74 flush-link buffers stand beside the gates that they drive, with 0.3 to 1.5 um of output wire, and the clock buffer of ``u_done/g_snapshot[14].value[68]`` (now ``eco_buffer_5814233``) drives 0.9 um.

Failures
--------

One new buffer fails the placement check. ``rebuffer14427`` is a buffer of the setup repair at (213.4, 23.9) um. It drives two loads beside it and ``u_done/place8611`` 35.5 um west, so its output spans 37.8 um (8.3 fF) and runs 78.1 um along its global route::

   ECO buffer rebuffer14427: output net 37.8 um and 8.3 fF, over 30 um or 30 fF
   ECO buffer rebuffer14427: output net net14418 78.1 um along its global route, 37.8 um placed, over 45 um

The stage stops on this check as asked. No place of this buffer brings its output under 30 um, because two of its loads stand 35.5 um from the third. Meeting the check needs a buffer of its own for the far load, or that load left on the driver's net, which changes what setup repair chose.

The global route takes 45 of the changed nets the long way round. 24 of them are flush-link nets between pin channels (``u_bank/beat_chain``), which are now the input nets of the flush-link buffers. Four are the nets of the upsized ``g_beat[3]`` gates, whose pins did not move, and six are leaf clock nets of the framer's grant registers::

   ECO net u_bank/beat_chain\[323\]: 342.0 um along its global route, 103.3 um round the SRAMs
   ECO net u_bank/g_beat\[3\].u_link/_292_: 310.1 um along its global route, 45.0 um round the SRAMs
   ECO: 45 changed nets over 1.5 times their shortest way and 20 um along their global routes

Placing the buffers at their loads moved the long ways from the buffers' output nets to their input nets, and the upsized gates' nets take them with no change of place at all. In ``lane_route_11`` the nets of those four gates were routed in 52 to 76 um, and here their global routes run 280 to 310 um. The pin channels between the SRAM pairs hold many of the wires that the ECO kept, and the incremental route counts those against its capacity, which may leave the short way full, but that was not checked. A detailed route of this stage would therefore bring back the slew misses of ``lane_eco_02`` on the drivers' side, so ``make lane-eco`` is not worth its 90 minutes yet. The next step is to find why the incremental global route misses the way round the row's end that the full route took on the same nets, for example by comparing its capacity in the pin channels with that of the full route.

Not checked
-----------

No detailed route and no sign-off run were made of this repair, so every figure above is an estimate from placement or from the global route. The stage's timing figures come from before legalization, and whether the estimator updates the nets of the moved cells without a new estimate was not checked. The 18 smaller hold misses at FF of ``lane_eco_02`` were not traced.
