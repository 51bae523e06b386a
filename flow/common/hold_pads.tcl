# Hold pads ahead of single load pins

# repair_timing leaves some hold misses that have setup slack to spare
# (RSZ-0064), and with the platform's weak cells barred it pads with chains
# of BUFx2. Each such pin gets a hold cell of its own, sized to the miss,
# while its setup keeps a margin. The pads are then kept from later setup
# repair, which removed about 300 buffers at global route (lane_route_08).

# Delays at SS with a light load, smallest first. At FF each is about half,
# so a miss there takes further rounds.
set ::hold_pad_cells {HB1xp67_ASAP7_75t_R 26 HB2xp67_ASAP7_75t_R 40 HB3xp67_ASAP7_75t_R 56 HB4xp67_ASAP7_75t_R 73}

# Delays of the same cells by corner, from the RVT Liberty tables at 20 ps
# input slew and 1.44 fF: the shorter edge at SS and FF for hold, and the
# longer edge at SS for setup. The falling edge of HB4 takes 109 ps at SS.
set ::hold_pad_delays {
  HB1xp67_ASAP7_75t_R {slow 35.6 fast 17.9 setup 36.3}
  HB2xp67_ASAP7_75t_R {slow 50.2 fast 25.2 setup 58.0}
  HB3xp67_ASAP7_75t_R {slow 66.7 fast 33.3 setup 82.5}
  HB4xp67_ASAP7_75t_R {slow 84.6 fast 42.1 setup 109.0}
}
set ::hold_pad_count 0

# Pad the pins whose hold slack is below the margin, in up to three rounds
proc pad_hold_pins {pins margin estimate} {
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    set count 0
    foreach name $pins {
      set pin [get_pins $name]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= $margin} {
        continue
      }
      # Take the smallest pad that covers the miss, or the largest that setup
      # allows. A pad may land some way off, so later rounds ask for more.
      set chosen {}
      set scale [expr {$round ? 2.5 : 1.6}]
      foreach {cell delay} $::hold_pad_cells {
        if {$setup > $scale * $delay + 20} {
          set chosen $cell
          if {$delay >= $margin - $hold} {
            break
          }
        }
      }
      if {$chosen eq ""} {
        continue
      }
      # insert_buffer appends a number to the name given, so the pad is
      # taken from what it returns
      set index $::hold_pad_count
      set pad [insert_buffer -buffer_cell [lindex [get_lib_cells $chosen] 0] -load_pins $pin \
        -buffer_name hold_pad_$index -net_name hold_pad_net_$index]
      set_dont_touch $pad
      incr ::hold_pad_count
      incr count
    }
    estimate_parasitics {*}$estimate
    incr total $count
    puts [format "Hold pads, round %d: %d cells, hold WNS %.1f ps, setup WNS %.1f ps" $round $count \
      [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {!$count} {
      break
    }
  }
  return $total
}

# List the instance pins among the timing endpoints that miss hold
proc hold_miss_pins {margin} {
  set pins {}
  foreach pin [sta::endpoints] {
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin slack_min] < $margin} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}
