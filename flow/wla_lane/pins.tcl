# Lane pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set centre [expr {$die_width / 2.0}]

# Collect the ports of a group in bus order
proc lane_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  if {![llength $names]} {
    utl::error FLW 701 "No port matches $patterns."
  }
  return [lsort -dictionary -unique $names]
}

# Put the clock at the centre of the south edge
set clock_layer M5
set clock_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $clock_layer] getWidth]]
place_pin -pin_name core_clk -layer $clock_layer \
  -location [list $centre 0] -pin_size [list $clock_width [expr {4 * $clock_width}]] -force_to_die_boundary

# Keep the record stream on the north edge, under the host's record input
set_io_pin_constraint -region top:* -group -order -pin_names [lane_ports rec_*]

# Give the south groups slices of the edge in proportion to their pins,
# west to east, with the clock in a gap at the centre
set margin 4.0
set clock_gap 2.0
set west_groups {{scan_* test_mode rst_sync_n} mbist_* res_* xbo_*}
set east_groups {xbi_* flr_*}
foreach side {west east} {
  set groups [set ${side}_groups]
  set total 0
  foreach patterns $groups {
    incr total [llength [lane_ports $patterns]]
  }
  if {$side eq "west"} {
    set start $margin
    set span [expr {$centre - $clock_gap - $margin}]
  } else {
    set start [expr {$centre + $clock_gap}]
    set span [expr {$die_width - $margin - $start}]
  }
  foreach patterns $groups {
    set names [lane_ports $patterns]
    set end [expr {$start + $span * [llength $names] / double($total)}]
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $start $end] -group -order -pin_names $names
    puts [format "Pins %-28s %4d on the south edge from %7.2f to %7.2f um" $patterns [llength $names] $start $end]
    set start $end
  }
}

# Place the signal pins on M4 and M5 only
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude [format "bottom:%.3f-%.3f" [expr {$centre - $clock_gap}] [expr {$centre + $clock_gap}]]
