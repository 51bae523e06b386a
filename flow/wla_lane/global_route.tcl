# Lane global-route hook

source flow/common/hold_pads.tcl
source flow/wla_lane/port_clocks.tcl
source /opt/signoff/sdc.tcl

# Report where the budgets' reference register stands against the mean
# The SDC written after the tree keeps the register that stood nearest the
# mean there, while sign-off picks it again on the routed tree. Setting the
# budgets again here would replace input delays that carry a reference pin,
# which OpenSTA does not survive, so the offset is carried into the hold
# pads below instead.
set reference ""
set handle [open $::env(RESULTS_DIR)/4_cts.sdc]
regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [read $handle] -> reference
close $handle
lassign [::clock_arrival::measure core_clk] name arrivals means
if {$reference eq "" || ![dict exists $arrivals [get_pins $reference]]} {
  utl::error FLW 772 "No budget reference register found in 4_cts.sdc."
}
set reference_offset {}
dict for {corner time} [dict get $arrivals [get_pins $reference]] {
  dict set reference_offset $corner [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
  puts [format "GRT %s: budget reference %s %.1f ps from the mean" $corner $reference \
    [dict get $reference_offset $corner]]
}

# Delay the port registers that run early
# The gated branches of the write queues and the snapshots came out 27 and
# 13 ps after the registers' mean on global routes, against 13 and -14 ps
# on placement parasitics, so the mean moved and the packer's and ingress's
# port registers stood up to 55.5 ps before it, 114 of them over the 47.15
# ps limit (lane_route_14). The early port registers of each clock net get a
# buffer of their own, which delays them by one stage.
set skew_limit [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set early_limit [expr {$skew_limit - 12.0}]
set early {}
dict for {pin offset} [clock_offsets [port_register_clocks]] {
  if {$offset < -$early_limit} {
    dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
log_cmd global_route -start_incremental
set delayed 0
dict for {net pins} $early {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set location [list [ord::dbu_to_microns [expr {round($x / [llength $pins])}]] \
    [ord::dbu_to_microns [expr {round($y / [llength $pins])}]]]
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12_ASAP7_75t_L] 0] -load_pins $pins \
    -buffer_name port_clock_$delayed -net_name port_clock_net_$delayed -location $location]
  set buffer [sta::sta_to_db_inst $buffer]
  foreach iterm [list [$buffer findITerm A] [$buffer findITerm Y]] {
    [$iterm getNet] setSigType CLOCK
  }
  incr delayed
}
puts "GRT: $delayed clock nets with early port registers delayed"

# Repair slews once more
# Timing repair and the tree stage's hold pads left 18 nets over the 200 ps
# limit after the flow's own slew repair (lane_route_12). The test enables
# are freed for this repair, because under the functional case analysis it
# passes over their nets, which left three snapshot gate enables at 249 ps
# (lane_route_13).
# The hold pads and the nets into them are freed for this repair alone,
# since it stops with RSZ-3006 in front of a do-not-touch pad.
set block [ord::get_db_block]
foreach name $::pad_nets {
  [$block findNet $name] setDoNotTouch 0
}
set pads {}
foreach inst [$block getInsts] {
  if {[string match hold_pad_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend pads $inst
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
log_cmd repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach inst $pads {
  $inst setDoNotTouch 1
}
log_cmd detailed_placement
log_cmd global_route -end_incremental
log_cmd estimate_parasitics -global_routing

# Repair setup once more
# The slew repair buffers long data wires without regard to timing. On the
# flush read link it took the worst setup from -22.0 to -64.8 ps (lane_route_14).
log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental
log_cmd estimate_parasitics -global_routing
foreach scene {slow fast} {
  puts [format "GRT %s after the second repair: setup WNS %.1f ps, hold WNS %.1f ps" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}

# Pad the input port paths that the repair left short
# The crossbar inputs go from the pin buffer straight into their flops. Their
# hold buffers of the tree stage were gone after the setup repair here, and
# hold repair then stopped at -23.5 ps on them (RSZ-0064, lane_route_10)
# with over 100 ps of setup to spare. They keep 10 ps more than the repair
# margin for the change from global to detailed routes.
set port_margin [expr {$::env(HOLD_SLACK_MARGIN) + 10.0}]

# Slack of a pin at one corner, in ps
proc scene_slack {pin kind scene} {
  set paths [find_timing_paths -to $pin -path_delay $kind -scene $scene -group_path_count 1]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# Input port endpoints and their slacks as sign-off will see them
# Sign-off times the ports against a register at the mean, so a reference
# that stands early here reads hold that much worse and setup that much
# better. Each entry is {pin {slow hold fast hold} setup}.
proc port_hold_pins {margin offsets} {
  set shift [tcl::mathfunc::max {*}[dict values $offsets]]
  set pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
      -slack_max [expr {$margin + $shift}] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {![get_property $pin is_port]} {
      lappend pins [get_full_name $pin]
    }
  }
  set found {}
  foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    set holds {}
    set short 0
    dict for {scene offset} $offsets {
      set hold [expr {[scene_slack $pin min $scene] - $offset}]
      dict set holds $scene $hold
      if {$hold < $margin} {
        set short 1
      }
    }
    if {$short} {
      set setup [expr {[scene_slack $pin max slow] + [dict get $offsets slow]}]
      lappend found [list $name $holds $setup]
    }
  }
  return $found
}

# Pad them in two rounds, each routed before the next is judged
# A pad is chosen by its delay at the corner that misses, which at FF is
# about half its delay at SS. It must leave the setup margin and 5 ps for
# its own wire on the path's setup slack at SS, with the pad's slower edge.
# With 10 ps, incoming_data[2] kept -2.0 ps of hold at FF against the mean
# with 55.5 ps of setup, 0.8 ps short of the smallest pad (lane_route_15).
set padded 0
for {set round 0} {$round < 2} {incr round} {
  set entries [port_hold_pins $port_margin $reference_offset]
  puts "GRT round $round: [llength $entries] input port paths under $port_margin ps of hold"
  if {![llength $entries]} {
    break
  }
  log_cmd global_route -start_incremental
  set placed 0
  foreach entry $entries {
    lassign $entry name holds setup
    set chosen {}
    foreach {cell delays} $::hold_pad_delays {
      if {$setup < [dict get $delays setup] + $::env(SETUP_SLACK_MARGIN) + 5.0} {
        break
      }
      set chosen $cell
      set covered 1
      dict for {scene hold} $holds {
        if {[dict get $delays $scene] < $port_margin - $hold} {
          set covered 0
        }
      }
      if {$covered} {
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "Hold pad: %s left at %.1f ps (SS) and %.1f ps (FF), setup slack %.1f ps" $name \
        [dict get $holds slow] [dict get $holds fast] $setup]
      continue
    }
    set pad [insert_buffer -buffer_cell [lindex [get_lib_cells $chosen] 0] -load_pins [get_pins $name] \
      -buffer_name port_pad_$padded -net_name port_pad_net_$padded]
    set_dont_touch $pad
    incr padded
    incr placed
  }
  log_cmd detailed_placement
  log_cmd global_route -end_incremental
  log_cmd estimate_parasitics -global_routing
  puts [format "GRT round %d: %d pads, hold WNS %.1f ps, setup WNS %.1f ps" $round $padded \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {!$placed} {
    break
  }
}
puts "Hold pads: $padded cells on input port paths at global route"

# Pad the internal paths that miss hold
# The port registers delayed above left 12 hold misses of up to 6.3 ps at
# FF on the scan and data inputs next to them (lane_route_15). These paths
# start at registers, so the reference register plays no part. Each
# takes the pad whose delay at the missing corner covers the miss, within
# the same setup rule as the port pads.
proc internal_hold_pins {margin} {
  set names {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {![get_property $pin is_port] && ![get_property [get_property $path startpoint] is_port]} {
      lappend names [get_full_name $pin]
    }
  }
  set found {}
  foreach name [lsort -unique $names] {
    set pin [get_pins $name]
    set holds {}
    foreach scene {slow fast} {
      dict set holds $scene [scene_slack $pin min $scene]
    }
    lappend found [list $name $holds [scene_slack $pin max slow]]
  }
  return $found
}
set internal 0
for {set round 0} {$round < 2} {incr round} {
  set entries [internal_hold_pins $::env(HOLD_SLACK_MARGIN)]
  puts "GRT internal round $round: [llength $entries] paths under $::env(HOLD_SLACK_MARGIN) ps of hold"
  if {![llength $entries]} {
    break
  }
  log_cmd global_route -start_incremental
  set placed 0
  foreach entry $entries {
    lassign $entry name holds setup
    set chosen {}
    foreach {cell delays} $::hold_pad_delays {
      if {$setup < [dict get $delays setup] + $::env(SETUP_SLACK_MARGIN) + 5.0} {
        break
      }
      set chosen $cell
      set covered 1
      dict for {scene hold} $holds {
        if {[dict get $delays $scene] < $::env(HOLD_SLACK_MARGIN) - $hold} {
          set covered 0
        }
      }
      if {$covered} {
        break
      }
    }
    if {$chosen eq ""} {
      continue
    }
    set pad [insert_buffer -buffer_cell [lindex [get_lib_cells $chosen] 0] -load_pins [get_pins $name] \
      -buffer_name internal_pad_$internal -net_name internal_pad_net_$internal]
    set_dont_touch $pad
    incr internal
    incr placed
  }
  log_cmd detailed_placement
  log_cmd global_route -end_incremental
  log_cmd estimate_parasitics -global_routing
  puts [format "GRT internal round %d: %d pads, hold WNS %.1f ps, setup WNS %.1f ps" $round $internal \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {!$placed} {
    break
  }
}

# Report the input ports against a reference at the mean
# Each search frees the paths of the one before, so every figure is read
# before the next search.
foreach scene {slow fast} {
  set offset [dict get $reference_offset $scene]
  set path [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -scene $scene -group_path_count 1] 0]
  set hold [expr {[get_property $path slack] - $offset}]
  set hold_pin [get_full_name [$path pin]]
  set path [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scene $scene -group_path_count 1] 0]
  set setup [expr {[get_property $path slack] + $offset}]
  set setup_pin [get_full_name [$path pin]]
  puts [format "GRT %s: input ports against the mean, hold %.1f ps at %s, setup %.1f ps at %s" $scene \
    $hold $hold_pin $setup $setup_pin]
}

# Report the test-enable and clock slews and the port registers' offsets
# Sign-off limits data slew to 200 ps, register clock pins to 60 ps at TT
# and port registers to 5% of the period from the mean.
set enable_slew 0.0
set enable_pin ""
set enable_over 0
foreach pin [get_pins -hierarchical */SE] {
  set slew [get_property $pin slew_max]
  if {$slew > $enable_slew} {
    set enable_slew $slew
    set enable_pin [get_full_name $pin]
  }
  if {$slew > 200.0} {
    incr enable_over
  }
}
puts [format "GRT: test enables, worst slew %.1f ps at %s, %d pins over 200 ps" $enable_slew $enable_pin $enable_over]
set clock_slew 0.0
set clock_pin ""
set clock_over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew} {
    set clock_slew $slew
    set clock_pin [get_full_name $pin]
  }
  if {$slew > 60.0} {
    incr clock_over
  }
}
puts [format "GRT: register clock pins, worst slew %.1f ps at %s, %d pins over 60 ps" $clock_slew $clock_pin $clock_over]
set port_clocks [port_register_clocks]
set offsets [clock_offsets $port_clocks]
set skew_limit [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set skew_over 0
dict for {pin offset} $offsets {
  if {abs($offset) > $skew_limit} {
    incr skew_over
  }
}
puts [format "GRT: %d port registers, worst %.1f ps off the mean, %d over %.2f ps" \
  [llength $port_clocks] [worst_offset $offsets] $skew_over $skew_limit]

# Report the record port's ready path
foreach scene {slow fast} {
  set path [lindex [find_timing_paths -to [get_ports rec_tready] -path_delay max -scene $scene -group_path_count 1] 0]
  puts [format "GRT %s: rec_tready setup %.1f ps" $scene [get_property $path slack]]
}

source flow/common/route_report.tcl
