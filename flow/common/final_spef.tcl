# Final parasitics at each corner

# Read the extracted parasitics for each corner. The stock report reads
# them once, which leaves the fast corner's hold a few ps off.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach name [sta::scenes] {
  read_spef -corner $name $spef
}

# Write one file a corner for the level above. The kit has a single set
# of extraction rules, so both corners share the one extraction.
foreach {name label} {slow SS fast FF} {
  file copy -force $spef $::env(RESULTS_DIR)/6_final_$label.spef
}

# Report slack on the extracted parasitics at each corner
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts [format "FINAL %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
