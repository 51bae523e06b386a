# Top scan chain stitching by location
#
# Chain c runs scan_in[c], lane 0 to lane 3 (already joined in the RTL), then
# a share of the top's core_clk flops, a lockup latch, and a share of the
# cfg_clk flops to scan_out[c]. The latch is open while core_clk is low, so
# the last core flop's data waits half a period before the cfg flops see it.
# It runs ahead of placement resizing, like the lane's stitching, so that
# repair_design buffers the scan nets.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set chain_file "$::env(RESULTS_DIR)/scan_chains.txt"
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
if {$lockup_master eq "NULL"} {
  utl::error FLW 751 "DLLx1_ASAP7_75t_L is not loaded."
}

# Trace a clock pin back through clock gates to its port
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# Collect the scan flops by clock
# The TAP stays off the chains, since tck is asynchronous to the scan clocks
# and the TAP holds the synchronizers. Its scan flops take SI from their own
# D, so that scan_en changes nothing there.
set domains [dict create core_clk {} cfg_clk {}]
set kept_off 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root eq "tap_tck"} {
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
    incr kept_off
    continue
  }
  if {![dict exists $domains $root]} {
    utl::error FLW 752 "[$inst getName] is clocked from '$root', which no chain serves."
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] [[[$inst findITerm CLK] getNet] getName]]
}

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

# Order a domain gate by gate, so that neighbours share a clock subtree
# A gate's flops are taken in 100 um slices, and the slices in the order of
# their distance along the strip from the start. Nearest-neighbour order over
# whole gates left jumps across the strip, and the scan step from the commit
# FIFO's MBIST copy to lane 0's missed the functional period by 264.1 ps
# (wla_top_place_17), since the scan flops' SI check holds in every mode.
proc scan_order {flops x y} {
  set slice [ord::microns_to_dbu 100.0]
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups "[lindex $flop 3] [expr {[lindex $flop 1] / $slice}]" $flop
  }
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
  set keyed {}
  foreach centroid $centroids {
    lappend keyed [list [expr {abs([lindex $centroid 1] - $x)}] $centroid]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    set group [lindex $entry 1]
    set members [scan_nearest [dict get $groups [lindex $group 0]] $x $y]
    lappend ordered {*}$members
    lassign [lindex $members end] inst x y
  }
  return $ordered
}

# End each chain on a register held at the west pins
# The chains end at scan_out on the west edge, whose budget leaves about
# 500 ps after the core_clk edge. The cfg_clk order ends wherever placement
# puts the register file, and scan_out[7] missed by 89.5 ps from a flop
# about 500 um from its pin (wla_top_place_44). The register file's eight
# handshake registers are held at those pins (flow/wla_top/held_cells.tcl),
# one for each chain, matched to the pins in their order along the edge.
set end_flops {}
set cfg_flops {}
foreach flop [dict get $domains cfg_clk] {
  if {[regexp {^u_regfile/(aw_ready|w_ready|b_valid|ar_ready|r_valid|irq|csr_bresp|csr_rresp)(\$|\\\[)} \
      [[lindex $flop 0] getName]]} {
    lappend end_flops $flop
  } else {
    lappend cfg_flops $flop
  }
}
if {[llength $end_flops] != $chain_count} {
  utl::error FLW 756 "[llength $end_flops] handshake registers found to end $chain_count chains."
}
dict set domains cfg_clk $cfg_flops
set end_flops [lsort -integer -index 2 $end_flops]
set end_ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 753 "Port scan_out\[$chain\] is missing."
  }
  lappend end_ports [list $chain [[$port getBBox] yMin]]
}
set chain_end [dict create]
foreach entry [lsort -integer -index 1 $end_ports] flop $end_flops {
  dict set chain_end [lindex $entry 0] $flop
}

# Start from the lane-3 end of the chains
set lane_end [$block findBTerm "scan_out\[0\]"]
if {$lane_end eq "NULL"} {
  utl::error FLW 753 "Port scan_out\[0\] is missing."
}
set box [$lane_end getBBox]
set core_order [scan_order [dict get $domains core_clk] [$box xMin] [$box yMin]]
set last [lindex $core_order end]
set cfg_order [scan_order [dict get $domains cfg_clk] [lindex $last 1] [lindex $last 2]]
set core_count [llength $core_order]
set cfg_count [llength $cfg_order]
if {$core_count < $chain_count || $cfg_count < $chain_count} {
  utl::error FLW 754 "$core_count core_clk and $cfg_count cfg_clk scan flops for $chain_count chains."
}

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

# Append the top's flops to each lane chain
set core_clock [[$block findBTerm core_clk] getNet]
set handle [open $chain_file w]
puts $handle "# chain core_flops cfg_flops, then the top's flops from the lane-3 end to scan_out"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    utl::error FLW 755 "scan_out\[$chain\] is not driven by the lanes."
  }
  # Global placement kept this lane-to-port net unbuffered; it is rewired now
  # The net keeps the port's name unless it is renamed, and a netlist then
  # joins the lane's scan output to the port, which the new net drives.
  $net setDoNotTouch 0
  $port disconnect
  $net rename "scan_lane_out_$chain"
  set core_part [lrange $core_order [expr {$chain * $core_count / $chain_count}] \
    [expr {($chain + 1) * $core_count / $chain_count - 1}]]
  # Give the last chain the first cfg_clk flops
  # The core flops run west to east from lane 0's chain ends, and the cfg_clk
  # order starts nearest the last of them, so the chains take the cfg flops in
  # reverse. In order, the chain that ends at the commit FIFO went on to the
  # register file's west end, 1,100 um away, and its lockup latch missed by
  # 241.5 ps (wla_top_place_25).
  set slot [expr {$chain_count - 1 - $chain}]
  set cfg_part [lrange $cfg_order [expr {$slot * $cfg_count / $chain_count}] \
    [expr {($slot + 1) * $cfg_count / $chain_count - 1}]]
  puts $handle "chain $chain [llength $core_part] [expr {[llength $cfg_part] + 1}]"

  foreach flop $core_part {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    puts $handle [$inst getName]
    set net [scan_output_net $block [$inst findITerm QN]]
  }

  # Hold the data across the change of clock
  # The latch passes its data half a period before the cfg flop takes it, so
  # it is placed at that flop. The step from the last core flop, which may
  # stand across the strip, then has the whole period (at the last core
  # flop, the half-period step to the register file missed by 392.5 ps).
  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
  [$lockup findITerm CLK] connect $core_clock
  [$lockup findITerm D] connect $net
  set first [lindex $cfg_part 0]
  $lockup setLocation [lindex $first 1] [lindex $first 2]
  $lockup setPlacementStatus PLACED
  puts $handle [$lockup getName]
  set net [scan_output_net $block [$lockup findITerm Q]]

  foreach flop $cfg_part {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    puts $handle [$inst getName]
    set net [scan_output_net $block [$inst findITerm QN]]
  }
  set end [lindex [dict get $chain_end $chain] 0]
  set si [$end findITerm SI]
  if {[$si getNet] ne "NULL"} {
    $si disconnect
  }
  $si connect $net
  puts $handle [$end getName]
  set net [scan_output_net $block [$end findITerm QN]]
  $port connect $net
  set end_box [$end getBBox]
  set port_box [$port getBBox]
  puts [format "Scan chain %d: %d core_clk flops, lockup latch, %d cfg_clk flops, ending on %s %.1f um from its pin" \
    $chain [llength $core_part] [expr {[llength $cfg_part] + 1}] [$end getName] \
    [ord::dbu_to_microns [expr {abs([$end_box xMin] - [$port_box xMin]) + abs([$end_box yMin] - [$port_box yMin])}]]]
}
close $handle
puts "Scan stitch: $kept_off tap_tck flops kept off the chains"
puts "Scan stitch: $core_count core_clk and $cfg_count cfg_clk flops on $chain_count chains, order in $chain_file"

# Release scan_en for repair_design, behind its tree
set enable_net [[$block findBTerm scan_en] getNet]
$enable_net setDoNotTouch 0
source flow/common/enable_tree.tcl
enable_tree $enable_net scan_enable
set index 0
foreach net [enable_only_nets 17] {
  enable_tree $net test_enable_$index
  incr index
}

source flow/wla_top/port_buffers.tcl

# Hand the held cells back to the legalizer
# They are the only standard cells that global placement kept fixed
# (flow/wla_top/held_cells.tcl).
set handed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr handed
  }
}
puts "Scan stitch: $handed held cells handed back to the legalizer"
