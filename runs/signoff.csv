name,figure,value
wla_lane,bench_ack_release_cycles,6
wla_lane,bench_flush_bytes_per_cycle,63.43
wla_lane,bench_grants_per_cycle,2
wla_lane,cell_area_um2,8744.49
wla_lane,core_area_um2,35633.3
wla_lane,die_area_um2,36501.8
wla_lane,excepted_endpoints,0
wla_lane,exceptions,7
wla_lane,hold_slack_ns,-0.019134
wla_lane,period_ns,0.943
wla_lane,power_mw,36.7156
wla_lane,setup_slack_ns,-0.071607
wla_lane,synth_cells,44397
wla_lane,timed_endpoints,101160
wla_lane,wire_length_um,498994
wla_top,bench_ack_release_cycles,6
wla_top,bench_flush_bytes_per_cycle,63.43
wla_top,bench_grants_per_cycle,2
wla_top,cell_area_um2,12506.4
wla_top,core_area_um2,287940
wla_top,die_area_um2,291587
wla_top,excepted_endpoints,880
wla_top,exceptions,16
wla_top,hold_slack_ns,-0.098005
wla_top,max_delays_ns,27.829
wla_top,period_ns,0.943
wla_top,power_mw,188.992
wla_top,setup_slack_ns,-0.555846
wla_top,synth_cells,47625
wla_top,timed_endpoints,131664
wla_top,wire_length_um,2.55614e+06
