# Flat timing across the hierarchy, one mode and one corner

source [file join [file dirname [info script]] check_flat_design.tcl]

set check $::env(FLAT_CHECK)
set label "$::env(FLAT_MODE) $::env(FLAT_CORNER) $check"

# Count registers that no clock reaches in this mode
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
if {$unclocked} {
  puts "check_flat_timing: note, $unclocked register clock pins have no clock in $::env(FLAT_MODE), their paths are not timed"
}

# Judge the settling of the test enables alone
# The mode's SDC bounds each enable from its port; only those paths count here.
if {$check eq "settle"} {
  set enables [get_ports -quiet $::env(FLAT_ENABLES)]
  if {[llength $enables] != [llength $::env(FLAT_ENABLES)]} {
    puts "check_flat_timing: FAIL, $label finds [llength $enables] of the ports $::env(FLAT_ENABLES)"
    exit 1
  }
  report_checks -from $enables -path_delay max -group_path_count $::env(FLAT_PATHS) -format end
  report_checks -from $enables -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  set paths [find_timing_paths -from $enables -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "check_flat_timing: FAIL, $label has no constrained path from $::env(FLAT_ENABLES)"
    exit 1
  }
  set worst ""
  set violations 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
    if {$slack < 0.0} {
      incr violations
    }
  }
  set arrival [get_property [lindex [get_property $worst_path points] end] arrival]
  set endpoint [get_full_name [get_property $worst_path endpoint]]
  puts [format "FIGURE settle_slack_ps %s %s %.1f" $::env(FLAT_MODE) $::env(FLAT_CORNER) $worst]
  puts [format "FIGURE settle_arrival_ps %s %s %.1f" $::env(FLAT_MODE) $::env(FLAT_CORNER) $arrival]
  set summary [format "%d endpoints, worst slack %.1f ps at %s (arrival %.1f ps), %d failing" \
    [llength $paths] $worst $endpoint $arrival $violations]
  if {$worst >= 0.0} {
    puts "check_flat_timing: pass, $label $summary"
    exit 0
  }
  puts "check_flat_timing: FAIL, $label $summary"
  exit 1
}

# Judge the skew between cfg_clk and core_clk that the layout tolerates
# The SDC carries a pin skew between the two clocks as uncertainty, so each
# direction of the skew tolerates that skew plus the worst slack of the
# checks that it erodes: cfg_clk early erodes hold from cfg_clk and setup
# into it, cfg_clk late the other two.
if {$check eq "pair"} {
  set clocks [get_clocks -quiet {cfg_clk core_clk}]
  if {[llength $clocks] != 2} {
    puts "check_flat_timing: FAIL, $label finds [llength $clocks] of the clocks cfg_clk and core_clk"
    exit 1
  }
  set worst {}
  foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    foreach delay {max min} {
      report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        puts "check_flat_timing: FAIL, $label has no $delay path from $from to $to"
        exit 1
      }
      set slack [get_property [lindex $paths 0] slack]
      dict set worst $from,$delay $slack
      puts [format "FIGURE pair_slack_ps %s %s %s_to_%s %s %.1f" $::env(FLAT_MODE) $::env(FLAT_CORNER) $from $to \
        [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  set skew $::env(FLAT_PIN_SKEW_PS)
  set early [expr {$skew + min([dict get $worst cfg_clk,min], [dict get $worst core_clk,max])}]
  set late [expr {$skew + min([dict get $worst cfg_clk,max], [dict get $worst core_clk,min])}]
  puts [format "FIGURE cfg_early_tolerance_ps %s %s %.1f" $::env(FLAT_MODE) $::env(FLAT_CORNER) $early]
  puts [format "FIGURE cfg_late_tolerance_ps %s %s %.1f" $::env(FLAT_MODE) $::env(FLAT_CORNER) $late]
  set summary [format "cfg_clk may come %.1f ps early and %.1f ps late against core_clk, %s ps stated" $early $late $skew]
  if {$early >= $skew && $late >= $skew} {
    puts "check_flat_timing: pass, $label $summary"
    exit 0
  }
  puts "check_flat_timing: FAIL, $label $summary"
  exit 1
}

# Report the worst endpoints and the worst path
set delay [expr {$check eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count $::env(FLAT_PATHS) -format end
report_checks -path_delay $delay -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_wns -$delay -digits 1
report_tns -$delay -digits 1

# Judge the worst slack
set worst [worst_slack -$delay]
set violations [sta::endpoint_violation_count $delay]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
if {$worst eq "" || ![string is double -strict $worst]} {
  puts "check_flat_timing: FAIL, $label has no constrained path"
  exit 1
}
puts [format "FIGURE %s_wns_ps %s %s %.1f" $check $::env(FLAT_MODE) $::env(FLAT_CORNER) $worst]
puts [format "FIGURE %s_tns_ps %s %s %.1f" $check $::env(FLAT_MODE) $::env(FLAT_CORNER) $total]
set summary [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $worst $total $violations]
if {$worst >= 0.0} {
  puts "check_flat_timing: pass, $label $summary"
  exit 0
}
puts "check_flat_timing: FAIL, $label $summary"
exit 1
