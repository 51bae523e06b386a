# Lane clock fixes after the tree

# Time the built tree on placement parasitics
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set ::lane_dbu [$block getDefUnits]

# Position of an instance pin in DBU
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Manhattan distance between two points in um
proc point_distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::lane_dbu)}]
}

# Give the far sinks of each clock leaf a leaf buffer of their own
# Some grant registers of the framer stood 45 um from their leaf buffer,
# in another pin channel of the SRAM row, and their clock wire went round
# the row (197 ps of slew at TT against 60, lane_signoff_02). Sinks over
# clock_reach from their leaf buffer are grouped from the farthest one, and
# each group gets a buffer beside the sink nearest its centre. The buffer
# hangs on the leaf's own input net, so it stands at the same level of the
# tree as the leaf.
set clock_reach 25.0
set group_reach 12.0
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set leaf [$driver getInst]
  set parent [[$leaf findITerm A] getNet]
  set from [pin_point $driver]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set point [pin_point $iterm]
    set distance [point_distance $from $point]
    if {$distance > $clock_reach} {
      lappend far [list $iterm {*}$point $distance]
    }
  }
  set far [lsort -real -decreasing -index 3 $far]
  while {[llength $far]} {
    set seed [lrange [lindex $far 0] 1 2]
    set group {}
    set rest {}
    foreach sink $far {
      if {[point_distance $seed [lrange $sink 1 2]] <= $group_reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set centre [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    set nearest [lindex $group 0]
    foreach sink $group {
      if {[point_distance $centre [lrange $sink 1 2]] < [point_distance $centre [lrange $nearest 1 2]]} {
        set nearest $sink
      }
    }
    set box [[[lindex $nearest 0] getInst] getBBox]
    set name "clock_leaf_$split"
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $parent
    puts [format "Clock leaf %s: %d sinks up to %.1f um from %s" $name [llength $group] \
      [lindex [lindex $group 0] 3] [$leaf getName]]
    incr split
  }
}
puts "Clock leaves: $split added for far sinks"
estimate_parasitics -placement

source flow/wla_lane/port_clocks.tcl

# Clock gate above a register clock pin, or nothing
proc clock_gate {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return $cell
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
}

# Delay the gated branches whose port registers run early
# The packer's xbo_data registers stood 47.4 ps before the mean at SS,
# behind the transfer gate, against 47.15 ps (lane_signoff_02). A buffer
# after the gate delays its whole branch. It stays where the worst port
# register comes nearer the mean. The target leaves 15 ps for the routed
# tree.
set skew_target [expr {0.05 * [get_property [get_clocks core_clk] period] - 15.0}]
set port_clocks [port_register_clocks]
set offsets [clock_offsets $port_clocks]
set early {}
dict for {pin offset} $offsets {
  if {$offset < -$skew_target} {
    set gate [clock_gate $pin]
    if {$gate ne ""} {
      dict lappend early [get_full_name $gate] $offset
    }
  }
}
set best [worst_offset $offsets]
puts [format "Port registers: %d, worst %.1f ps off the mean, target %.1f ps" \
  [llength $port_clocks] $best $skew_target]
set delayed 0
dict for {gate found} $early {
  set gated [get_nets -of_objects [get_pins $gate/GCLK]]
  set loads [get_pins -of_objects $gated -filter "direction==input"]
  set name "clock_delay_$delayed"
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12_ASAP7_75t_L] 0] -load_pins $loads \
    -buffer_name $name -net_name ${name}_net
  set buffer [$block findInst $name]
  foreach iterm [list [$buffer findITerm A] [$buffer findITerm Y]] {
    [$iterm getNet] setSigType CLOCK
  }
  estimate_parasitics -placement
  set worst [worst_offset [clock_offsets $port_clocks]]
  if {abs($worst) < abs($best) - 0.5} {
    puts [format "Clock gate %s: %d early port registers, delayed, worst port register %.1f ps" \
      $gate [llength $found] $worst]
    set best $worst
    incr delayed
  } else {
    # Take the buffer out again
    set branch [[$buffer findITerm Y] getNet]
    foreach iterm [$branch getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net $gated]
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
    estimate_parasitics -placement
    puts [format "Clock gate %s: %d early port registers, a buffer gave %.1f ps, removed" \
      $gate [llength $found] $worst]
  }
}
puts [format "Port registers: %d gated branches delayed, worst %.1f ps off the mean" $delayed $best]

source flow/common/cts_repair.tcl
