run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lane_place_01,3_3 global placement,-182.7,-773944,2.1,0.0996,,16251
lane_place_01,3_3 global placement (functional SDC),-88.4,-141.0,2.1,0.0996,,16251
lane_place_02,3_5 detailed placement (240.0 x 127.98 um die),-117.0,-159.6,2.0,0.0989,,17435
lane_place_02,3_5 detailed placement (250.0 x 133.38 um die),-123.6,-205.0,2.0,0.0989,,17429
lane_place_03,3_5 detailed placement (250.0 x 133.38 um die),27.7,0.0,2.0,,,17762
lane_cts_01,4_1 clock tree before repair (chains by location; hold repair stopped at RSZ-0060),-97.7,,-127.4,,,
lane_route_01,4_1 clock tree after repair (chains by clock gate; gates in pairs),-13.3,-13.3,0.7,,,
lane_route_01,5_1 global routing (banks in halves; stopped in extra iteration 13),,,,10519 cells,,
lane_route_02,4_1 clock tree after repair (positions in pairs; scan_en buffered),-72.9,-96.6,-2.1,,,
lane_route_02,5_1 global routing (positions in pairs; stopped in extra iteration 5),,,,10456 cells,,
lane_route_03,4_1 clock tree after repair (soft blockages over the pin channels; density 0.68),-198.5,-2070.2,9.0,,,
lane_route_03,5_1 global routing (soft blockages over the pin channels; stopped in extra iteration 6),,,,11756 cells,,
lane_place_04,3_5 detailed placement (credit-loop write queue; xbo_ready at 60% outside),-83.8,-629.5,0.4,,,19024
lane_place_04,3_5 detailed placement (same placement read with xbo_ready at 40% outside),-38.6,-242.8,0.3,,,19024
lane_place_05,3_5 detailed placement (262.0 x 139.32 um die),-21.3,-103.3,-0.1,,,19062
lane_route_04,5_1 global route (grown die; stopped in extra iteration 25),-131.0,-2993.5,18.5,overflowing,,
lane_route_05,5_1 global route (crossbar pins by position; chained flush read; stopped in iteration 7),-29.2,-376.1,14.7,59431 at iteration 5,,
lane_route_06,5_1 global route (SRAM row 8.64 um north; registered crossbar inputs; worst setup on scan paths at the functional period),-493.5,-740.9,-119.8,0,,
lane_route_07,5_1 global route (75% crossbar input budget; scan ends at pins; stopped with 46 overflows after 30 rounds),,,-56.3,46,,
lane_route_08,5_1 global route (hold pads on input port paths; 60 rounds; detailed routing stopped in its second pass),-62.8,-349.9,-28.1,0,30636 after the first pass,20454
lane_route_09,6 final (clock on M4-M5; hold cells free at global route; 8 detailed-routing passes),-80.1,-3130.8,-60.7,0,0,20376
lane_signoff_01,signoff on 6_final (SIGNOFF FAIL: rtl and gatesim; DRC and IR pass),-80.1,-3131,-17.4,0,pass,20376
lane_route_10,5_1 global route (arrays mapped before synthesis; detailed route stopped by the kernel at 24.6 GB in pass 2),-28.3,-205.0,-23.5,0,29425,
lane_route_11,6 final (resumed from lane_route_10; detailed route alone at 8 threads; 26.3 GB),-40.1,-899.4,-17.6,0,0,20201
lane_signoff_02,signoff on 6_final of lane_route_11 (FAIL only on stale pending rows; open: slack clocks electrical),-40.1,,-16.3,0,pass,20201
lane_eco_01,6_0 ECO repair on lane_route_11 (new nets estimated); detailed route stopped after 7 passes at 721 violations,10.7,0,4.5,0,721,
lane_eco_02,ECO route with the clock nets' spacing rule off (lane_route_11 base),-726.4,-6855,-444.4,,23,
lane_eco_03,6_0 ECO repair (buffers at their load groups); stopped by its length checks before the detailed route,10.1,0,4.5,,,
lane_route_12,5_1 global route (one-hot snapshot selects; split clock leaves; port hold pads at global route; stopped before detailed route),-28.5,-57.5,-13.1,0,,19977
lane_route_13,5_1 global route (enable trees split across SRAMs; SRAM clock gates sized with delay buffers; hold pads by the missing corner; stopped before detailed route),-77.8,-1740.8,-27.4,0,,19995
lane_route_14,5_1 global route (far clock sinks moved to leaves of the same tree and depth; SRAM gates sized for slew with delay buffers; enables freed for the hook's slew repair; stopped before detailed route),-64.8,-358.6,-29.4,0,,19957
lane_route_15,5_1 global route (early port registers delayed by a clock buffer; setup repaired after the hook's slew repair; stopped before detailed route),10.0,0,-29.4,0,,19972
lane_route_16,5_1 global route (port pads keep 5 ps for their wire; paths from registers padded for hold; stopped before detailed route),9.6,0,-24.1,0,,19980
lane_route_17,6 final from synthesis on dfd72e0 (RTL of 6495e9a),-12.8,-56,-18.0,0,0,
lane_route_18,5_1 global route from synthesis on 2cb7483 (crashed in the hook's second setup repair; no database),-278.4,,,0,,
lane_route_19,4_1 clock tree in one slice per pin channel on the placement of lane_route_18,-7.7,-13.1,-9.4,,,
lane_route_19,5_1 global route (0 overflow in 81 min; stopped in the flow's hold repair; no database),-322.2,-8070.9,-323.3,0,,
lane_route_20,4_1 clock tree with 47 clock gates moved into the slice of their sinks,6.5,0,-10.8,,,
lane_route_20,5_1 global route (0 overflow in 32 min; stopped by RSZ-3006 in the flow's slew repair; no database),,,,0,,
lane_route_21,5_1 global route (0 overflow in 32 min; flow's setup repair from -373.5 ps at -63.0 ps when recorded; hook not run),-63.0,,,0,,
lane_eco_04,6_0 ECO repairs and ECO detailed route on lane_route_25 (stopped: 26 M2 shorts after 11 stubborn-tile rounds),7.0,0.0,-22.9,,26,
lane_route_22,5_1 global route (failed: the flow's setup repair stopped with signal 11 on the rec_tready path),,,,0,,
lane_route_23,4_1 clock tree with gate copies in every slice of their registers,7.0,0.0,-7.6,,,
lane_route_23,5_1 global route (failed: DRT-9419 in the setup repair's parasitic update on the rec_tready path),,,,0,,
lane_route_24,5_1 global route (failed: ODB-0372 with the rec_tready path's nets held),,,,0,,
lane_route_25,5_1 global route with setup to rec_tready set aside for the repairs,-57.1,,-15.9,0,,
lane_route_25,5_2 detailed route (5 passes at 12 threads) and final report,-58.5,,-26.3,,0,
lane_eco_05,6_0 ECO repairs and retrying ECO route on lane_route_25 (attempt 2 ended by the kernel for memory at 33 violations; attempt 3 running at the stop),7.0,0.0,-22.9,,33,
lane_route_26,5_1 global route with the record port's reset copy (repairs at 30 ps margin),-109.6,-1078.0,-27.2,0,,
lane_route_26,5_2 detailed route (7 passes at 12 threads) and final report,-71.6,-2306.1,-22.6,,0,
