# Lane global-route hook

source flow/common/hold_pads.tcl
source flow/wla_lane/port_clocks.tcl
source /opt/signoff/sdc.tcl

# Report where the budgets' reference register stands against the mean
# The SDC written after the tree keeps the register that stood nearest the
# mean there, while sign-off picks it again on the routed tree.
set reference ""
set handle [open $::env(RESULTS_DIR)/4_cts.sdc]
regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [read $handle] -> reference
close $handle
lassign [::clock_arrival::measure core_clk] name arrivals means
if {$reference ne "" && [dict exists $arrivals [get_pins $reference]]} {
  dict for {corner time} [dict get $arrivals [get_pins $reference]] {
    puts [format "GRT %s: budget reference %s %.1f ps from the mean" $corner $reference \
      [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]]
  }
}

# Pad the input port paths that the repair left short
# The crossbar inputs go from the pin buffer straight into their flops. Their
# hold buffers of the tree stage were gone after the setup repair here, and
# hold repair then stopped at -23.5 ps on them (RSZ-0064, lane_route_10)
# with over 100 ps of setup to spare. They keep 10 ps more than the repair
# margin, because sign-off picks the budgets' reference register again on
# the routed tree.
set port_margin [expr {$::env(HOLD_SLACK_MARGIN) + 10.0}]

# Input port endpoints under the margin
proc port_hold_pins {margin} {
  set pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
      -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {![get_property $pin is_port]} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}

# Pad them in two rounds, each routed before the next is judged
# pad_hold_pins estimates every net after each round, and new nets have no
# global route until the incremental route ends, so the pads are picked
# here from the same hold cells.
set padded 0
for {set round 0} {$round < 2} {incr round} {
  set pins [port_hold_pins $port_margin]
  puts "GRT round $round: [llength $pins] input port paths under $port_margin ps of hold"
  if {![llength $pins]} {
    break
  }
  log_cmd global_route -start_incremental
  foreach name $pins {
    set pin [get_pins $name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set chosen {}
    foreach {cell delay} $::hold_pad_cells {
      if {$setup > 1.6 * $delay + 20} {
        set chosen $cell
        if {$delay >= $port_margin - $hold} {
          break
        }
      }
    }
    if {$chosen eq ""} {
      puts [format "Hold pad: %s left at %.1f ps, setup slack %.1f ps" $name $hold $setup]
      continue
    }
    set pad [insert_buffer -buffer_cell [lindex [get_lib_cells $chosen] 0] -load_pins $pin \
      -buffer_name port_pad_$padded -net_name port_pad_net_$padded]
    set_dont_touch $pad
    incr padded
  }
  log_cmd detailed_placement
  log_cmd global_route -end_incremental
  log_cmd estimate_parasitics -global_routing
  puts [format "GRT round %d: %d pads, hold WNS %.1f ps, setup WNS %.1f ps" $round $padded \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
puts "Hold pads: $padded cells on input port paths at global route"

# Report the test-enable and clock slews and the port registers' offsets
# Sign-off limits data slew to 200 ps, register clock pins to 60 ps at TT
# and port registers to 5% of the period from the mean.
set enable_slew 0.0
set enable_over 0
foreach pin [get_pins -hierarchical */SE] {
  set slew [get_property $pin slew_max]
  set enable_slew [expr {max($enable_slew, $slew)}]
  if {$slew > 200.0} {
    incr enable_over
  }
}
puts [format "GRT: test enables, worst slew %.1f ps, %d pins over 200 ps" $enable_slew $enable_over]
set clock_slew 0.0
set clock_over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set clock_slew [expr {max($clock_slew, $slew)}]
  if {$slew > 60.0} {
    incr clock_over
  }
}
puts [format "GRT: register clock pins, worst slew %.1f ps, %d pins over 60 ps" $clock_slew $clock_over]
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

source flow/common/route_report.tcl
