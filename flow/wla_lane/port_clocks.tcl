# Port register clocks against the mean arrival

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
      if {![get_property $pin is_port] && [regexp {^SDF} [get_property [get_cells -of_objects $pin] ref_name]]} {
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

# Offset of each pin from the mean arrival, the largest over the corners, in ps
proc clock_offsets {pins} {
  lassign [::clock_arrival::measure core_clk] name arrivals means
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

proc worst_offset {offsets} {
  set worst 0.0
  dict for {pin offset} $offsets {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}
