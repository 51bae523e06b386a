# Lane ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/hold_pads.tcl

# Read the routed lane with the current constraints
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(WLA_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Read the extracted parasitics at each corner
foreach name [sta::scenes] {
  log_cmd read_spef -corner $name $::env(ECO_SPEF)
}

# Estimate only the nets that the repairs touch
# A full estimate_parasitics replaces the extracted parasitics of every
# net, and the placement estimate sees 37 slew misses where the extraction
# has 390 (lane_signoff_01). Untouched nets keep their SPEF this way.
est::set_parasitics_src placement

set block [ord::get_db_block]

# Slew targets of the repairs
# The SDC limits slew to 200 ps, and sign-off holds register and macro
# clock pins to 60 ps at the typical corner, which is about 60 ps at SS on
# these wires. New wires are estimated from placement until they are
# routed, so the repairs aim lower.
set slew_target 170.0
set clock_slew_target 50.0

# Register and macro clock pins over a slew, by net
proc slow_clock_pins {target} {
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $target} {
      dict lappend found [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $found
}

# Report slack and slew at each corner
proc report_eco {stage} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "ECO %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set clock_pins 0
  dict for {net pins} [slow_clock_pins $::clock_slew_target] {
    incr clock_pins [llength $pins]
  }
  puts "ECO $stage: [sta::max_slew_violation_count] pins over the slew limit,\
    $clock_pins clock pins over $::clock_slew_target ps"
}
report_eco start

# Free the hold cells and set the routing layers as global routing did
source flow/common/grt_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Take out the fillers and start tracking the nets that change
remove_fillers
log_cmd global_route -start_incremental

# Keep each cell's master and pin connections, to find what the repairs change
proc cell_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [cell_pins $inst]]
}

# Pins and output ports over the slew target, worst first, each with its net
proc slew_pins {target} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew > $target} {
      lappend found [list $pin $slew [get_nets -of_objects $pin]]
    }
  }
  foreach port [get_ports -filter "direction==output"] {
    set pin [sta::get_port_pin $port]
    set slew [get_property $pin slew_max]
    if {$slew > $target} {
      lappend found [list $pin $slew [get_nets [get_full_name $port]]]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

# Loads of a net, output ports among them
proc net_loads {net} {
  set loads [get_pins -of_objects $net -filter "direction==input"]
  foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
    lappend loads [sta::get_port_pin $port]
  }
  return $loads
}

# Centre of a list of pins in DBU
proc pins_centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
      incr x $px
      incr y $py
    }
  }
  set count [llength $pins]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Manhattan distance between two points
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($bx - $ax) + abs($by - $ay)}]
}

# Length of a rectilinear spanning tree over some points
proc tree_length {points {metric distance}} {
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set reach [lrepeat $count Inf]
  lset reach 0 0
  set joined [lrepeat $count 0]
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $joined $i] && ($best < 0 || [lindex $reach $i] < [lindex $reach $best])} {
        set best $i
      }
    }
    lset joined $best 1
    set total [expr {$total + [lindex $reach $best]}]
    set point [lindex $points $best]
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $joined $i]} {
        set length [$metric $point [lindex $points $i]]
        if {$length < [lindex $reach $i]} {
          lset reach $i $length
        }
      }
    }
  }
  return $total
}

# Group the far loads of a net by position
# A buffer placed from the net's old wire went round the far side of the
# wire's box, which holds every load of the net, and one buffer served
# loads on both sides of its driver (lane_eco_02). Each group now starts
# at the load farthest from the driver and takes the loads within
# group_reach of it, while a spanning tree from the group's centre stays
# within group_length, so that the buffer's own wire stays short.
set dbu [$block getDbUnitsPerMicron]
set group_reach [expr {20 * $dbu}]
set group_length [expr {25 * $dbu}]
proc load_groups {from loads} {
  set entries {}
  foreach load $loads {
    set point [pins_centre [list $load]]
    lappend entries [list $load $point [distance $from $point]]
  }
  set groups {}
  while {[llength $entries]} {
    set entries [lsort -integer -decreasing -index 2 $entries]
    set seed [lindex $entries 0 1]
    set members [list [lindex $entries 0]]
    set nearest {}
    foreach entry [lrange $entries 1 end] {
      lappend nearest [list {*}$entry [distance $seed [lindex $entry 1]]]
    }
    set rest {}
    foreach entry [lsort -integer -index 3 $nearest] {
      set trial [concat $members [list [lrange $entry 0 2]]]
      set points [lmap member $trial {lindex $member 1}]
      if {[lindex $entry 3] > $::group_reach || \
          [tree_length [list [points_centre $points] {*}$points]] > $::group_length} {
        lappend rest [lrange $entry 0 2]
        continue
      }
      set members $trial
    }
    lappend groups [lmap member $members {lindex $member 0}]
    set entries $rest
  }
  return $groups
}

# Centre of a list of points
proc points_centre {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    incr x $px
    incr y $py
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Point for a group's buffer, at its centre and drawn back towards the
# driver by half the group's spread, at most 5 um
proc group_point {from loads} {
  set centre [pins_centre $loads]
  set spread 0
  foreach load $loads {
    incr spread [distance $centre [pins_centre [list $load]]]
  }
  set back [expr {min($spread / (2.0 * [llength $loads]), 5.0 * $::dbu)}]
  set length [distance $from $centre]
  if {$length == 0} {
    return $centre
  }
  set fraction [expr {min($back / $length, 1.0)}]
  lassign $centre cx cy
  lassign $from fx fy
  return [list [expr {round($cx + $fraction * ($fx - $cx))}] [expr {round($cy + $fraction * ($fy - $cy))}]]
}

# SRAM boxes with the rows' keep-out around them, in DBU
set keep_out [expr {round(2.0 * $dbu)}]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
      [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
proc on_sram {point} {
  lassign $point x y
  foreach box $::sram_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return $box
    }
  }
  return {}
}

# Move a point off the SRAMs to the nearest row outside, on the loads' side
# The legalizer would otherwise take a buffer that falls on a macro to any
# free site around it, on the far side of the SRAM too. The side is the
# one on which the loads' centre lies farthest out.
proc off_sram {point toward} {
  set box [on_sram $point]
  if {![llength $box]} {
    return $point
  }
  lassign $point x y
  lassign $toward tx ty
  lassign $box left bottom right top
  set sides [list \
    [list [expr {$ty - $top}] $x [expr {$top + $::row_height / 2}]] \
    [list [expr {$bottom - $ty}] $x [expr {$bottom - $::row_height / 2}]] \
    [list [expr {$tx - $right}] [expr {$right + $::site_width}] $y] \
    [list [expr {$left - $tx}] [expr {$left - $::site_width}] $y]]
  foreach side [lsort -integer -decreasing -index 0 $sides] {
    set moved [lrange $side 1 2]
    if {![llength [on_sram $moved]]} {
      return $moved
    }
  }
  return $point
}

# Put a buffer before some loads of a net, at a point given in DBU
set ::eco_buffer_count 0
proc buffer_loads {cell loads point} {
  set name eco_buffer_$::eco_buffer_count
  set net_name eco_net_$::eco_buffer_count
  incr ::eco_buffer_count
  set point [off_sram $point [pins_centre $loads]]
  lassign $point x y
  set inst [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $loads \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -buffer_name $name -net_name $net_name]
  return [get_full_name $inst]
}

# Buffer the SRAM clocks beside the macro pins
# Each SRAM's ICGx1 drove the macro's clock pin of 25 fF with 382 to
# 387 ps of slew at SS (lane_signoff_01). A stronger gate or a buffer
# alone clocks the SRAM up to 95 ps earlier, which its input paths were
# not timed for, so a hold cell ahead of the buffer can give back part of
# the delay. The choice keeps the most slack on the SRAM's input setup
# and hold and on the setup of the paths that its outputs start.
proc sram_slack {macro} {
  set worst 1e9
  foreach pin [get_pins [get_full_name $macro]/* -filter "direction==input"] {
    foreach side {slack_max slack_min} {
      set slack [get_property $pin $side]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  foreach pin [get_pins [get_full_name $macro]/* -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set slack [get_property $load slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set sram_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_delays {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [get_cells [$inst getName]]
  set clock_pin [get_pins [get_full_name $macro]/clk]
  set before [get_property $clock_pin slew_max]
  if {$before <= $clock_slew_target} {
    continue
  }
  set buffer [buffer_loads [lindex $sram_buffers 0] [list $clock_pin] [pins_centre [list $clock_pin]]]
  foreach cell $sram_buffers {
    replace_cell [get_cells $buffer] [lindex [get_lib_cells */$cell] 0]
    if {[get_property $clock_pin slew_max] <= $clock_slew_target} {
      break
    }
  }
  set buffer_input [get_pins $buffer/A]
  set gate_output [lindex [get_pins -of_objects [get_nets -of_objects $buffer_input] -filter "direction==output"] 0]
  set best none
  set best_slack [sram_slack $macro]
  set delay [buffer_loads [lindex $sram_delays 0] [list $buffer_input] [pins_centre [list $gate_output]]]
  foreach cell $sram_delays {
    replace_cell [get_cells $delay] [lindex [get_lib_cells */$cell] 0]
    set slack [sram_slack $macro]
    if {$slack > $best_slack} {
      set best $cell
      set best_slack $slack
    }
  }
  if {$best eq "none"} {
    remove_buffers [get_full_name [get_cells $delay]]
  } else {
    replace_cell [get_cells $delay] [lindex [get_lib_cells */$best] 0]
  }
  puts [format "SRAM %s: clock slew %.1f to %.1f ps through %s and %s, worst slack %.1f ps" [get_full_name $macro] \
    $before [get_property $clock_pin slew_max] $best [get_property [get_cells $buffer] ref_name] $best_slack]
}
report_eco sram_clocks

# Clock pins of the registers at the ports
proc port_register_clocks {} {
  set cells {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {![get_property $pin is_port]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  # The launch path starts at the clock port, so take its first register
  foreach path [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1000000] {
    foreach pin [[$path path] pins] {
      if {![get_property $pin is_port] && [regexp {^(S?DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
        break
      }
    }
  }
  set pins {}
  foreach name [lsort -unique $cells] {
    set clock [get_pins -quiet $name/CLK]
    if {$clock ne ""} {
      lappend pins $clock
    }
  }
  return $pins
}

# Largest offset of each clock pin from the mean arrival over the corners, in ps
proc clock_offsets {clock pins} {
  lassign [::clock_arrival::measure $clock] name arrivals means
  set offsets {}
  foreach pin $pins {
    if {![dict exists $arrivals $pin]} {
      continue
    }
    set worst 0.0
    dict for {corner time} [dict get $arrivals $pin] {
      set offset [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    dict set offsets $pin $worst
  }
  return $offsets
}

# Bring the port registers nearer the mean clock arrival
# Sign-off allows a port register 5% of the period off the mean, and the
# repairs aim 8 ps inside that. The packer's xbo_data registers came
# 63.6 ps after the mean at SS (lane_signoff_01), behind a branch that fans
# out from a buffer 83 um west of its last leaf.
set skew_limit [expr {0.05 * [get_property [get_clocks core_clk] period] - 8.0}]
set port_clocks [port_register_clocks]
proc worst_offset {offsets} {
  set worst 0.0
  dict for {pin offset} $offsets {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}
proc clock_driver {pin} {
  return [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]]
}

# Move late registers that hang far off their leaf to a sibling leaf beside them
# Sibling leaves hang on the same net, so they carry the same gated clock.
set late {}
dict for {pin offset} [clock_offsets core_clk $port_clocks] {
  if {$offset > $skew_limit} {
    lappend late $pin
  }
}
puts "Port registers: [llength $port_clocks], [llength $late] late by over $skew_limit ps"
foreach pin $late {
  set leaf [clock_driver $pin]
  set leaf_input [get_pins -quiet [get_full_name $leaf]/A]
  if {$leaf_input eq ""} {
    continue
  }
  set parent_net [get_nets -of_objects $leaf_input]
  lassign [pins_centre [list $pin]] x y
  lassign [pins_centre [list [get_pins [get_full_name $leaf]/Y]]] leaf_x leaf_y
  if {abs($x - $leaf_x) + abs($y - $leaf_y) < 15000} {
    continue
  }
  set nearest {}
  set nearest_distance 5000
  foreach sibling [get_pins -of_objects $parent_net -filter "direction==input"] {
    set cell [get_cells -of_objects $sibling]
    set output [get_pins -quiet [get_full_name $cell]/Y]
    if {$output eq "" || ![string match BUF* [get_property $cell ref_name]]} {
      continue
    }
    lassign [pins_centre [list $output]] sibling_x sibling_y
    set distance [expr {abs($x - $sibling_x) + abs($y - $sibling_y)}]
    if {$distance < $nearest_distance} {
      set nearest [get_nets -of_objects $output]
      set nearest_distance $distance
    }
  }
  if {$nearest ne ""} {
    set old_net [get_nets -of_objects $pin]
    disconnect_pin [get_full_name $old_net] $pin
    connect_pin [get_full_name $nearest] $pin
    puts "Port register [get_full_name $pin]: moved from [get_full_name $old_net] to [get_full_name $nearest]"
  }
}
report_eco port_registers

# Split the clock wires that run round the SRAMs
# Some grant registers of the framer stand in another pin channel than
# their leaf buffer, and their clock wire ran 45 um east by way of the
# lane's north edge, 330 ps of slew at SS (lane_signoff_01). A tree
# buffer beside each group of far sinks takes them over, and a second
# round splits what is still too long. A driver whose every sink is slow
# is upsized first.
proc pins_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set clock_buffer BUFx12_ASAP7_75t_L
set clock_drivers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
for {set round 0} {$round < 3} {incr round} {
  set count 0
  dict for {name loads} [slow_clock_pins $clock_slew_target] {
    set net [get_nets $name]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq "" || [[[[sta::sta_to_db_pin [lindex $loads 0]] getInst] getMaster] isBlock]} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set sinks [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] == [llength $sinks] && [lsearch $clock_drivers [get_property $cell ref_name]] >= 0} {
      set best [get_property $cell ref_name]
      set best_slew [pins_slew $sinks]
      foreach size [lrange $clock_drivers [expr {[lsearch $clock_drivers $best] + 1}] end] {
        replace_cell $cell [lindex [get_lib_cells */$size] 0]
        if {[pins_slew $sinks] < $best_slew - 1.0} {
          set best $size
          set best_slew [pins_slew $sinks]
        }
      }
      replace_cell $cell [lindex [get_lib_cells */$best] 0]
    }
    set loads {}
    foreach sink $sinks {
      if {[get_property $sink slew_max] > $clock_slew_target} {
        lappend loads $sink
      }
    }
    if {![llength $loads]} {
      incr count
      continue
    }
    set from [pins_centre [list $driver]]
    foreach group [load_groups $from $loads] {
      set buffer [buffer_loads $clock_buffer $group [group_point $from $group]]
      [sta::sta_to_db_net [get_nets -of_objects [get_pins $buffer/Y]]] setSigType CLOCK
      puts [format "Clock net %s: %d far sinks behind %s" $name [llength $group] $buffer]
    }
    incr count
  }
  if {!$count} {
    break
  }
}
report_eco clock_wires

# Resize the gate and buffers above each port register off the mean, one
# step at a time, while the worst port register comes nearer the mean
# Resizing keeps the wires, and with them the extracted parasitics. The
# branches share buffers, so every step is judged on all port registers.
proc branch_cells {net} {
  set cells {}
  while {1} {
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_property $cell ref_name]
    if {![regexp {^(BUF|ICG)} $name]} {
      break
    }
    lappend cells $cell
    if {[string match ICG* $name]} {
      break
    }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
  return $cells
}
proc clock_sizes {cell} {
  set name [get_property $cell ref_name]
  if {[string match ICG* $name]} {
    set sizes {}
    foreach size {1 2 3 4 5} {
      lappend sizes ICGx${size}_ASAP7_75t_L
    }
    return $sizes
  }
  return {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
}
set branches {}
dict for {pin offset} [clock_offsets core_clk $port_clocks] {
  if {abs($offset) > $skew_limit} {
    dict set branches [get_full_name [get_nets -of_objects $pin]] 1
  }
}
dict for {name flag} $branches {
  set cells [branch_cells [get_nets $name]]
  set best [worst_offset [clock_offsets core_clk $port_clocks]]
  puts [format "Clock branch %s: worst port register %.1f ps off the mean" $name $best]
  while {abs($best) > $skew_limit} {
    set move {}
    foreach cell $cells {
      set original [get_property $cell ref_name]
      foreach size [clock_sizes $cell] {
        if {$size eq $original} {
          continue
        }
        replace_cell $cell [lindex [get_lib_cells */$size] 0]
        set worst [worst_offset [clock_offsets core_clk $port_clocks]]
        if {abs($worst) < abs($best) - 0.5} {
          set best $worst
          set move [list $cell $size]
        }
      }
      replace_cell $cell [lindex [get_lib_cells */$original] 0]
    }
    if {![llength $move]} {
      break
    }
    lassign $move cell size
    puts [format "Clock branch %s: %s to %s, worst %.1f ps off the mean" $name [get_full_name $cell] $size $best]
    replace_cell $cell [lindex [get_lib_cells */$size] 0]
  }
}
puts [format "Port registers: worst %.1f ps off the mean" [worst_offset [clock_offsets core_clk $port_clocks]]]
report_eco port_clocks

# Upsize data drivers whose wires are too slow
# A resized driver keeps its net and so the net's extracted parasitics.
proc cell_family {cell} {
  regsub {x[0-9p]+f?_ASAP7_75t_.$} $cell {} family
  return $family
}
proc barred {cell} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}
proc stronger_cells {cell} {
  set family [cell_family $cell]
  set area [get_property [lindex [get_lib_cells */$cell] 0] area]
  set found {}
  foreach candidate [get_lib_cells */${family}x*] {
    set name [get_name $candidate]
    if {[cell_family $name] ne $family || [barred $name] || [dict exists $found $name]} {
      continue
    }
    set candidate_area [get_property $candidate area]
    if {$candidate_area > $area} {
      dict set found $name $candidate_area
    }
  }
  return [dict keys [lsort -stride 2 -index 1 -real $found]]
}
proc net_slew {net} {
  set worst 0.0
  foreach pin [net_loads $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set resized 0
set buffered {}
foreach entry [slew_pins $slew_target] {
  lassign $entry pin slew net
  set name [get_full_name $net]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || [dict exists $buffered $name]} {
    continue
  }
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  if {$driver eq "" || [net_slew $net] <= $slew_target} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set original [get_property $inst ref_name]
  foreach cell [stronger_cells $original] {
    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    if {[net_slew $net] <= $slew_target} {
      break
    }
  }
  if {[net_slew $net] <= $slew_target} {
    incr resized
    continue
  }
  replace_cell $inst [lindex [get_lib_cells */$original] 0]
  dict set buffered $name 1
}
puts "Slew repair: $resized drivers upsized, [dict size $buffered] nets left for buffers"
report_eco resized

# Buffer the nets that upsizing did not mend, near each group of far loads
set data_buffer BUFx6f_ASAP7_75t_R
dict for {name flag} $buffered {
  set net [get_nets $name]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  set from [pins_centre [list $driver]]
  set loads {}
  foreach load [net_loads $net] {
    if {[get_property $load slew_max] > $slew_target} {
      lappend loads $load
    }
  }
  foreach group [load_groups $from $loads] {
    set buffer [buffer_loads $data_buffer $group [group_point $from $group]]
    puts [format "Net %s: %d loads behind %s, slew now %.1f ps" $name [llength $group] $buffer [net_slew $net]]
  }
}
report_eco data_slew

# Buffer the scan outputs
# The chains end on flops next to the pins, whose outputs also feed
# logic, so each scan_out port gets a buffer of its own beside the pin.
set port_buffer BUFx4_ASAP7_75t_R
foreach port [get_ports scan_out*] {
  set pin [sta::get_port_pin $port]
  set buffer [buffer_loads $port_buffer [list $pin] [pins_centre [list $pin]]]
  puts "Scan output [get_full_name $port]: port buffer $buffer"
}
report_eco port_buffers

# Repair setup, keeping the buffers that the routed wires need
repair_timing_helper -setup -skip_buffer_removal
report_eco setup

# Repair hold with the hold cells free
# The routed lane keeps its hold pads do-not-touch, and the hold repair
# stopped with RSZ-3009 on an input buffer whose only loads were such pads
# (lane_eco_04), since it found no load to buffer. Nets whose every load is
# held are held too while it runs, and the pads below serve them.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set held 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[$iterm getInst] isDoNotTouch]} {
        incr held
      }
    }
  }
  if {$loads && $held == $loads} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "Hold repair: [llength $held_nets] nets whose every load is held are kept"
repair_timing_helper -hold
foreach net $held_nets {
  $net setDoNotTouch 0
}
report_eco hold

# Pad the endpoints that hold repair left short
# pad_hold_pins estimates every net after each round, which would replace
# the extracted parasitics here, so this stage picks the pads itself from
# the same hold cells. insert_buffer appends a number to the name given.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set padded 0
foreach name [hold_miss_pins $hold_margin] {
  set pin [get_pins $name]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  set chosen {}
  foreach {cell delay} $::hold_pad_cells {
    if {$setup > 1.6 * $delay + 20} {
      set chosen $cell
      if {$delay >= $hold_margin - $hold} {
        break
      }
    }
  }
  if {$chosen eq ""} {
    puts [format "Hold pad: %s left at %.1f ps, setup slack %.1f ps" $name $hold $setup]
    continue
  }
  set pad [insert_buffer -buffer_cell [lindex [get_lib_cells $chosen] 0] -load_pins $pin \
    -buffer_name eco_hold_$padded -net_name eco_hold_net_$padded]
  set_dont_touch $pad
  incr padded
}
puts "Hold pads: $padded cells"
report_eco hold_pads

# Lock the cells that the repairs kept
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name] && \
      [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Note where the new and resized cells stand before legalization
set eco_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set eco_cells [$inst getName] [$inst getLocation]
  }
}

# Legalize the new and resized cells around the locked ones
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Pin points of a net in DBU
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Signal nets on the input and output pins of a cell
proc cell_nets {inst direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal])} {
      lappend nets $net
    }
  }
  return $nets
}

# Report each new and resized cell after legalization
# Lengths are spanning trees over the pins, and the driven capacitance
# is the pins' capacitance and that length at the estimator's wire
# capacitance of the slow corner. A new buffer that drives more than
# buffer_load_limit has been placed away from its loads, which the routed
# lane of lane_eco_02 showed as 40 to 70 fF and 1.4 ns of slew on wires
# that the repairs estimated as short. Such a buffer fails the stage. The
# length alone does not: a BUFx12f of the setup repair drove 15.8 fF over
# 78 um in lane_eco_04, well within its slew.
set buffer_load_limit 30.0
set slow_scene [sta::find_scene slow]
set signal_wire_cap [expr {[est::wire_signal_capacitance $slow_scene] * 1e9}]
set clock_wire_cap [expr {[est::wire_clk_capacitance $slow_scene] * 1e9}]
set misplaced {}
set worst_moved 0.0
dict for {name before} $eco_cells {
  set inst [$block findInst $name]
  set moved [expr {[distance $before [$inst getLocation]] / double($dbu)}]
  set worst_moved [expr {max($worst_moved, $moved)}]
  set input_length 0.0
  foreach net [cell_nets $inst input] {
    set input_length [expr {max($input_length, [tree_length [net_points $net]] / double($dbu))}]
  }
  set output_length 0.0
  set load 0.0
  foreach net [cell_nets $inst output] {
    set length [expr {[tree_length [net_points $net]] / double($dbu)}]
    set wire_cap [expr {[$net getSigType] eq "CLOCK" ? $clock_wire_cap : $signal_wire_cap}]
    set pin_cap [sta::capacitance_sta_ui [[sta::find_net [$net getName]] pin_capacitance $slow_scene max]]
    set output_length [expr {max($output_length, $length)}]
    set load [expr {max($load, $pin_cap + $length * $wire_cap)}]
  }
  set master [[$inst getMaster] getName]
  set kind [expr {[dict exists $start_cells $name] ? "resized" : "new"}]
  puts [format "ECO cell %s (%s, %s): moved %.1f um, drives %.1f fF, input net %.1f um, output net %.1f um" \
    $name $master $kind $moved $load $input_length $output_length]
  if {$kind ne "new" || ![regexp {^(BUF|HB)} $master]} {
    continue
  }
  if {$load > $buffer_load_limit} {
    lappend misplaced $name
    puts [format "ECO buffer %s: output net %.1f um and %.1f fF, over %.0f fF" \
      $name $output_length $load $buffer_load_limit]
  }
}
puts [format "ECO cells: %d placed, largest move %.1f um, %d buffers over the wire or load limit" \
  [dict size $eco_cells] $worst_moved [llength $misplaced]]

# Collect the nets whose pins changed or moved
# New, removed and resized cells bring all their nets. A kept cell brings
# the old and the new net of each pin that was moved to another net.
set changed [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set pins [cell_pins $inst]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] start_master start_pins
    dict unset start_cells $name
    if {$start_master eq $master} {
      dict for {pin net} $pins {
        if {![dict exists $start_pins $pin] || [dict get $start_pins $pin] ne $net} {
          dict set changed $net 1
          if {[dict exists $start_pins $pin]} {
            dict set changed [dict get $start_pins $pin] 1
          }
        }
      }
      continue
    }
    foreach {pin net} $start_pins {
      dict set changed $net 1
    }
  }
  incr changed_cells
  foreach {pin net} $pins {
    dict set changed $net 1
  }
}
dict for {name entry} $start_cells {
  incr changed_cells
  foreach {pin net} [lindex $entry 1] {
    dict set changed $net 1
  }
}

# Remove their wires
set destroyed 0
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: $changed_cells cells new, removed or resized, [dict size $changed] nets changed, $destroyed wires removed"

# Route the changed nets globally
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Length of a net along its global route
# Each guide box runs along one layer, so its long side less its short
# side is the length of that run between gcell centres.
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    incr length [expr {max($width, $height) - min($width, $height)}]
  }
  return $length
}

# Distance between two points by way of the SRAM row's nearer end
# M2 to M4 stop at the SRAMs and M5 runs north to south, so a wire between
# two points level with an SRAM on either side of it goes round the
# row's north or south end.
proc way_round {a b} {
  lassign $a ax ay
  lassign $b bx by
  set length [distance $a $b]
  foreach box $::sram_boxes {
    lassign $box left bottom right top
    if {$right <= min($ax, $bx) || $left >= max($ax, $bx) || \
        min($ay, $by) <= $bottom || max($ay, $by) >= $top} {
      continue
    }
    set round [expr {abs($bx - $ax) + min($ay + $by - 2 * $bottom, 2 * $top - $ay - $by)}]
    set length [expr {max($length, $round)}]
  }
  return $length
}

# Find the changed nets that the global route takes the long way round
# In lane_eco_02 the incremental route sent flush-link nets of 40 to 60 um
# round 280 to 450 um, which gave up to 1.4 ns of slew at sign-off. A net
# fails here when its global route is more than half as long again as its
# shortest way round the SRAMs, and 20 um over it, and longer than
# long_way_limit. Shorter nets took up to 96 um in lane_eco_04, which the
# sign-off's slew check judges on their routed wires.
set long_way_limit 150.0
set long_ways {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  set shortest [expr {[tree_length [net_points $net] way_round] / double($dbu)}]
  set routed [expr {[guide_length $net] / double($dbu)}]
  if {$routed > 1.5 * $shortest + 20.0 && $routed > $long_way_limit} {
    lappend long_ways $name
    puts [format "ECO net %s: %.1f um along its global route, %.1f um round the SRAMs" $name $routed $shortest]
  }
}
puts "ECO: [llength $long_ways] changed nets over 1.5 times their shortest way and 20 um along their global routes"

# Stop on a misplaced buffer or a long way round
# The database is kept under another name, for a look at the buffers.
set misplaced [lsort -unique $misplaced]
if {[llength $misplaced] || [llength $long_ways]} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_failed.odb
  error "ECO: [llength $misplaced] buffers far from their loads ($misplaced),\
    [llength $long_ways] changed nets routed the long way round"
}

# Write the repaired lane for detailed routing
orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
