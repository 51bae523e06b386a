# Placed top timing report

set report [file join $::env(WORK_HOME) place_report.txt]
set out [open $report w]
proc note {out line} {
  puts $line
  puts $out $line
}

# Report slack, in ps
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
note $out [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $tns $hold]

# Find the register paths that cross the strip
# A path counts when its start and end lie more than half the die width apart. Paths from
# ports are left out, since scan_en and test_mode reach every flop and are buffered later.
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
proc pin_x {pin} {
  set object [[ord::get_db_block] findBTerm [get_full_name $pin]]
  if {$object eq "NULL"} {
    set object [sta::sta_to_db_pin $pin]
  }
  set box [$object getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set crossing {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]]} {
    continue
  }
  set span [expr {abs([pin_x $end] - [pin_x $start])}]
  if {$span > $die_width / 2} {
    lappend crossing [list [expr {[$path slack] * 1e12}] [expr {[$path data_arrival_time] * 1e12}] $span \
      [get_full_name $start] [get_full_name $end]]
  }
}
note $out "register paths across more than half the strip: [llength $crossing]"
note $out [format "%10s %10s %8s  %s" "slack ps" "arrival" "span um" "start -> end"]
foreach item [lrange [lsort -real -index 0 $crossing] 0 14] {
  lassign $item slack arrival span start end
  note $out [format "%10.1f %10.1f %8.1f  %s -> %s" $slack $arrival $span $start $end]
}

# Report the worst crossing path in full
if {[llength $crossing]} {
  set worst [lindex [lsort -real -index 0 $crossing] 0]
  set from [lindex $worst 3]
  set from [expr {[llength [get_ports -quiet $from]] ? [get_ports $from] : [get_pins $from]}]
  set to [lindex $worst 4]
  set to [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to]}]
  report_checks -path_delay max -from $from -to $to -fields {capacitance slew fanout} -digits 1
}

# Count the nets that span the band's centre line
# Each one needs an M4 or M6 track at the centre, against the tracks the band offers.
set block [ord::get_db_block]
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set spanning 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      if {$x < $centre} { set west 1 } else { set east 1 }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] < $centre} { set west 1 } else { set east 1 }
  }
  if {$west && $east} {
    incr spanning
  }
}
note $out "nets spanning the centre line: $spanning"
close $out
