Top placement with shallower flush and release control
======================================================

``make -o lane-views-final top-report`` on the routed lane's views (``lane_route_11``), in a build folder of its own, with the flow of ``wla_top_place_25`` and these RTL changes to the paths that it left about 130 ps short:

- The flush sequencer forms its next state twice from its own registers, once with an issue and once without, and the gather's slot release only completes the issue and selects one (``rtl/wla_flush_seq.sv``).
- The commit FIFO forms the read count, ``stored``, ``read_entry`` and the read enables for each pop count from zero to four, and the release's pop count picks one set through an AND-OR select. A multiplexer select let synthesis share one adder behind it, which gave back most of the gain (``rtl/wla_commit_fifo.sv``).
- The release compares the bank heads with a copy of the watermark's bits [17:4] that loads in the same edge as the scoreboard's, so the wire from the centre lies ahead of a register. Each group slot selects its bank with a one-hot register instead of the head bank's decode (``rtl/wla_release.sv``, ``rtl/wla_scoreboard.sv``).
- The gather's skid flag has four copies, one for each quarter of the beat register (``rtl/wla_flush_gather.sv``).

Every change keeps the cycle behaviour. The bench passes with the same figures (63.43 B/cycle, 2.000 grants a cycle, 6 cycles), and a simulation of the old and the new top side by side under the bench's twelve runs gave the same outputs in every cycle. Synthesis to the report took 42 minutes at 4 threads.

Timing of ``3_place.odb`` (``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -216.2 ps TNS -5465.5 ps, hold WNS 29.0 ps
   REPORT fast setup WNS 63.1 ps TNS 0.0 ps, hold WNS -58.3 ps
   REPORT cells 59566 (no taps, no macros)

.. list-table::
   :header-rows: 1

   * - worst path into (slack, ps)
     - ``wla_top_place_25``
     - this run
   * - flush sequencer, from the gather's lane register
     - -132.8
     - -24.8
   * - release flags (``durable_seen``)
     - -131.6
     - 203.4
   * - commit FIFO ``read_entry`` / ``stored``
     - -120.2 / -106.4
     - 53.6 / 50.9
   * - release group tags, from the head bank
     - -85.8
     - 192.1
   * - egress data, from the skid flag
     - -80.9
     - 28.8
   * - watermark copy, from the register file's start LSN
     - (no copy)
     - -216.2
   * - arbiter ready, from ``u_lane0/xbo_valid``
     - -9.8
     - -148.4
   * - TNS at SS
     - -18,208
     - -5,466

All the paths named in ``wla_top_place_25`` now pass or are within the -47 ps target. The copy of the watermark brought a new worst path: it also took the start LSN, whose register stands in the register file at the west end, so the load crossed about 880 um of the strip into the copy (-216.2 ps). The copy now skips the start load. It lags the watermark for one cycle after that load, when the commit FIFO cannot yet hold an entry, and an assertion in ``wla_control`` checks that no entry waits while the two differ. The retire path into the copy reads -21.5 ps, and the skid copies take ``flush_tready`` at -47.7 ps.

The arbiter's ready and holding pointers, from the lanes' ``xbo_valid`` pins, are 100 ps worse than in the last run with the same floorplan and the same arbiter RTL (-148.4 ps from lane 0, -147.5 ps from lane 3), and the core reset synchronizer misses by 144.3 ps into the control reset copy. The arbiter is packed by instance name, so its gates stand in a different order with each synthesis. The next run also forms the arbiter's ready for each outcome of the take, with ``xbo_valid`` selecting last.

Not checked: the clock tree, hold after repair, and the other modes.
