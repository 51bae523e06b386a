# Test-enable buffer trees
#
# Left to repair_design, a test enable into thousands of scan flops or clock
# gates became a chain of buffers through its loads: about 120 buffers and
# 6.4 ns from the top's scan_en port on global-route parasitics
# (wla_top_grt_06), against the shift period of 5 ns in which the tester's
# change must settle, and 590 ps of slew at the lane's clock-gate test
# enables (lane_signoff_02). Each such net is split here by position into
# groups, each group gets a buffer, and the buffers are grouped again until
# the driver sees a few loads. repair_design then adds repeaters on the long
# upper nets only.

# Split loads {iterm x y} into groups of at most limit, halving the longer side
# A group whose loads lie on both sides of a macro is first split across
# it, because its wire would run round or over the macro. In lane_route_12
# a BUFx4f fed 12 scan enables in the pin channels on either side of an
# SRAM (308 ps at SS on global-route parasitics, against 200 ps).
# A reach above zero also splits groups wider than reach (DBU, width plus
# height).
proc enable_groups {loads limit {reach 0}} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  foreach box $::enable_macros {
    lassign $box box_left box_bottom box_right box_top
    set index 0
    if {$left < $box_right && $right > $box_left && $bottom < $box_bottom && $top > $box_top} {
      set index 2
      set cut [expr {($box_bottom + $box_top) / 2}]
    } elseif {$bottom < $box_top && $top > $box_bottom && $left < $box_left && $right > $box_right} {
      set index 1
      set cut [expr {($box_left + $box_right) / 2}]
    }
    if {$index} {
      set near {}
      set far {}
      foreach load $loads {
        if {[lindex $load $index] < $cut} {
          lappend near $load
        } else {
          lappend far $load
        }
      }
      return [concat [enable_groups $near $limit $reach] [enable_groups $far $limit $reach]]
    }
  }
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  if {[llength $loads] <= $limit && ($reach <= 0 || $width + $height <= $reach)} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [enable_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $reach] \
    [enable_groups [lrange $sorted $half end] $limit $reach]]
}

# Position of a load pin, or of its instance
proc enable_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $iterm $x $y]
}

# Build a tree of buffers over the input loads of a net
# Each buffer goes to the load nearest its group's centre, which always
# stands on a row, since a centre can fall on an SRAM or a lane. A reach in
# um bounds the groups of the first level and doubles at each level above.
proc enable_tree {net prefix {reach 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Collect the macro outlines
  set ::enable_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::enable_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set reach [expr {round($reach * [$block getDefUnits])}]

  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [enable_point $iterm]
    }
  }
  set load_count [llength $loads]
  set level 0
  foreach {limit cell} {16 BUFx4f_ASAP7_75t_R 8 BUFx12f_ASAP7_75t_R 8 BUFx12f_ASAP7_75t_R \
      8 BUFx12f_ASAP7_75t_R 8 BUFx12f_ASAP7_75t_R} {
    if {[llength $loads] <= $limit} {
      break
    }
    set groups [enable_groups $loads $limit $reach]
    if {[llength $groups] == [llength $loads]} {
      break
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 770 "$cell is not loaded."
    }
    set next {}
    set index 0
    foreach group $groups {
      set name "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      set x 0
      set y 0
      foreach load $group {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $branch
        incr x $load_x
        incr y $load_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set nearest [lindex $group 0]
      foreach load $group {
        if {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y) <
            abs([lindex $nearest 1] - $x) + abs([lindex $nearest 2] - $y)} {
          set nearest $load
        }
      }
      set box [[[lindex $nearest 0] getInst] getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $branch
      set input [$buffer findITerm A]
      $input connect $net
      lappend next [list $input [lindex $nearest 1] [lindex $nearest 2]]
      incr index
    }
    puts "Enable tree [$net getName]: level $level, [llength $next] $cell"
    set loads $next
    set reach [expr {2 * $reach}]
    incr level
  }
  puts "Enable tree [$net getName]: $load_count loads, $level levels, [llength $loads] left on the net"
}

# Find the nets whose every load is a scan or clock-gate enable
proc enable_only_nets {minimum} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set count 0
    set other 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr count
      } else {
        incr other
      }
    }
    if {$count >= $minimum && !$other} {
      lappend found $net
    }
  }
  return $found
}
