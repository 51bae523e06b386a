# Placed timing and cell report

# Load the libraries, the database and its constraints
if {[info exists ::env(PLATFORM_TCL)] && [file exists $::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report slack at each corner
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts [format "REPORT %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_tns
report_worst_slack -max
report_worst_slack -min

# Show the worst setup paths with their logic depth
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout} -digits 1

# Count cells by threshold flavour
set counts [dict create L 0 R 0 SL 0 other 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr total
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
puts "REPORT cells $total (no taps, no macros)"
dict for {flavour count} $counts {
  puts [format "REPORT flavour %-5s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
report_design_area
