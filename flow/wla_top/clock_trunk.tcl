# Top clock trunk

set block [ord::get_db_block]
set core [$block getCoreArea]
# Settings that the procedures below share (the flow sources this inside a procedure)
set ::trunk_cell BUFx16f_ASAP7_75t_L
set ::span 140.0
set ::clock_buffers {}
set taps_per_lane 4

# Keep clock buffers off macros and fences
set ::clock_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::clock_obstacles [$inst getBBox]
  }
}
foreach region [$block getRegions] {
  lappend ::clock_obstacles {*}[$region getBoundaries]
}

# Note the tap cells by row, which the clock buffers must not cover
set ::tap_rows [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend ::tap_rows [$box yMin] $box
  }
}

# Find the row that holds x y (dbu), or the nearest one north of it
# The pin channels between the commit-FIFO SRAMs have no rows, and a tap
# landed in one (wla_top_cts_04).
proc row_at {x y} {
  set rows [[ord::get_db_block] getRows]
  set top [[[ord::get_db_block] getCoreArea] yMax]
  for {set probe $y} {$probe < $top} {incr probe [ord::microns_to_dbu 0.27]} {
    foreach row $rows {
      set box [$row getBBox]
      if {$x >= [$box xMin] && $x < [$box xMax] && $probe >= [$box yMin] && $probe < [$box yMax]} {
        return $row
      }
    }
  }
  utl::error FLW 760 "No row at or north of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um for a clock buffer."
}

# Place a clock buffer near x y (um), drive it from input and return its output net
proc clock_buffer {name x y input} {
  global clock_obstacles clock_buffers trunk_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $trunk_cell]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  foreach box $clock_obstacles {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set y [expr {[$box yMax] + [ord::microns_to_dbu 1.5]}]
    }
  }

  # Snap to a site, a row further north while another clock buffer is there,
  # and east past a tap cell
  # Legalization leaves fixed cells where they are, and a buffer on a tap
  # failed the placement check after the tree (wla_top_cts_03).
  set site [ord::microns_to_dbu 0.054]
  set x [expr {(($x - [$master getWidth] / 2) / $site) * $site}]
  set row [row_at $x $y]
  set taken 1
  while {$taken} {
    set y [[$row getBBox] yMin]
    set taken 0
    foreach other $clock_buffers {
      set box [$other getBBox]
      if {[$box yMin] == $y && $x < [$box xMax] && $x + [$master getWidth] > [$box xMin]} {
        set taken 1
        set row [row_at $x [expr {$y + [$master getHeight]}]]
      }
    }
    if {!$taken && [dict exists $::tap_rows $y]} {
      foreach box [dict get $::tap_rows $y] {
        if {$x < [$box xMax] && $x + [$master getWidth] > [$box xMin]} {
          set x [expr {(([$box xMax] - [[[ord::get_db_block] getCoreArea] xMin] + $site - 1) / $site) * $site \
            + [[[ord::get_db_block] getCoreArea] xMin]}]
          set taken 1
        }
      }
    }
  }

  # Fix it there, because the tree builder moves the driver of every net it builds
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend clock_buffers $inst
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# Run a clock from x0 y0 to x1 y1 (um), across first, with buffers at most span apart
proc clock_run {name x0 y0 x1 y1 input} {
  global span
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $span)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set distance [expr {$length * $step / $steps}]
    if {$distance <= $across} {
      set x [expr {$x0 + ($x1 - $x0) * $distance / $across}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 - $y0) * ($distance - $across) / ($length - $across)}]
    }
    set net [clock_buffer ${name}_$step $x $y $net]
  }
  return $net
}

# Find the lanes west to east, with their clock pins
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wla_lane"} {
    lassign [[$inst findITerm core_clk] getAvgXY] found x y
    lappend lanes [list [ord::dbu_to_microns $x] $inst]
  }
}
set lanes [lsort -real -index 0 $lanes]
set lane_south [ord::dbu_to_microns [[[lindex $lanes 0 1] getBBox] yMin]]

# Run the trunk along the middle of the band's free rows under the fences
set band_top $lane_south
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set band_top [expr {min($band_top, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set trunk_y [expr {([ord::dbu_to_microns [$core yMin]] + $band_top) / 2}]

# Take the core clock's sinks off its port
set core_port [$block findBTerm core_clk]
set core_clk [$core_port getNet]
set root_x [ord::dbu_to_microns [[$core_port getBBox] xCenter]]
set sinks {}
foreach iterm [$core_clk getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}
set root [clock_buffer clock_root $root_x $trunk_y $core_clk]

# Branch west and east to a leaf under each lane
# Each half splits at the midpoint of its two lanes, so every lane pin is
# the same number of equal runs from the root.
set splits {}
foreach half [list [lrange $lanes 0 1] [lrange $lanes 2 3]] side {west east} {
  set branch_x [expr {([lindex $half 0 0] + [lindex $half 1 0]) / 2}]
  set branch [clock_run clock_$side $root_x $trunk_y $branch_x $trunk_y $root]
  foreach lane $half {
    lassign $lane lane_x inst
    set name [$inst getName]
    set leaf [clock_run clock_$name $branch_x $trunk_y $lane_x $trunk_y $branch]

    # Drive the lane pin from a buffer right below it
    set pin_net [clock_buffer clock_${name}_pin $lane_x [expr {$lane_south - 2}] $leaf]
    [$inst findITerm core_clk] disconnect
    [$inst findITerm core_clk] connect $pin_net

    # Split off the band under the lane
    lappend splits [list $lane_x [clock_buffer clock_${name}_band $lane_x $trunk_y $leaf]]
  }
}

# Space the band taps evenly under each lane
set edges [list [ord::dbu_to_microns [$core xMin]]]
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  lappend edges [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
}
lappend edges [ord::dbu_to_microns [$core xMax]]
set taps {}
foreach split $splits west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
  set pitch [expr {($east - $west) / $taps_per_lane}]
  for {set index 0} {$index < $taps_per_lane} {incr index} {
    set x [expr {$west + ($index + 0.5) * $pitch}]
    lappend taps [list $x $trunk_y [clock_buffer clock_tap_[llength $taps] $x $trunk_y [lindex $split 1]]]
  }
}

# Give the sinks in a channel between lanes a tap at their centre
# The release port stage stands at the north end of the channel between
# lanes 1 and 2, about 190 um from the trunk. Its tap is fed up the channel
# from the band split of the lane to the west.
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] split [lrange $splits 0 end-1] {
  set west_edge [[[lindex $west 1] getBBox] xMax]
  set east_edge [[[lindex $east 1] getBBox] xMin]
  set members {}
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {$y > [ord::microns_to_dbu $lane_south] && $x > $west_edge && $x < $east_edge} {
      lappend members $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {![llength $members]} {
    continue
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $members]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $members]}]]
  set channel [clock_run clock_channel_[llength $taps] [lindex $split 0] $trunk_y $x [expr {$y - $::span / 2}] [lindex $split 1]]
  lappend taps [list $x $y [clock_buffer clock_tap_[llength $taps] $x $y $channel]]
}

# Give the net of the tap nearest to a pin
proc nearest_tap {iterm taps} {
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set best {}
  foreach tap $taps {
    lassign $tap tap_x tap_y net
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

# Move each sink to the nearest tap
proc tap_sinks {sinks taps} {
  foreach iterm $sinks {
    $iterm connect [nearest_tap $iterm $taps]
  }
}
tap_sinks $sinks $taps

# Copy a gate whose registers spread over more than two tap pitches, one copy a tap
# The tree builder clones such a gate itself (the reservation's round gate,
# whose 240 registers span 578 um), and then leaves the copy's clock pin
# 300 ps of slew at TT.
set tap_pitch [expr {([lindex $edges 1] - [lindex $edges 0]) / $taps_per_lane}]
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set west [ord::dbu_to_microns [$core xMax]]
  set east 0
  foreach load [$gated getITerms] {
    lassign [$load getAvgXY] found x y
    set west [expr {min($west, [ord::dbu_to_microns $x])}]
    set east [expr {max($east, [ord::dbu_to_microns $x])}]
  }
  if {$east - $west <= 2 * $tap_pitch} {
    continue
  }

  # Group the registers by their nearest tap and give each other group a copy
  set groups {}
  foreach load [$gated getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    dict lappend groups [nearest_tap $load $taps] $load
  }
  set home [[$gate findITerm CLK] getNet]
  if {![dict exists $groups $home]} {
    set home [lindex [dict keys $groups] 0]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $home
  }
  set copy 0
  dict for {net loads} $groups {
    if {$net eq $home} {
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
    set clone_net [odb::dbNet_create $block "[$gated getName]_copy$copy"]
    $clone_net setSigType CLOCK
    foreach pin [$gate getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getName] ni {CLK GCLK}} {
        [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
    [$clone findITerm CLK] connect $net
    [$clone findITerm GCLK] connect $clone_net
    lassign [[lindex $loads 0] getAvgXY] found x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach load $loads {
      $load disconnect
      $load connect $clone_net
    }
    incr copy
  }
  puts "Clock trunk: [$gate getName] split into [expr {$copy + 1}] gates, one a tap"
}

# Drive each SRAM clock pin from a buffer right beside it
# The wrappers' ICGx1 gates sit up to 50 um from their SRAM's clock pin,
# which then saw up to 409 ps of slew at SS.
set macro_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "wla_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    set gated [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    $iterm connect [clock_buffer clock_macro_$macro_index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $gated]
    incr macro_index
  }
}

# Run cfg_clk east from its port along the register file, with taps at the band's pitch
# Left to itself, the tree builder put the leaves for the register file's
# west end 240 um east of their registers (448 ps of slew).
set cfg_port [$block findBTerm cfg_clk]
set cfg_clk [$cfg_port getNet]
set cfg_sinks [$cfg_clk getITerms]
set west [ord::dbu_to_microns [$core xMax]]
set east 0
set sum_y 0
foreach iterm $cfg_sinks {
  lassign [$iterm getAvgXY] found x y
  set west [expr {min($west, [ord::dbu_to_microns $x])}]
  set east [expr {max($east, [ord::dbu_to_microns $x])}]
  set sum_y [expr {$sum_y + $y}]
  $iterm disconnect
}
set cfg_y [ord::dbu_to_microns [expr {$sum_y / [llength $cfg_sinks]}]]
set count [expr {max(1, int(ceil(($east - $west) / $tap_pitch)))}]
set pitch [expr {($east - $west) / $count}]
set run_x [ord::dbu_to_microns [expr {max([[$cfg_port getBBox] xCenter], [$core xMin])}]]
set run [clock_buffer clock_cfg_root [expr {$run_x + 2}] [ord::dbu_to_microns [[$cfg_port getBBox] yCenter]] $cfg_clk]
set cfg_taps {}
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$west + ($index + 0.5) * $pitch}]
  set run [clock_run clock_cfg_run_$index $run_x $cfg_y $x $cfg_y $run]
  set run_x $x
  lappend cfg_taps [list $x $cfg_y [clock_buffer clock_cfg_tap_$index $x $cfg_y $run]]
}
tap_sinks $cfg_sinks $cfg_taps
puts "Clock trunk: [llength $::clock_buffers] buffers, [llength $taps] core taps and [llength $cfg_taps] cfg_clk taps, trunk at y [format %.2f $trunk_y] um"
