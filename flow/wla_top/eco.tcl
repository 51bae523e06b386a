# Top ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/hold_pads.tcl

# Read the routed top with the current constraints
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(WLA_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set the routing layers and track margins of the top's global route
# The router's grid takes them when it starts, which the global-route
# estimate below already does. The script also frees the hold cells.
source flow/wla_top/global_route.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Read the parasitics of the kept nets
# The routed top brings an extracted SPEF for each corner. A trial on the
# globally routed database estimates them from its guides instead, which
# must be asked for by name, so that a missing SPEF stops the stage.
if {$::env(ECO_PARASITICS) eq "extracted"} {
  foreach {name file} [list slow $::env(ECO_SPEF_SS) fast $::env(ECO_SPEF_FF)] {
    log_cmd read_spef -corner $name $file
  }
} elseif {$::env(ECO_PARASITICS) eq "global_route"} {
  log_cmd estimate_parasitics -global_routing
} else {
  error "ECO: ECO_PARASITICS is '$::env(ECO_PARASITICS)', not extracted or global_route"
}

# Estimate only the nets that the repairs touch
# A full estimate would replace the parasitics of every kept net. The
# placement estimate of the touched nets reads setup about 120 ps better
# than their global route does (wla_top_eco_01), so the stage's own WNS is
# optimistic until the route is extracted.
est::set_parasitics_src placement

# Read the peak memory of this session in GB
proc peak_memory {} {
  set handle [open /proc/self/status]
  set status [read $handle]
  close $handle
  if {![regexp {VmHWM:\s+(\d+) kB} $status match size]} {
    error "ECO: no VmHWM in /proc/self/status"
  }
  return [expr {$size / 1048576.0}]
}

# Report slack, slew and capacitance at each corner, with the step's time
set ::step_start [clock seconds]
proc report_eco {stage} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "ECO %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set now [clock seconds]
  puts [format "ECO %s: %d slew and %d capacitance violations, %.1f min, peak %.2f GB" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {($now - $::step_start) / 60.0}] [peak_memory]]
  set ::step_start $now
}

# Count the setup endpoints below a slack at the slow corner, by kind
# Lane and SRAM inputs count as macro pins.
proc late_endpoints {limit} {
  set counts [dict create]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $limit} {
      continue
    }
    if {[get_property $pin is_port]} {
      set kind port
    } elseif {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set kind macro
    } else {
      set kind [get_property $pin lib_pin_name]
    }
    dict incr counts $kind
  }
  return $counts
}
proc report_late {stage} {
  set counts [late_endpoints -50.0]
  set total 0
  dict for {kind count} $counts {
    incr total $count
  }
  puts "ECO $stage: $total setup endpoints under -50 ps ([lsort -stride 2 -index 1 -integer -decreasing $counts])"
}
report_eco start
report_late start
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical_start.rpt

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
report_eco cells_kept

# Repair slew, capacitance and fanout
# New wires are estimated from placement until they are routed, and the
# lane's ECO nets came out far heavier once routed (lane_eco_02), so the
# repair keeps a fifth of each limit in hand.
log_cmd repair_design -slew_margin 20 -cap_margin 20 -verbose
report_eco design

# List the pins and output ports over a slew, worst first, each with its net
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

# List the loads of a net, output ports among them
proc net_loads {net} {
  set loads [get_pins -of_objects $net -filter "direction==input"]
  foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
    lappend loads [sta::get_port_pin $port]
  }
  return $loads
}

# Find the worst slew at the loads of a net
proc net_slew {net} {
  set worst 0.0
  foreach pin [net_loads $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# List stronger cells of the same function that the flow allows, smallest first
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

# Upsize the drivers of the nets that are still too slow
# repair_design judges a net by its own Steiner estimate, so a kept net
# whose route runs longer than that keeps its slew (36 pins at global
# route, on nets routed about twice their placed length). A resized driver
# keeps its wire and with it the kept parasitics, so each driver is sized
# up one step at a time until its loads meet the slew target. Tie cells
# carry no transition and are left alone.
set slew_target [expr {0.8 * 320.0}]
set resized 0
set left 0
set seen [dict create]
foreach entry [slew_pins $slew_target] {
  lassign $entry pin slew net
  set name [get_full_name $net]
  if {[dict exists $seen $name] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  dict set seen $name 1
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  if {$driver eq "" || [net_slew $net] <= $slew_target} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set original [get_property $inst ref_name]
  if {[string match TIE* $original]} {
    continue
  }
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
  incr left
  puts [format "Slew repair: %s left at %.1f ps, no stronger %s mends it" $name [net_slew $net] $original]
}
puts "Slew repair: $resized drivers upsized, $left nets left"
report_eco slew_drivers

# Repair setup, keeping the buffers that the routed wires need
repair_timing_helper -setup -skip_buffer_removal
report_eco setup

# Repair hold with the hold cells free
repair_timing_helper -hold
report_eco hold

# Pad the endpoints that hold repair left short
# pad_hold_pins estimates every net after each round, which would replace
# the kept parasitics here, so this stage picks the pads itself from the
# same hold cells. insert_buffer appends a number to the name given. The
# nets from the record ports straight into the lanes are kept as placed,
# and insert_buffer stops on them (RSZ-3017).
set hold_margin $::env(HOLD_SLACK_MARGIN)
set padded 0
foreach name [hold_miss_pins $hold_margin] {
  set pin [get_pins $name]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {[[[sta::sta_to_db_pin $pin] getNet] isDoNotTouch]} {
    puts [format "Hold pad: %s left at %.1f ps, its net is kept as placed" $name $hold]
    continue
  }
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
report_late repaired
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical_repaired.rpt

# Keep new cells in their exclusive regions
source flow/common/region_join.tcl
join_regions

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
log_cmd detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_eco legalized

# Manhattan distance between two points
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($bx - $ax) + abs($by - $ay)}]
}

# Length of a rectilinear spanning tree over some points
proc tree_length {points} {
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
        set length [distance $point [lindex $points $i]]
        if {$length < [lindex $reach $i]} {
          lset reach $i $length
        }
      }
    }
  }
  return $total
}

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

# Signal nets on the input or output pins of a cell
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

# Driver pin and load pins of a new buffer, as points in DBU
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
proc load_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}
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

# Report each new and resized cell after legalization
# Lengths are spanning trees over the pins, and the driven capacitance is
# the pins' capacitance and that length at the estimator's wire
# capacitance of the slow corner. In the lane, buffers that stood off the
# way from their driver to their loads drove 54 to 71 fF through wires
# estimated as short, and gave up to 1.4 ns of slew once routed
# (lane_eco_02). A new buffer fails the stage when one of these holds:
#   - the way from its driver through it to its loads' centre is longer
#     than the straight way by more than buffer_detour_limit (the lane's
#     misplaced buffers went 76 to 240 um out of their way, and the
#     setup repair's load splits here up to 32 um);
#   - its output net is longer than buffer_wire_limit, where the wire
#     alone, at the estimator's 32 ohm and 0.17 fF per um, takes about
#     200 ps of the 256 ps slew target;
#   - its loads see more than the slew target after legalization.
set buffer_detour_limit 50.0
set buffer_wire_limit 200.0
set slow_scene [sta::find_scene slow]
set signal_wire_cap [expr {[est::wire_signal_capacitance $slow_scene] * 1e9}]
set clock_wire_cap [expr {[est::wire_clk_capacitance $slow_scene] * 1e9}]
set misplaced {}
set new_buffers {}
set worst_moved 0.0
set worst_moved_cell none
set worst_detour 0.0
set worst_detour_cell none
dict for {name before} $eco_cells {
  set inst [$block findInst $name]
  set moved [expr {[distance $before [$inst getLocation]] / double($dbu)}]
  if {$moved > $worst_moved} {
    set worst_moved $moved
    set worst_moved_cell $name
  }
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
  if {$kind ne "new" || ![regexp {^(BUF|HB)} $master]} {
    puts [format "ECO cell %s (%s, %s): moved %.1f um, drives %.1f fF, input net %.1f um, output net %.1f um" \
      $name $master $kind $moved $load $input_length $output_length]
    continue
  }
  lappend new_buffers $name
  set input [lindex [cell_nets $inst input] 0]
  set output [lindex [cell_nets $inst output] 0]
  set here [pin_point [$inst findITerm A]]
  set from [driver_point $input]
  if {![llength $from]} {
    error "ECO: the input net of $name has no driver"
  }
  set centre [points_centre [load_points $output]]
  set detour [expr {([distance $from $here] + [distance $here $centre] - [distance $from $centre]) / double($dbu)}]
  if {$detour > $worst_detour} {
    set worst_detour $detour
    set worst_detour_cell $name
  }
  set slew [net_slew [sta::find_net [$output getName]]]
  puts [format "ECO cell %s (%s, new): moved %.1f um, drives %.1f fF, input net %.1f um, output net %.1f um,\
    detour %.1f um, load slew %.1f ps" $name $master $moved $load $input_length $output_length $detour $slew]
  if {$detour > $buffer_detour_limit || $output_length > $buffer_wire_limit || $slew > $slew_target} {
    lappend misplaced $name
    puts [format "ECO buffer %s: detour %.1f um, output net %.1f um, load slew %.1f ps, over %.0f um, %.0f um or %.0f ps" \
      $name $detour $output_length $slew $buffer_detour_limit $buffer_wire_limit $slew_target]
  }
}
puts [format "ECO cells: %d placed, largest move %.1f um (%s), largest buffer detour %.1f um (%s),\
  %d of %d new buffers over a limit" [dict size $eco_cells] $worst_moved $worst_moved_cell \
  $worst_detour $worst_detour_cell [llength $misplaced] [llength $new_buffers]]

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
set removed_cells [dict size $start_cells]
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
puts "ECO: $changed_cells cells new, removed or resized ($removed_cells removed),\
  [dict size $changed] nets changed, $destroyed wires removed"
report_eco changed_nets

# Route the changed nets globally
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
report_eco global_route

# Length of a net's global route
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

# Measure the new buffers' output nets along their global routes
set routed_limit [expr {1.5 * $buffer_wire_limit}]
set detoured 0
foreach name $new_buffers {
  foreach net [cell_nets [$block findInst $name] output] {
    set placed [expr {[tree_length [net_points $net]] / double($dbu)}]
    set routed [expr {[guide_length $net] / double($dbu)}]
    if {$routed > $routed_limit} {
      lappend misplaced $name
      incr detoured
      puts [format "ECO buffer %s: output net %s %.1f um along its global route, %.1f um placed, over %.0f um" \
        $name [$net getName] $routed $placed $routed_limit]
    }
  }
}
puts "ECO: $detoured buffer output nets over $routed_limit um along their global routes"

# Find the changed nets that the global route takes the long way round
# The band has no macro row in the way, so the placed length is the
# spanning tree over the pins. In the lane's ECO the incremental route
# sent nets of 40 to 60 um round 280 to 450 um (lane_eco_02). A net fails
# here when its global route is over twice its placed length and 50 um
# over it, which no net of the top's own global route is (11 of 74,294
# are at twice and 30 um), or when it has no route at all.
set long_ways {}
set unrouted {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set points [net_points $net]
  if {[llength $points] < 2} {
    continue
  }
  set placed [expr {[tree_length $points] / double($dbu)}]
  set routed [expr {[guide_length $net] / double($dbu)}]
  if {![llength [$net getGuides]]} {
    lappend unrouted $name
    puts [format "ECO net %s: no global route, %.1f um placed" $name $placed]
  } elseif {$routed > 2.0 * $placed + 50.0} {
    lappend long_ways $name
    puts [format "ECO net %s: %.1f um along its global route, %.1f um placed" $name $routed $placed]
  }
}
puts "ECO: [llength $long_ways] changed nets over twice their placed length and 50 um along their\
  global routes, [llength $unrouted] without a route"
report_eco checks

# Judge a trial on the global route of every net
# On the routed top the new nets stay on their placement estimate until
# the final report extracts them.
if {$::env(ECO_PARASITICS) eq "global_route"} {
  log_cmd estimate_parasitics -global_routing
  report_eco global_route_parasitics
  report_late global_route_parasitics
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical_routed.rpt
}

# Stop on a misplaced buffer, a long way round or an unrouted net
# The database is kept under another name, for a look at the cells.
set misplaced [lsort -unique $misplaced]
if {[llength $misplaced] || [llength $long_ways] || [llength $unrouted]} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_failed.odb
  error "ECO: [llength $misplaced] buffers far from their loads, [llength $long_ways] changed nets\
    routed the long way round, [llength $unrouted] changed nets without a route"
}

# Write the repaired top for detailed routing
orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
