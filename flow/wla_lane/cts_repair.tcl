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

# Driver of a net, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Gate or port above a clock buffer, and the number of buffers between
proc clock_root {inst} {
  set depth 0
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list port $depth]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [list [expr {$driver eq "" ? "port" : [[$driver getInst] getName]}] $depth]
    }
    set inst [$driver getInst]
    incr depth
  }
}

# Register clock pins on a net
proc register_clocks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Collect the leaf buffers by tree and depth
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set count [llength [register_clocks $net]]
  if {!$count} {
    continue
  }
  lassign [clock_root [$driver getInst]] root depth
  dict set leaves [[$driver getInst] getName] [list "$root,$depth" [pin_point $driver] $count]
}

# Nearest other leaf of the same tree and depth to a point
proc nearest_leaf {leaves name point} {
  set key [lindex [dict get $leaves $name] 0]
  set best ""
  set best_distance 1e9
  dict for {other entry} $leaves {
    lassign $entry other_key other_point
    if {$other eq $name || $other_key ne $key} {
      continue
    }
    set distance [point_distance $point $other_point]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Give the far sinks of each clock leaf a nearer leaf
# Some grant registers of the framer stood 45 um from their leaf buffer,
# in another pin channel of the SRAM row, and their clock wire went round
# the row (197 ps of slew at TT against 60, lane_signoff_02). Sinks over
# clock_reach from their leaf buffer are grouped from the farthest one.
# A group moves to the nearest leaf of the same tree and depth when that
# leaf is within reach. Otherwise it gets a buffer beside the sink nearest
# its centre, hung on that nearest leaf's input net. Hung on its own
# leaf's input net, as before, such a buffer stretched the snapshot trees'
# upper nets to 80 to 120 um, which on global routes took up to 153 ps and
# 469 ps of slew and clocked those registers up to 160 ps after the mean
# (lane_route_13).
set clock_reach 25.0
set group_reach 12.0
set leaf_limit 24
set split 0
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![dict exists $leaves [[$driver getInst] getName]]} {
    continue
  }
  set leaf [$driver getInst]
  set from [pin_point $driver]
  set far {}
  foreach iterm [register_clocks $net] {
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
    lassign [nearest_leaf $leaves [$leaf getName] $centre] other distance

    # Move the group to a leaf within reach
    if {$other ne ""} {
      lassign [dict get $leaves $other] key other_point count
      set reach 0.0
      foreach sink $group {
        set reach [expr {max($reach, [point_distance $other_point [lrange $sink 1 2]])}]
      }
      if {$reach <= $clock_reach && $count + [llength $group] <= $leaf_limit} {
        set target [[[$block findInst $other] findITerm Y] getNet]
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $target
        }
        dict set leaves $other [list $key $other_point [expr {$count + [llength $group]}]]
        puts [format "Clock leaf %s: %d sinks moved from %s, %.1f um at most" $other [llength $group] \
          [$leaf getName] $reach]
        incr moved [llength $group]
        continue
      }
    }

    # Otherwise add a leaf beside the group
    set parent [[$leaf findITerm A] getNet]
    if {$other ne "" && $distance < [point_distance $from $centre]} {
      set parent [[[$block findInst $other] findITerm A] getNet]
    }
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
    puts [format "Clock leaf %s: %d sinks up to %.1f um from %s, on the input of %s" $name [llength $group] \
      [lindex [lindex $group 0] 3] [$leaf getName] [[[net_driver $parent] getInst] getName]]
    incr split
  }
}
puts "Clock leaves: $moved far sinks moved to other leaves, $split leaves added"
estimate_parasitics -placement

# Drive each SRAM clock pin from a gate sized for its slew
# An ICGx1 drove the 25 fF SRAM clock pin at 290 to 343 ps of slew at SS
# (lane_route_12). Each gate goes beside its SRAM's clock pin and is sized,
# from ICGx2 up, until the pin's slew is under sram_slew at SS.
set sram_slew 50.0
set gate_sizes {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R \
  ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set gate [[net_driver [[$inst findITerm clk] getNet]] getInst]
  dict set sram_clocks [get_full_name $pin] [list [$gate getName] [get_property $pin arrival_max_rise] 0]

  # Place the gate beside the pin, off the macro
  set point [pin_point [$inst findITerm clk]]
  set box [$inst getBBox]
  if {[lindex $point 0] - [$box xMin] < [$box xMax] - [lindex $point 0]} {
    set x [expr {[$box xMin] - [[$gate getMaster] getWidth] - 2 * $::lane_dbu}]
  } else {
    set x [expr {[$box xMax] + 2 * $::lane_dbu}]
  }
  $gate setLocation $x [lindex $point 1]
  $gate setPlacementStatus PLACED
  replace_cell [get_cells [$gate getName]] [lindex [get_lib_cells */[lindex $gate_sizes 0]] 0]
}
estimate_parasitics -placement
for {set round 1} {$round < [llength $gate_sizes]} {incr round} {
  set resized 0
  dict for {name entry} $sram_clocks {
    lassign $entry gate before size
    if {[get_property [get_pins $name] slew_max] <= $sram_slew || $size + 1 >= [llength $gate_sizes]} {
      continue
    }
    incr size
    replace_cell [get_cells $gate] [lindex [get_lib_cells */[lindex $gate_sizes $size]] 0]
    dict set sram_clocks $name [list $gate $before $size]
    incr resized
  }
  if {!$resized} {
    break
  }
  estimate_parasitics -placement
}

# Delay each gate until its SRAM is clocked as late as before
# A stronger gate alone clocked the SRAMs about 100 ps earlier, and the
# write paths into them went to -120 ps, because they rely on the ICGx1's
# arrival (lane_route_13). BUFx2 delay buffers ahead of the gate's clock
# input bring the arrival back to within half a buffer (delay_step, about
# 25 ps at SS). The SRAMs of position 0 are left sram_lead earlier, because
# their read data passes all four beat links of the flush read link. On
# global routes their read paths set the worst setup (-28.5 ps in
# lane_route_12, -77.8 ps in lane_route_13) while their write paths kept
# 35 to 69 ps.
set sram_lead 30.0
set delay_step 25.0
set delay_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set delays 0
for {set round 0} {$round < 10} {incr round} {
  set added 0
  dict for {name entry} $sram_clocks {
    lassign $entry gate before
    set target [expr {$before - ([regexp {g_position\\?\[0\\?\]} $name] ? $sram_lead : 0.0)}]
    if {[get_property [get_pins $name] arrival_max_rise] >= $target - $delay_step / 2} {
      continue
    }
    set box [[$block findInst $gate] getBBox]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $gate/CLK] \
      -buffer_name sram_clock_delay_$delays -net_name sram_clock_delay_net_$delays \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]]
    set buffer [sta::sta_to_db_inst $buffer]
    foreach iterm [list [$buffer findITerm A] [$buffer findITerm Y]] {
      [$iterm getNet] setSigType CLOCK
    }
    incr delays
    incr added
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
dict for {name entry} $sram_clocks {
  lassign $entry gate before
  set pin [get_pins $name]
  puts [format "SRAM clock %s: %s, arrival %.1f ps, was %.1f ps, slew %.1f ps" $name \
    [get_property [get_cells $gate] ref_name] [get_property $pin arrival_max_rise] $before [get_property $pin slew_max]]
}
puts "SRAM clocks: [dict size $sram_clocks] gates sized, $delays delay buffers"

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
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12_ASAP7_75t_L] 0] -load_pins $loads \
    -buffer_name $name -net_name ${name}_net]
  set buffer [sta::sta_to_db_inst $buffer]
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
