Top placement on the routed lane's views
========================================

``make top-global-route`` at commit ``9dc80fd``: the flow of ``wla_top_place_24`` (the flush sequencer's length queue in the held block), now synthesized and placed against the views of the routed lane (``lane_route_11``), which ``lane-views-final`` writes one corner a session. Synthesis took 2.1 minutes, the floorplan with its grid 16.2, global placement about 12 and detailed placement 3.8, at 4 threads beside the lane's ECO run.

Timing of ``3_place.odb`` (``make top-report``, ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -241.5 ps TNS -18207.7 ps, hold WNS 26.9 ps
   REPORT fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -56.1 ps
   REPORT cells 59653 (no taps, no macros)
   REPORT flavour L 25931 43.5%, R 33722 56.5%, SL 0

.. list-table::
   :header-rows: 1

   * - worst path (slack, ps)
     - ``wla_top_place_24`` (trial)
     - this run
   * - scan chain 7 into its lockup latch
     - -205.5
     - -241.5
   * - flush gather's lane register into the sequencer
     - -260.6
     - -132.8
   * - release flags into the commit FIFO's refill
     - -349.0
     - -131.6 (into ``durable_seen``), -120.3 (``read_entry``)
   * - TNS at SS
     - -79,548
     - -18,208

The functional paths are about 130 ps short, half of what the trial on the clock-tree views read. The worst path is now a scan step: chain 7 ends at the commit FIFO (x 1,124 um), and its lockup latch stands at the first register-file flop it feeds, at the west end (x 10 um). The step crosses the strip through 21 repeaters (1,137.5 ps against 896.0 ps with the latch's borrowing), and the latch's own step into ``u_regfile/w_data[17]`` misses by 42.7 ps. The chain order was at fault: the core flops run west to east from lane 0's chain ends, and the cfg flops were handed out from the east end of the register file, so the chain that ends furthest east went furthest west. ``flow/wla_top/scan_stitch.tcl`` now gives the chains the cfg flops in reverse (commit ``1d4f1b3``), which takes effect in the next placement; this run and its clock tree keep the old order.
