# Lane clock tree preparation

# Estimate clock wires on M5, where the tree is routed, not at the
# platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Check that each SRAM is clocked through a gate of its own
# The tree builder takes every clock gate for a macro sink, the SRAMs'
# gates too, and balances the gates on a tree of their own against the
# register tree, counting each gate's own delay.
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getMaster]
    }
  }
  if {[llength [$net getITerms]] != 2 || ![string match ICG* [[lindex $drivers 0] getName]]} {
    utl::error FLW 751 "SRAM [$inst getName] is not clocked through a gate of its own."
  }
  incr gated
}
puts "Clock tree: $gated SRAMs behind their own clock gates"

# Give each pin channel's slice of the lane a clock net of its own
# The SRAM row blocks M2 and M4 outside the pin channels, so a clock wire
# between two channels at the row's height goes round the row. The tree
# builder counts such wires at their Manhattan length and put the top of the
# tree on the lane's midline, where on global routes its first stages took
# 212 and 125 ps instead of about 40 (lane_route_18). A buffer in the south
# strip below each channel drives every sink from the middle of the SRAM
# pair west of the channel to the middle of the pair east of it, so the
# tree builder builds each slice on its own and joins the four buffers in
# the strip. A fixed binary tree of buffers above them added about 90 ps of
# insertion delay, because the builder buffers each of its nets again.
set block [ord::get_db_block]

# Find the pin channels between the SRAMs
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
set boxes [lsort -integer -index 0 $boxes]
set row_bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
set channels {}
for {set index 1} {$index < [llength $boxes]} {incr index} {
  set west [lindex $boxes [expr {$index - 1}] 1]
  set east [lindex $boxes $index 0]
  if {$east - $west > [ord::microns_to_dbu 5.0]} {
    lappend channels [expr {($west + $east) / 2}]
  }
}
puts "Clock slices: [llength $channels] pin channels at x [lmap x $channels {ord::dbu_to_microns $x}] um"

# Slice of an x position: 0 for the westmost channel
proc clock_slice {x channels} {
  set slice 0
  while {$slice + 1 < [llength $channels] && \
      $x > ([lindex $channels $slice] + [lindex $channels [expr {$slice + 1}]]) / 2} {
    incr slice
  }
  return $slice
}

# Move each register clock gate into the slice of most of its sinks
# Placement leaves the framer's grant gates in channel 2 while 35 of each
# gate's 40 registers stand in channel 1, so the gated tree crossed the SRAM
# pair between them twice, and its upper nets took 100 to 160 um more wire
# on global routes than their Manhattan length (lane_route_19). A gate whose
# sinks lie mostly in another slice goes beside the sink nearest their
# median, where the tree builder starts its tree.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set points {}
  set sram_gate 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set sram_gate 1
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y [clock_slice $x $channels]]
  }
  if {$sram_gate || [llength $points] < 2} {
    continue
  }
  set counts {}
  foreach point $points {
    dict incr counts [lindex $point 2]
  }
  set major [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  lassign [$inst getLocation] gate_x gate_y
  if {[clock_slice $gate_x $channels] == $major} {
    continue
  }
  set members [lsearch -all -inline -index 2 $points $major]
  set xs [lsort -integer [lmap point $members {lindex $point 0}]]
  set ys [lsort -integer [lmap point $members {lindex $point 1}]]
  set median [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
  set nearest [lindex $members 0]
  foreach point $members {
    if {abs([lindex $point 0] - [lindex $median 0]) + abs([lindex $point 1] - [lindex $median 1]) <
        abs([lindex $nearest 0] - [lindex $median 0]) + abs([lindex $nearest 1] - [lindex $median 1])} {
      set nearest $point
    }
  }
  $inst setLocation [lindex $nearest 0] [lindex $nearest 1]
  incr gates_moved
}
puts "Clock slices: $gates_moved register clock gates moved into the slice of most of their sinks"

# Give every other slice of a gate's registers a copy of the gate
# After the move, the framer's 16 grant gates still clocked a few of their
# 40 registers across the SRAM pair in the next channel. On converged
# global routes the router took those nets round the row, and setup from the
# grant registers into the framer's frame data read -373.5 ps before the
# flow's repair (lane_route_21), against +6.5 ps after the tree on
# estimates. Where the gate and such a group both stand at the row's
# height, a copy in the group's slice, beside the sink nearest the median of
# its registers there, shares the gate's enable and test enable, so that
# the gated net stays in its slice. Groups in the south strip are reached
# along the strip and keep the gate.
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set groups [dict create]
  set sram_gate 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set sram_gate 1
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [clock_slice $x $channels] [list $iterm $x $y]
  }
  if {$sram_gate || [dict size $groups] < 2} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  if {$gate_y < $row_bottom} {
    continue
  }
  set home [clock_slice $gate_x $channels]
  set copy 0
  dict for {slice members} $groups {
    if {$slice == $home} {
      continue
    }
    set xs [lsort -integer [lmap member $members {lindex $member 1}]]
    set ys [lsort -integer [lmap member $members {lindex $member 2}]]
    set mx [lindex $xs [expr {[llength $xs] / 2}]]
    set my [lindex $ys [expr {[llength $ys] / 2}]]
    if {$my < $row_bottom} {
      continue
    }
    set nearest [lindex $members 0]
    foreach member $members {
      if {abs([lindex $member 1] - $mx) + abs([lindex $member 2] - $my) <
          abs([lindex $nearest 1] - $mx) + abs([lindex $nearest 2] - $my)} {
        set nearest $member
      }
    }
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_slice$slice"]
    set clone_net [odb::dbNet_create $block "[$gated getName]_slice$slice"]
    $clone_net setSigType CLOCK
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getName] ne "GCLK"} {
        [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
    [$clone findITerm GCLK] connect $clone_net
    $clone setLocation [lindex $nearest 1] [lindex $nearest 2]
    $clone setPlacementStatus PLACED
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    incr copy
    incr gate_copies
  }
}
puts "Clock slices: $gate_copies register clock gate copies for registers at the row's height in another slice than their gate's"

# Place one buffer for each channel in the south strip, fed by the port
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set strip_y [expr {$row_bottom - [ord::microns_to_dbu 8.0]}]
set clock_net [[$block findBTerm core_clk] getNet]
set channel_nets {}
set index 0
foreach x $channels {
  set buffer [odb::dbInst_create $block $master clock_channel_$index]
  $buffer setLocation $x $strip_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_channel_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  lappend channel_nets $net
  incr index
}

# Hand every sink of the clock port to the channel of its slice
set moved {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [string match clock_channel_* [[$iterm getInst] getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [[[$iterm getInst] getBBox] xMin]
  }
  set slice [clock_slice $x $channels]
  $iterm disconnect
  $iterm connect [lindex $channel_nets $slice]
  dict incr moved $slice
}
dict for {slice count} $moved {
  puts "Clock slices: channel $slice drives $count sinks"
}
