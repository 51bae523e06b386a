Clock tree and repair of the top with the taller band
=====================================================

``make -o lane-views top-global-route`` after ``wla_top_place_21`` (the 99.9 um band in the 1,208.0 x 241.38 um outline, commit of this record's change set, lane views after the lane's clock tree). The clock tree stage ran for 50 minutes and stopped in its last placement check, so global routing did not start.

The trunk (``flow/wla_top/clock_trunk.tcl``) placed 56 buffers, 17 core taps and 7 ``cfg_clk`` taps at y 10.8 um, and the balance rounds added 347 delay cells towards a target of 751.8 ps at SS. Timing repair (``flow/common/cts_repair.tcl``) then ran::

   CTS slow before repair: setup WNS -1515.3 ps, hold WNS -122.6 ps
   CTS fast before repair: setup WNS -690.9 ps, hold WNS -60.5 ps
   repair_design: 8,210 buffers in 7,079 nets (7,076 long wires)
   repair_timing: 3,815 setup endpoints; removed 619 buffers, inserted 442, resized 3,246, cloned 24
     final  WNS -933.875 ps  TNS -82,375.8 ps  2,025 endpoints  worst u_mbist/g_copy[4].u_control/q[3]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 2234 hold buffers.
   Hold pads, round 0: 0 cells, hold WNS -26.9 ps, setup WNS -933.9 ps
   [WARNING DPL-0005] Overlap check failed (2).
    clock_cfg_run_4_1 (BUFx16f_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_146_1_9768 (TAPCELL_ASAP7_75t_L)
    clock_tap_10 (BUFx16f_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_36_1_7357 (TAPCELL_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

Three causes, each with its fix:

- The trunk script placed two of its fixed buffers on tap cells, which the legalizer does not move. It now steps a buffer east past any tap in its row.
- The worst path runs from the MBIST reset register at the west end into the commit FIFO's MBIST copy. The placement left that copy's reset gate and its own registers about 700 um apart, so the path crossed the strip twice (-1,392.8 ps placed) and repair could not shorten it. The copy is now held beside the commit-FIFO SRAMs, as each lane's copy is held under its lane (``flow/wla_top/held_cells.tcl``).
- The placement itself was worse than ``wla_top_place_20`` on the release, commit FIFO and flush paths (see ``wla_top_place_21``), largely because the commit-FIFO SRAMs moved 60 um further east with the core's edge. They now end under lane 3's east edge, as before.

Not measured: routed skew, slack after repair on a legal placement, and the global route of the new band.
