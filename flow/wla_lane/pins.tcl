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

# Find the pin channels of the SRAM row
# The SRAMs are placed after the pins, in mirrored pairs flush with the core
# edges (flow/wla_lane/macros.tcl), so the channels follow from the core
# width: pair p spans 2 SRAMs and the channel between them.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set sram [[ord::get_db] findMaster fakeram_256x128]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set channel [expr {([ord::dbu_to_microns [$core dx]] - 8 * $sram_width) / 4}]
proc channel_edges {position} {
  upvar core_left core_left sram_width sram_width channel channel
  set west [expr {$core_left + $position * (2 * $sram_width + $channel) + $sram_width}]
  return [list $west [expr {$west + $channel}]]
}

# Put each position's crossbar input under its own pin channel
# A position's write queue stands in its channel, so its 128 data wires
# come straight up from the pins and none runs along the row, where the
# SRAMs block M2 and M4.
proc south_slice {names west east} {
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $west $east] -group -order -pin_names $names
  puts [format "Pins %-40s %4d on the south edge from %7.2f to %7.2f um" \
    "[lindex $names 0] .. [lindex $names end]" [llength $names] $west $east]
}
for {set position 0} {$position < 4} {incr position} {
  set names [list xbi_valid\[$position\] xbi_bank\[$position\] xbi_written\[$position\]]
  foreach {bus width} {xbi_row 8 xbi_src 2 xbi_written_src 2 xbi_data 128} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$bus\[[expr {$position * $width + $bit}]\]"
    }
  }
  south_slice $names {*}[channel_edges $position]
}

# Put the other groups under the SRAM pairs between the channels
# Test and MBIST go west of channel 0, the reservation port under pair 0 to
# 1, the crossbar output under the centre with the clock in a gap, and the
# flush read port under pair 2 to 3, near the east end of the read chain.
set margin 4.0
set clock_gap 2.0
south_slice [lane_ports {scan_* test_mode rst_sync_n mbist_*}] [expr {$core_left + $margin}] \
  [lindex [channel_edges 0] 0]
south_slice [lane_ports res_*] [lindex [channel_edges 0] 1] [lindex [channel_edges 1] 0]
set xbo [lane_ports xbo_*]
set half [expr {[llength $xbo] / 2}]
south_slice [lrange $xbo 0 [expr {$half - 1}]] [lindex [channel_edges 1] 1] [expr {$centre - $clock_gap}]
south_slice [lrange $xbo $half end] [expr {$centre + $clock_gap}] [lindex [channel_edges 2] 0]
south_slice [lane_ports flr_*] [lindex [channel_edges 2] 1] [lindex [channel_edges 3] 0]

# Place the signal pins on M4 and M5 only
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude [format "bottom:%.3f-%.3f" [expr {$centre - $clock_gap}] [expr {$centre + $clock_gap}]]
