Lane sign-off on the routed lane of the current RTL
====================================================

``signoff run signoff/wla_lane.toml --out build/signoff/lane_full -j 12 --record`` (the command of ``make lane-signoff`` with 12 jobs) on the final database of ``lane_route_25``, about 52 minutes, beside the lane's view stage.

::

   SIGNOFF FAIL wla_lane (not signed off): 22 passed; failed: grid, ir, record; open: slack, clocks, electrical
   fail pending/*: nothing fails under the pending row wla_lane:grid: remove the row
   fail pending/*: nothing fails under the pending row wla_lane:ir: remove the row
   fail pending/*: nothing fails under the pending row wla_lane:record: remove the row
   fail setup/func/SS: -0.058481 ns, u_packer/sent_valid$_SDFF_PN0_/QN to u_done/g_snapshot[14].value[36]$_DFF_P_/D; 97 of 24835 endpoints miss, by 1.868 ns in all
   fail output_setup/func/SS: -0.048769 ns, rst_sync_n to rec_tready; 1 of 469 endpoints miss
   fail hold/func/SS: -0.001684 ns, xbi_data[70] to incoming_data[70]$_DFF_P_/D; 7 of 24835 endpoints miss
   fail slew/func/SS: 161 pins over; worst xbo_data[247] 0.3553 ns, clkbuf_0_u_done/snapshot_clk[2]/A 0.3342 ns
   fail slew/func/TT: 61.481 ps (at most 60), u_done/g_snapshot[12].value[104]$_DFF_P_/CLK; 2 of 11812 pins over
   figures: synth_cells=44394 cell_area_um2=8646.7 wire_length_um=5.0981e+05 power_mw=36.624 setup_slack_ns=-0.058481 hold_slack_ns=-0.024131

Passed: lock, size, placement, structure, design, crossings, LVS (traced), macros, parasitics, corners, equivalence, bench, coverage, rtl, DRC, power, routing, gate-level runs, mutants, exceptions, constrained, sdc. The grid and IR checks now pass, since the supply script connects the do-not-touch pads, so the three failures are pending rows with nothing under them; they are removed. Open: setup -58.5 ps at SS on 97 endpoints (packer into the done tracker's snapshots) and -48.8 ps on ``rec_tready``, hold at SS -1.7 ps on 7 crossbar inputs and -24.1 ps worst over all corners, 161 slew misses at SS (the ``xbo_data`` outputs and the snapshot trees), and two clock pins at 61.5 ps at TT. The figures went to ``runs/signoff.csv``. An ECO on this database, and the top on its views, come next.
