# Timing repair after the clock tree

# Set the port budgets again against the built tree. SDC_FILE is gone at
# this stage, so the path comes under a name of its own.
set ::clock_tree_built 1
source $::env(WLA_SDC_FILE)
estimate_parasitics -placement

# Report the tree at each corner
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts [format "CTS %s before repair: setup WNS %.1f ps, hold WNS %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_clock_skew -setup
report_clock_skew -hold

# Free the hold buffers (HB*) that the platform bars with the other weak
# cells. The SRAM inputs need about 50 ps of hold at every corner, which
# takes four or five plain buffers each.
unset_dont_use [get_lib_cells */HB*]

# Buffer long wires
# A 309 ps stage from the bank's read request to the far SRAMs' clock-gate
# enables was left to global route, which could not repair it (lane_route_08).
repair_design -max_wire_length 100

# Repair setup and hold
repair_timing_helper

# Pad the input port paths that hold repair left short
# repair_timing leaves hold misses of about 56 ps on the paths from the
# crossbar input pins (RSZ-0064, about 560 endpoints, lane_clock_01), though
# their setup has about 150 ps to give.
# Find the first gate or register pins that input ports reach through buffers
proc port_loads {} {
  set loads {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    # Leave nets that placement kept as they are
    if {[[$bterm getNet] isDoNotTouch]} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL" && ![[$output getNet] isDoNotTouch]} {
            lappend nets [$output getNet]
          }
        } elseif {[[$inst getMaster] isBlock]} {
          continue
        } elseif {[[$iterm getMTerm] getName] ni {CLK SE}} {
          lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return $loads
}

source [file join [file dirname [info script]] hold_pads.tcl]
set padded [pad_hold_pins [lsort -unique [port_loads]] 10 -placement]
puts "Hold pads: $padded cells on input port paths"

# Legalize, keeping new cells in their exclusive regions
source [file join [file dirname [info script]] region_join.tcl]
join_regions
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the result at each corner
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts [format "CTS %s after repair: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
