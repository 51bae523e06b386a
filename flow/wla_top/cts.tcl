# Top clock tree

# Estimate clock wires on M6 across and M5 along
set_wire_rc -clock -layers {M5 M6}

# Build the trunk and move the sinks onto its taps
source [file join [file dirname [info script]] clock_trunk.tcl]

# List the tap nets and the gated nets below them
# The tree builder builds only the nets that it is given, and would buffer
# the trunk again without the list. A gated net left out gets no tree,
# which only a gate with a single load can do without.
set clock_nets {}
foreach tap $taps {
  set net [lindex $tap 2]
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {[llength [$gated getITerms]] > 2} {
        lappend clock_nets [$gated getName]
      }
    }
  }
}
foreach tap $cfg_taps {
  lappend clock_nets [[lindex $tap 2] getName]
}

# Build the trees below the taps and the gates
# The flow bars its cells only after this hook, so bar them here as well.
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [join $clock_nets " "]

# Balance the trees across the hierarchy
# A lane's registers see its pin arrival plus the lane's own tree, which
# its slow view gives as a minimum and a maximum clock tree path. The
# lane's port registers are balanced to the middle of that range, and the
# lane's port budgets assume that the band's registers at the other end of
# each path are clocked with them. The target is therefore the latest lane
# pin plus the middle of the lane's tree. Aiming at the lane's latest
# register instead clocked the crossbar's select registers 240 ps after the
# lane's input registers and forced about 1,900 hold buffers on the lanes'
# outputs (wla_top_cts_08). A branch whose sinks are all earlier than the
# target by more than the window gets delay cells in front of it, as far up
# the tree as it can, so that one chain serves the whole branch.
set view [open $::env(WLA_LANE_VIEWS)/wla_lane_SS.lib]
set text [read $view]
close $view
foreach kind {min max} {
  set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
  if {![regexp $kind$pattern $text -> lane_$kind]} {
    utl::error FLW 761 "No $kind clock tree path in the lane's slow view."
  }
}

# Let the top's registers spread 50 ps below the target
set ::window 50
set ::lane_middle [expr {($lane_min + $lane_max) / 2.0}]

# Pad with the long hold cell and BUFx2, whose delays at SS driving one
# clock input are about 62 and 22 ps. Stop 10 ps short of the target.
set ::pad_cells {HB4xp67_ASAP7_75t_L 62 BUFx2_ASAP7_75t_L 22}
set ::aim 10
set ::pad_count 0

# Give the mean of the early and late arrival (ps) of a rising edge at a pin at SS
proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ \S+ \^} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-12}]
}

# Give the output net of the clock buffer or gate that a pin feeds, or nothing
proc branch_net {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
    set net [[$inst findITerm Y] getNet]
  } elseif {[string match ICG* $master] && $pin eq "CLK"} {
    set net [[$inst findITerm GCLK] getNet]
  } else {
    return ""
  }
  return [expr {$net eq "NULL" ? "" : $net}]
}

# Give the latest sink arrival at or below an input pin, or nothing
proc sink_latest {iterm} {
  global latest lane_middle register_pins
  set next [branch_net $iterm]
  if {$next ne ""} {
    if {![dict exists $latest $next]} {
      net_latest $next
    }
    return [dict get $latest $next]
  }
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  if {![dict exists $register_pins $pin]} {
    return ""
  }
  set arrival [slow_arrival $pin]
  if {$arrival ne "" && [[$inst getMaster] getName] eq "wla_lane"} {
    set arrival [expr {$arrival + $lane_middle}]
  }
  return $arrival
}

# Note the latest sink arrival below a net
proc net_latest {net} {
  global latest
  set value ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set arrival [sink_latest $iterm]
      if {$arrival ne "" && ($value eq "" || $arrival > $value)} {
        set value $arrival
      }
    }
  }
  dict set latest $net $value
  return $value
}

# Pad the early branches below a net
proc pad_branches {net target} {
  global window pad_cells pad_count aim
  lassign $pad_cells long long_delay short short_delay
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set arrival [sink_latest $iterm]
    if {$arrival eq ""} {
      continue
    }
    set slack [expr {$target - $arrival}]
    set next [branch_net $iterm]

    # A register hung on an inner net of a tree comes a stage early, and
    # is padded on its own only when it misses by more than a short pad
    if {$next eq "" && $slack <= $window + $short_delay} {
      continue
    }
    if {$slack <= $window} {
      pad_branches $next $target
      continue
    }

    # Bring the branch's latest sink up to the target, long pads first
    set delay [expr {$slack - $aim}]
    set longs [expr {int($delay / $long_delay)}]
    set shorts [expr {int(($delay - $longs * $long_delay) / $short_delay)}]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach {cell count} [list $long $longs $short $shorts] {
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin \
          -buffer_name clock_pad_$pad_count -net_name clock_pad_${pad_count}_clk
        incr pad_count
      }
    }
  }
}

# Count register and macro clock pins as sinks, not the tree builder's dummy loads
set ::register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set ::register_pins $pin 1
}

# Find the lanes
set lane_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wla_lane"} {
    lappend lane_insts $inst
  }
}
if {[llength $lane_insts] != 4} {
  utl::error FLW 762 "Expected four lanes, found [llength $lane_insts]."
}

# Pad in rounds, since a pad's delay depends on where it lands
# Each round first legalizes the new buffers and pads. Many land in the
# lanes' fences, next to the gates there, and leave them by up to 17 um.
set_propagated_clock [all_clocks]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source flow/common/region_join.tcl
for {set round 0} {$round < 6} {incr round} {
  join_regions
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ::latest {}
  set core_latest [net_latest $core_clk]
  set cfg_latest [net_latest $cfg_clk]
  if {$round == 0} {
    set target 0
    foreach lane $lane_insts {
      set pin [get_pins [$lane getName]/core_clk]
      set target [expr {max($target, [slow_arrival $pin] + $::lane_middle)}]
    }
    puts [format "Clock tree: latest sink %.1f ps at SS, lane middle %.1f ps" \
      [expr {max($core_latest, $cfg_latest)}] $::lane_middle]
  }
  set before $::pad_count
  pad_branches $core_clk $target
  pad_branches $cfg_clk $target
  puts [format "Clock tree: balance round %d, target %.1f ps at SS, %d pads" $round $target [expr {$::pad_count - $before}]]
  if {$::pad_count == $before} {
    break
  }
}
global_connect

# Leave the test clock's tree to the flow's own call of the tree builder
# A second call in one session stops with CTS-0065 unless the first call's
# wire unit is reset, and crashes while it places dummy loads, so the
# flow's call builds the test clock's tree without them.
cts::reset_wire_segment_distance_unit
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -dont_use_dummy_load -clk_nets [[[$block findBTerm tap_tck] getNet] getName]"
