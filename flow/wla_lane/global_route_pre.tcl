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
# a path from the lane's south pins to its north pins. The flow's setup
# repair stopped on it three times, after hundreds of moves: with
# signal 11 (lane_route_22), with DRT-9419 on a tree load cell in its
# parasitic update (lane_route_23), and, with the path's nets marked
# do-not-touch, with ODB-0372 when it moved a load of one of them
# (lane_route_24). Setup to the port is set aside for the repairs, and the
# hook after global routing restores it before the constraints are written
# and reports the path. This is no timing exception of the design: the
# stage's written constraints and sign-off time the path.
set_false_path -setup -to [get_ports rec_tready]
puts "Global route: setup to rec_tready set aside for the repairs"
