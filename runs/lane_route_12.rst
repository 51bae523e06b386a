Lane with one-hot snapshot selects, split clock leaves and port hold pads, to global route
==========================================================================================

``make lane-global-route WLA_THREADS=4`` in a build folder of its own, from synthesis, on the tree of ``3557e27`` (test-enable trees at the scan stitch) with the changes below. The run stopped at global route as planned, because the lane's detailed route needs about 26 GB. Synthesis to global route took about 55 minutes at 4 threads. Detailed placement after the scan stitch took 51 s, against 13.7 minutes for ``lane_route_10``, because ``repair_design`` no longer buffers the scan-enable net into a chain.

Changes
-------

- ``wla_lane_done`` selects the two oldest snapshots with a one-hot read pointer, kept once for each 22-bit slice of the targets (8 copies of 16 flops, each marked ``keep``). In ``lane_signoff_02`` the binary ``after_pointer`` bits drove the 176-bit, 16-way select through five levels of buffers (450 ps of the path) and missed by 40.1 ps at SS. A select bit now drives 66 mux inputs of its own slice. The targets take the same values in every cycle. Synthesis keeps all 128 copies.
- The lane's clock-tree hook gives every register clock pin that stands over 25 um from its leaf buffer a leaf buffer of its own on the leaf's input net (``flow/wla_lane/cts_repair.tcl``). It added 283 leaves, almost all in the done tracker's snapshot trees, whose 160 sinks each are spread over the lane.
- The same hook measures the port registers against the mean clock arrival and puts a buffer after any clock gate whose port registers run more than 32.2 ps early. On placement parasitics the worst port register stood 16.8 ps from the mean, so it added none.
- The hold pads of the tree stage were never protected. ``insert_buffer`` appends a number to the name given (``hold_pad_09182``), so ``set_dont_touch [get_cells hold_pad_N]`` matched nothing (457 STA-0349 warnings in ``lane_route_10``). ``pad_hold_pins`` now takes the pad from the command's return value.
- The global-route hook pads the input port paths again after the flow's repair, to 20 ps of hold, in two rounds that each end with an incremental global route, and it reports the budgets' reference register, the test-enable and clock slews and the port registers' offsets.

Cause of the crossbar input hold misses
---------------------------------------

In ``lane_route_10`` the failing crossbar inputs had hold buffers after the tree (``incoming_row[7]`` behind ``hold11472``, an HB4xp67), and at global route the same pins were fed straight from the pin buffer (``input793``). The setup repair at global route removed 119 buffers (RSZ-0059), and the hold repair then stayed at -23.5 ps on ``incoming_row[7]`` for 200 iterations (RSZ-0064) although the path had over 100 ps of setup to spare. The same happened here (-34.8 ps on ``incoming_row[2]`` at RSZ-0064).

The budgets' reference also moves. The SDC written after the tree keeps the register that stood nearest the mean there, and at global route that register stands well before the mean::

   GRT slow: budget reference u_packer/xbo_data[173]$_DFF_P_/CLK -20.7 ps from the mean
   GRT fast: budget reference u_packer/xbo_data[173]$_DFF_P_/CLK -17.1 ps from the mean

Sign-off picks the reference again on the routed tree, so the flow sees the input ports about 20 ps earlier than sign-off will. That is pessimistic for hold and optimistic for setup on those paths.

Lines from this run::

   CTS slow before repair: setup WNS -67.1 ps, hold WNS -86.7 ps
   CTS slow after repair: setup WNS 7.8 ps TNS 0.0 ps, hold WNS 10.1 ps
   CTS fast after repair: setup WNS 120.8 ps TNS 0.0 ps, hold WNS 2.6 ps
   Total          2706241        840255           31.05%             0 /  0 /  0
   GRT round 0: 428 input port paths under 20.0 ps of hold
   GRT round 1: 387 pads, hold WNS -13.1 ps, setup WNS -28.5 ps
   GRT slow: setup WNS -28.5 ps TNS -57.5 ps, hold WNS 17.0 ps TNS 0.0 ps
   GRT fast: setup WNS 116.3 ps TNS 0.0 ps, hold WNS -13.1 ps TNS -1017.1 ps
   GRT: 1277 port registers, worst -35.2 ps off the mean, 0 over 47.15 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_route_10`` / ``lane_route_11`` (before)
     - this run, global route
   * - setup WNS / TNS at SS, global route
     - -28.3 / -205.0 ps
     - -28.5 / -57.5 ps
   * - worst setup endpoints at global route
     - ``u_bank/flr_data``, then ``u_done`` snapshots at -21.6 ps
     - ``u_bank/flr_data`` (-28.5, -24.5 ps), then one ``u_done`` snapshot at -4.5 ps
   * - ``u_done`` pointer to ``second_target``, routed sign-off
     - -40.1 ps (``lane_signoff_02``)
     - not among the five worst at global route
   * - hold WNS at SS / FF, global route
     - -23.5 / -17.0 ps
     - +17.0 / -13.1 ps (TNS 0 / -1,017 ps)
   * - setup WNS at FF, global route
     - 97.7 ps
     - 116.3 ps
   * - global-route overflow
     - 0
     - 0 (14 extra rounds)
   * - port register worst offset from the mean (limit 47.15 ps)
     - 47.4 ps at SS, routed sign-off
     - 35.2 ps at global route
   * - worst test-enable slew (limit 200 ps)
     - 590.6 ps at SS, routed sign-off
     - 363.3 ps at global route
   * - worst register clock-pin slew
     - 197.1 ps at TT, routed sign-off
     - 342.8 ps at SS, global route
   * - design area
     - 20,334 um2 (57%)
     - 19,977 um2 (56%)

The setup miss moved to the flush read link (``u_bank/flr_data``, as at global route of ``lane_route_10``), and the done tracker's pointer paths no longer show. Hold at SS is met. At FF the crossbar inputs still miss by up to 13.1 ps. The pads are chosen by their delay at SS, and about half of it is left at FF. The second round found 343 paths under 20 ps but placed only 3 pads, because the first round's pads had used up the setup slack that the rule (1.6 times the pad delay plus 20 ps) asks for. With the reference 17.1 ps before the mean at FF, sign-off may read these paths up to that much better, but that was not measured.

Not checked
-----------

The slew report in the global-route hook converted ``slew_max`` twice, so its counts of pins over 200 ps and over 60 ps are wrong and only the worst values (divided by 10^12) are given above. The pins behind the worst values were not found. The test-enable slew of 363.3 ps is still over the limit at global route, so the enable trees of ``3557e27`` do not yet clear that miss on this estimate. The clock-pin slew of 342.8 ps is at SS on global-route parasitics, and which register it belongs to, and whether it is a split leaf, was not traced. The report line is fixed in ``flow/wla_lane/global_route.tcl`` for the next run. No detailed route, extraction or sign-off run was made, so every figure here rests on global-route estimates. Mutants and coverage were not run on the changed ``wla_lane_done``.
