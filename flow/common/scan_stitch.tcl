# Scan chain stitching
#
# This runs ahead of placement resizing, on the globally placed cells, so
# the order follows the final placement and repair_design still buffers
# the scan nets and the long wires to the scan pins. The flops are ordered
# gate by gate, each nearest-neighbour, and the order is cut into chains
# of equal length. SDFH has only QN, so a chain inverts once per flop.

set block [ord::get_db_block]
set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8}]
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "$::env(RESULTS_DIR)/scan_chains.txt"}]
set no_end [expr {[info exists ::env(SCAN_NO_END)] ? $::env(SCAN_NO_END) : {}}]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 741 "Only $flop_count scan flops for $chain_count chains."
}

# Find the scan ports
set ports_in {}
set ports_out {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach {kind list} {in ports_in out ports_out} {
    set term [$block findBTerm "scan_${kind}\[$chain\]"]
    if {$term eq "NULL"} {
      utl::error FLW 742 "Port scan_${kind}\[$chain\] is missing."
    }
    lappend $list $term
  }
}

# Reserve the flops nearest each scan pin for the chains' ends
# The scan ports keep 60% of the period outside, so the wire between a pin
# and its chain's end flop must stay short (lane_route_06 missed by 493 ps
# where a chain ended far from scan_out). The hop from such a flop into the
# rest of its chain has the whole period.
set ends [dict create]
foreach kind {out in} {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set box [[lindex [set ports_$kind] $chain] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index 0
    set best_distance -1
    for {set member 0} {$member < [llength $flops]} {incr member} {
      lassign [lindex $flops $member] inst flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set index $member
        set best_distance $distance
      }
    }
    dict set ends $kind,$chain [lindex $flops $index]
    set flops [lreplace $flops $index $index]
  }
}
set pool_count [llength $flops]

# Order flops nearest-neighbour from a point
proc scan_nearest {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign $flop inst x y
  }
  return $order
}

# Group the flops by the clock net at their CLK pin, so that neighbours on
# a chain share a clock gate and its subtree. Neighbours under different
# gates see the skew between them on every SI hold check.
set groups [dict create]
foreach flop $flops {
  set net [[[lindex $flop 0] findITerm CLK] getNet]
  dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $flop
}

# Visit the groups nearest centroid first, starting at the scan pins
set pin_box [[lindex $ports_in 0] getBBox]
set x [$pin_box xMin]
set y [$pin_box yMin]
set centroids {}
dict for {name members} $groups {
  set sum_x 0
  set sum_y 0
  foreach flop $members {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  lappend centroids [list $name [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set ordered {}
foreach group [scan_nearest $centroids $x $y] {
  set members [scan_nearest [dict get $groups [lindex $group 0]] $x $y]
  lappend ordered {*}$members
  lassign [lindex $members end] inst x y
}

# Cut the order into chains of equal length
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [list [dict get $ends in,$chain] {*}[lrange $ordered [expr {$chain * $pool_count / $chain_count}] \
    [expr {($chain + 1) * $pool_count / $chain_count - 1}]] [dict get $ends out,$chain]]

  # Keep a synchronizer's first stage off the chain's end
  set last [lindex $order end 0]
  foreach pattern $no_end {
    if {[string match $pattern [$last getName]]} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
      break
    }
  }
  lappend chains $order
}
puts "Scan stitch: [dict size $groups] clock groups"

# Return the net on an output pin, making one if the pin has none
proc scan_output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Free the output ports from the constant the RTL ties them to
set constants {}
foreach term $ports_out {
  set net [$term getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend constants [$input getNet]
          }
        }
        odb::dbInst_destroy $driver
      }
    }
    $term disconnect
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# Remove tie cells left without a load
foreach net [lsort -unique $constants] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {!$loads && ![llength [$net getBTerms]]} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# Stitch each chain and write its order for the top and the shift check
set handle [open $chain_file w]
puts $handle "# chain length inverting, then the flops from scan_in to scan_out"
set hops_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set term [lindex $ports_in $chain]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $term connect $net
  }
  set length [llength $order]
  puts $handle "chain $chain $length [expr {$length % 2}]"
  set hops 0
  set previous {}
  foreach flop $order {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    if {[llength $previous]} {
      incr hops [expr {abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
    }
    puts $handle [$inst getName]
    set net [scan_output_net $block [$inst findITerm QN]]
    set previous $flop
  }
  [lindex $ports_out $chain] connect $net
  set hops_total [expr {$hops_total + $hops}]
  puts [format "Scan chain %d: %d flops, %.0f um between flops" $chain $length [ord::dbu_to_microns $hops]]
}
close $handle
puts [format "Scan stitch: %d flops in %d chains, %.0f um in all, order in %s" $flop_count $chain_count \
  [ord::dbu_to_microns $hops_total] $chain_file]

# Build the test-enable trees
# Groups of the first level stay within 40 um (width plus height). The 83
# clock-gate enables had fallen into groups of 11 across 170 um, 363 ps at
# SS on global-route parasitics (lane_route_12).
source flow/common/enable_tree.tcl
enable_tree [[$block findBTerm scan_en] getNet] scan_enable 40
set index 0
foreach net [enable_only_nets 17] {
  enable_tree $net test_enable_$index 40
  incr index
}

# Free the test enables for this session, so that repair_design buffers
# them. The functional constraints hold scan_en and test_mode by case
# analysis, which hides a fanout of every scan flop and clock gate.
unset_case_analysis [get_ports {scan_en test_mode}]
