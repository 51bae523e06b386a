Lane with its clock gates in their slices: global route stopped in the flow's slew repair
=========================================================================================

``make lane-cts lane-views lane-global-route WLA_THREADS=8`` in the main build on the tree of ``8f63b0d``, from the placement of ``lane_route_18``. The tree stage moves 47 register clock gates into the slice of most of their sinks before it forms the four slices (``lane_route_19``).

::

   Clock slices: 47 register clock gates moved into the slice of most of their sinks
   CTS slow after repair: setup WNS 6.5 ps TNS 0.0 ps, hold WNS 9.7 ps
   CTS fast after repair: setup WNS 82.5 ps TNS 0.0 ps, hold WNS -10.8 ps
   [INFO GRT-0303] Global routing runtime = 00:31:30
   Total          2706354        920299           34.01%             0 /  0 /  0
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'hold_pad_59710050/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net8109

The tree and its repair came out as in the trial of ``lane_route_19``, byte for byte. The global route left no overflow after 77 extra iterations in 31.5 minutes, against 152 iterations and 81 minutes with the framer's gated trees crossing the SRAM row twice. The flow's slew repair after the route then stopped on a net that drives one of the tree stage's hold pads, which are marked do-not-touch so that the later repairs keep them, and the stage wrote no database.

The nets into the hold pads are now marked do-not-touch for the flow's own repairs after the route (``flow/wla_lane/global_route_pre.tcl``), and the hook's slew repair frees them and the pads for its run and marks the pads again after it. The next run is ``lane_route_21``.
