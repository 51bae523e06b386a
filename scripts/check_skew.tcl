# Clock skew across the hierarchy

source [file join [file dirname [info script]] check_flat_design.tcl]

set clock_name $::env(FLAT_CLOCK)
if {![llength [get_clocks -quiet $clock_name]]} {
  puts "check_skew: FAIL, no clock $clock_name"
  exit 1
}

# Name the group of a pin: the block copy that holds it, or the top
proc group_of {pin_name} {
  foreach {copy spef} $::block_copies {
    if {[string first "$copy/" $pin_name] == 0} {
      return $copy
    }
  }
  return $::env(FLAT_TOP)
}

# Collect the arrival of the clock at every register clock pin
# Late and early arrivals are kept apart, so the derates do not add to the spread.
set sinks 0
set other 0
set unclocked {}
array set late {}
array set early {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$clock_name ni $clocks} {
    incr other
    continue
  }
  set name [get_full_name $pin]
  set max_arrival [get_property $pin arrival_max_rise]
  set min_arrival [get_property $pin arrival_min_rise]
  if {$max_arrival eq "" || $min_arrival eq ""} {
    lappend unclocked $name
    continue
  }
  lappend late([group_of $name]) [list $max_arrival $name]
  lappend early([group_of $name]) [list $min_arrival $name]
  incr sinks
}
puts "check_skew: $sinks register clock pins on $clock_name, $other on other clocks"
if {[llength $unclocked]} {
  puts "check_skew: FAIL, [llength $unclocked] register clock pins without an arrival, first [lrange $unclocked 0 4]"
  exit 1
}
if {$sinks == 0} {
  puts "check_skew: FAIL, $clock_name reaches no register"
  exit 1
}

# Report each group and the whole hierarchy
set all_late {}
set all_early {}
puts [format "check_skew: %-12s %7s %9s %9s %9s" group pins "late min" "late max" spread]
foreach group [lsort [array names late]] {
  set sorted [lsort -real -index 0 $late($group)]
  set first [lindex $sorted 0 0]
  set last [lindex $sorted end 0]
  puts [format "check_skew: %-12s %7d %9.1f %9.1f %9.1f" $group [llength $sorted] $first $last [expr {$last - $first}]]
  lappend all_late {*}$late($group)
  lappend all_early {*}$early($group)
}
set sorted [lsort -real -index 0 $all_late]
lassign [lindex $sorted 0] first first_pin
lassign [lindex $sorted end] last last_pin
set skew [expr {$last - $first}]
set sorted_early [lsort -real -index 0 $all_early]
set early_skew [expr {[lindex $sorted_early end 0] - [lindex $sorted_early 0 0]}]
puts [format "check_skew: earliest %.1f ps at %s" $first $first_pin]
puts [format "check_skew: latest %.1f ps at %s" $last $last_pin]
puts [format "check_skew: spread of early arrivals %.1f ps" $early_skew]

# Judge the larger of the two spreads
set figure [expr {max($skew, $early_skew)}]
set limit $::env(FLAT_LIMIT_PS)
puts [format "FIGURE clock_skew_ps %s %.1f" $::env(FLAT_CORNER) $figure]
if {$figure <= $limit} {
  puts [format "check_skew: pass, %s skew %.1f ps at %s (at most %s ps)" $clock_name $figure $::env(FLAT_CORNER) $limit]
  exit 0
}
puts [format "check_skew: FAIL, %s skew %.1f ps at %s (at most %s ps)" $clock_name $figure $::env(FLAT_CORNER) $limit]
exit 1
