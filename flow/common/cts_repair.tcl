# Timing repair after the clock tree

# Set the port budgets again against the built tree. SDC_FILE is gone at
# this stage, so the path comes under a name of its own.
set ::clock_tree_built 1
source $::env(WLA_SDC_FILE)
estimate_parasitics -placement

# Report the tree at each corner
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts [format "CTS %s before repair: setup WNS %.1f ps, hold WNS %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_clock_skew -setup
report_clock_skew -hold

# Free the hold buffers (HB*) that the platform bars with the other weak
# cells. The SRAM inputs need about 50 ps of hold at every corner, which
# takes four or five plain buffers each.
unset_dont_use [get_lib_cells */HB*]

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the result at each corner
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts [format "CTS %s after repair: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
