# Lane global-route preparation

source flow/common/grt_layers.tcl

# Keep the flow's slew repair off the nets into the tree stage's hold pads
# The pads are marked do-not-touch, so that the later repairs keep them, and
# the flow's slew repair after global routing stopped with RSZ-3006 on a
# net that it buffered in front of one (lane_route_20). The hook after
# global routing repairs these nets with the pads freed.
set ::pad_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold_pad_* [$inst getName]] || ![$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend ::pad_nets [$net getName]
  }
}
puts "Global route: [llength $::pad_nets] nets into hold pads kept from the flow's repair"

# Keep the repairs after global routing off the record port's ready path
# rec_tready is the ingress register gated by rst_sync_n next to the pins,
# a path from the lane's south pins to its north pins. Both the flow's setup
# repair and its parasitic update stopped on it (signal 11 in lane_route_22,
# DRT-9419 on a tree load cell in lane_route_23), each time after some
# hundred moves at the same slack on rec_tready. The nets of its fan-in
# cone, back to registers and ports, keep the buffers of placement and the
# tree stage until the hook after global routing has repaired the rest, and
# the hook then reports the path.
set ::ready_nets {}
set block [ord::get_db_block]
set pending [list [[$block findBTerm rec_tready] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  $net setDoNotTouch 1
  lappend ::ready_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
if {![llength $::ready_nets]} {
  utl::error FLW 773 "rec_tready has no net to keep."
}
puts "Global route: [llength $::ready_nets] nets of the rec_tready path kept from the repairs"
