# Lane global-route preparation

source flow/common/grt_layers.tcl

# The repairs of this stage aim at the global-route margin
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
puts "Global route: setup margin $::env(SETUP_SLACK_MARGIN) ps"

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
