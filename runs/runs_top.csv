run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
wla_top_place_01,3_3 global placement,-419.0,-4100423,-148.2,0.0996,,130112
wla_top_place_01,3_4 placement buffering,-419.0,-4087513,-148.2,0.0996,,130185
wla_top_place_02,3_3 global placement,-568.9,-4361018,-148.3,0.0998,,129648
wla_top_place_03,3_4 placement resizing (placed lane views; GPL_TIMING_DRIVEN=0),-1934.8,-2540061,-1009.1,,,153037
wla_top_place_04,3_4 placement resizing (dff map; views after lane CTS; GPL_TIMING_DRIVEN=0),-1345.3,-801291,,,,
wla_top_place_05,3_3 global placement (stopped: RSZ-2008 on port buffers),,,,,,
wla_top_place_06,3_4 placement resizing (reduced RTL; views after lane CTS; chains stitched; 3_5 stopped DPL-0036),-458.3,-513316,39.6,,,
wla_top_place_07,3_5 detailed placement (lane fences; stopped DPL-0036 on 59 cells),,,,,,
wla_top_place_08,3_4 placement resizing (fences end 24 rows under lanes; 3_5 stopped on one repeater),-511.0,-810177,39.4,,,
wla_top_place_09,3_5 detailed placement (release registers at pins; keep-out lifted before resizing),-538.3,-441953,39.8,,,
wla_top_place_10,3_5 detailed placement (only pure release port registers at pins),-408.6,-437266,39.7,,,
wla_top_place_11,3_5 detailed placement (release port stage at the pins; worst path group_taken to the commit FIFO pointers),-573.5,-420503,36.2,,,
top_cts_01,4_1 clock tree (stock builder; stopped in repair),-5458.0,,-889.9,,,
wla_top_place_12,3_5 detailed placement (release credit loop; crossbar bus from head registers; worst path lane 3 xbo_valid into lane 0's arbiter copy),-510.6,-254429,39.7,,,
wla_top_grt_01,5_1 global route study on wla_top_place_12 (two congestion rounds; resistance-aware),-810.0,-723573,,772611,,
top_cts_02,4_1 clock tree (own trunk; repair stopped on RSZ-3017),-2228.5,,-56.3,,,
wla_top_place_13,3_5 detailed placement (flush gather at the egress; lane pitch on the M5 grid),-427.3,-262924,39.5,,,
wla_top_place_14,3_5 detailed placement trial (crossbar free; held cells; RTL d99e8a9),-600.3,-190327,,,,
wla_top_place_15,3_5 detailed placement (one crossbar arbiter; tail-loop region; commit FIFO input stage),-482.7,-99577,-80.9,,,
wla_top_place_16,3_5 detailed placement (crossbar region at the centre),-509.9,-91834,-70.7,,,
wla_top_place_17,3_5 detailed placement (shorter arbiter and reservation logic; arbiter packed),-352.5,-119657,-81.7,,,
wla_top_place_18,3_5 detailed placement (crossbar region at full band height; scan order by slices),-991.5,-69283,-65.4,,,
wla_top_place_19,3_5 detailed placement (crossbar region above the flush gather; tail loop east),-437.0,-47276,-64.3,,,
wla_top_place_20,3_5 detailed placement (flush control registers held together; scan_en bounded in the flow),-160.4,-14600,-62.0,,,
wla_top_grt_02,global route study of wla_top_place_19 (8 rounds),,,,62313,,
wla_top_place_21,3_5 detailed placement (99.9 um band; 1208 x 241.38 um outline; regions sized by fill),-1392.8,-43678,-53.2,,,
wla_top_cts_03,4_1 clock tree and repair on wla_top_place_21 (stopped on DPL-0033),-933.9,-82376,-26.9,,,
wla_top_place_22,3_5 detailed placement trial (commit-FIFO SRAMs under lane 3 in the taller band),-209.1,-21547,-52.5,,,
wla_top_place_23,3_5 detailed placement (taller band; SRAMs under lane 3; commit FIFO MBIST copy held),-362.5,-77494,-52.6,,,
wla_top_grt_03,global route study of wla_top_place_23 (8 rounds),,,,260,,
wla_top_place_24,3_5 detailed placement trial (flush sequencer's length queue in the held block),-349.0,-79548,-54.4,,,
wla_top_cts_04,4_1 clock tree and repair on wla_top_place_23,-219.3,-136993,-25.1,,,
wla_top_grt_04,5_1 global route after wla_top_cts_04 (stopped in round 6 of 60; clock nets of the gather's slot gates over M6),,,,324754,,
wla_top_place_25,3_5 detailed placement on the routed lane's views (commit 9dc80fd),-241.5,-18208,-56.1,,,
wla_top_cts_05,4_1 clock tree and repair on wla_top_place_25 (no tree NDR),-209.4,-151763,4.7,,,
wla_top_grt_05,5_1 global route after wla_top_cts_05 (20 rounds; clock on M4 to M7 without NDR),,,,3584,,
wla_top_place_25,3_5 detailed placement again with the new scan stitch (commit 938ce5a; wla_top_cts_06),-132.1,-17524,-56.4,,,
wla_top_cts_06,4_1 clock tree and repair after the new scan stitch (commit 938ce5a),-199.7,-155887,4.0,,,
wla_top_grt_06,5_1 global route after wla_top_cts_06 (M4 and M6 at 0.1; no repair after global route),-813.5,-591822,-58.7,0,,
wla_top_eco_01,6_0 ECO repair trial on 5_1_grt with global-route parasitics (scan_en masked; stopped on its detour check),-278.1,-240314,-1.0,,,
wla_top_place_26,3_5 detailed placement with shallower flush sequencer and release control (routed lane views),-216.2,-5466,-58.3,,,
wla_top_place_27,3_5 detailed placement with the watermark copy off the start load and the gather's release per lane (routed lane views),-316.7,-18108,-57.6,,,
wla_top_place_28,3_5 detailed placement with the watermark copy off the core reset (routed lane views),-151.5,-12953,-56.3,,,
wla_top_route_01,5_2 detailed route after wla_top_grt_06 (stopped in pass 7; 3753 left in the arbiter block),,,,,3753,
wla_top_place_29,3_5 detailed placement with the shallower control and the arbiter at quarter density (commit 28d0c69),-294.8,-86935,-58.8,,,
wla_top_cts_07,4_1 clock tree and repair on wla_top_place_29,-330.3,-294040,3.0,,,
wla_top_grt_07,5_1 global route after wla_top_cts_07 (stopped in round 9; about 1450 overflow at round 5),,,,1450,,
wla_top_place_30,3_5 detailed placement with four destination select registers (commit e35a71b),-223.1,-41989,-60.5,,,
wla_top_cts_08,4_1 clock tree and repair on wla_top_place_30,-262.7,-88271,2.5,,,
wla_top_grt_08,5_1 global route after wla_top_cts_08 (no repair),-386.9,-265714,-72.0,0,,
wla_top_route_02,5_2 detailed route of wla_top_grt_08 (14 passes),,,,,0,
wla_top_final_01,6 final on wla_top_route_02 (extracted),-555.8,-507925,-98.0,,0,
wla_top_eco_02,6_0 ECO repair on wla_top_final_01 (stopped in incremental global route after 93 min),-243.9,-253058,11.4,,,
wla_top_place_31,3_5 detailed placement failed as the crossbar region grown by a bus register overlapped the tail loop's (-189.4 ps on the database it left),,,,,,
wla_top_place_32,3_5 detailed placement with the control unit's selects moved ahead (working tree on 710b38f),-387.1,-74939,-61.0,,,159755
wla_top_place_33,3_5 detailed placement with the crossbar's late valid at D pins and credits without grant (RTL of 710b38f and the crossbar change),-327.6,-54738,-60.8,,,159533
wla_top_place_34,3_5 detailed placement with the commit FIFO's bypass flag registered (working tree on 710b38f),-231.2,-25213,-58.9,,,159590
wla_top_cts_09,4_1 clock tree on wla_top_place_30 with the balance target at the lane's middle (trial),-280.2,-32024,-25.5,,,
wla_top_place_35,3_5 detailed placement with the crossbar and control RTL changes together,-215.3,-39633,-58.7,,,
wla_top_cts_10,4_1 clock tree and repair on wla_top_place_35 with the balance target at the lane's middle,-225.8,-38425,-24.2,,,
wla_top_grt_10,5_1 global route after wla_top_cts_10 (no repair),-426.1,-198685,-32.4,0,,
wla_top_place_36,3_5 detailed placement with setup repair before legalization (global placement of wla_top_place_35),-204.9,-19357,-58.5,,,159624
wla_top_place_37,3_5 detailed placement with new cells kept in their regions (global placement of wla_top_place_35),-187.6,-17965,-58.3,,,159619
wla_top_place_38,3_5 detailed placement with setup repair and new cells kept in their regions (global placement of wla_top_place_35),-8.0,-9,-58.3,,,159624
wla_top_place_39,3_5 detailed placement from synthesis with setup repair and region membership (RTL of dfd72e0),-1.7,-2,-56.8,,,159668
wla_top_cts_11,4_1 clock tree and repair on wla_top_place_39 with new cells kept in their regions,-257.4,-10463,-20.4,,,
wla_top_grt_11,5_1 global route after wla_top_cts_11 (no repair),-335.1,-87703,-15.0,0,,
wla_top_place_40,3_5 detailed placement from synthesis with the gather's enables from registers and a 100 ps repair margin (RTL of 244a3dc),0.0,0,-58.1,,,159704
wla_top_grt_12,5_1 global route by resistance (critical nets 10%) after wla_top_cts_11,-67.8,-8443,-13.6,0,,
wla_top_cts_12,4_1 clock tree and repair on wla_top_place_40,-64.7,-546,-22.1,,,
wla_top_grt_13,5_1 global route by resistance after wla_top_cts_12 (failed: overflow 13 after 20 rounds stopped the incremental route),,,,13,,
wla_top_grt_14,5_1 global route by resistance after wla_top_cts_12 with 40 rounds (failed: overflow 16),,,,16,,
wla_top_place_41,3_5 detailed placement on the lane's clock-tree views (RTL of the port resets, MBIST refusal and whole-LSN release; tree stage crashed on tap_tck),-163.8,-11935,37.1,,,
wla_top_place_42,3_5 detailed placement with port buffers at their pins (RTL of 42a447f; lane views of lane_route_18),-89.7,-659,39.8,,,
wla_top_place_42,4_1 clock tree and repair,-142.7,-10803,-77.0,,,
wla_top_place_43,3_5 detailed placement (RTL of 9b8bad2; port buffers at pins; 40 register file outputs held; lane views of lane_route_19),-10.8,-10.8,39.7,,,
wla_top_place_43,4_1 clock tree and repair,-113.1,-3180,-26.1,,,
wla_top_place_43,5_1 global route (no repair after it),-265.8,-81969,-32.6,0,,
wla_top_place_44,3_5 detailed placement (8 handshake registers held),-177.8,-416,39.6,,,
wla_top_place_45,3_5 detailed placement (tag selects held with the group registers; scan chains end at their pins),-20.5,-130.5,39.4,,,
wla_top_place_45,4_1 clock tree and repair,-259.4,-36339.5,-28.5,,,
wla_top_place_46,3_5 detailed placement (commit FIFO head registers held at the FIFO),-105.4,-1660.9,39.6,,,
wla_top_place_46,4_1 clock tree and repair,-177.9,-20694.6,-27.9,,,
wla_top_place_46,5_1 global route (no repair after it),-298.7,-114722.8,-71.0,0,,162260
wla_top_grt_15,5_1 global route by resistance (least-slack 10% of the nets) on the tree of wla_top_place_46,-174.9,-16926.1,-20.6,0,,
wla_top_grt_16,5_1 global route by resistance (least-slack 5% of the nets) on the tree of wla_top_place_46,-175.3,-16127.8,-19.6,0,,
wla_top_cts_13,4_1 clock tree and repair from synthesis on the lane views of lane_route_25 (5b3540f),-182.9,-127229.9,-23.1,,,
wla_top_grt_17,5_1 global route by resistance on the lane views of lane_route_25 (failed: GRT-0116 on 2 of overflow in the flow's incremental route),,,,2,,
wla_top_grt_18,5_1 global route with the flow's repair after it on the tree of wla_top_place_46 (no route by resistance),-274.4,-60479.4,-27.1,0,,
wla_top_grt_19,5_1 global route by resistance (failed: EST-0005 after the incremental route ended with its overflow),,,,2,,
wla_top_grt_20,5_1 global route by resistance (failed: EST-0005 after the antenna step with 2 of overflow),,,,2,,
wla_top_grt_21,5_1 global route by resistance on the tree of wla_top_cts_13 (lane views of lane_route_25),-306.1,-196347.0,-17.0,2,,
wla_top_route_03,5_2 detailed route of wla_top_grt_21 (one M4 spacing violation left at lane 2),,,,,1,
wla_top_final_02,6 final on wla_top_route_03 (extracted),-477.2,-381821,-38.8,,1,
wla_top_grt_22,5_1 global route of the RTL with the port reset copies (lane views of lane_route_26 after its tree),-212.7,-8763.4,-24.0,0,,
wla_top_grt_23,5_1 global route of the RTL with the port reset copies (views of the routed lane_route_26),-96.4,-18737.4,-13.2,0,,
