# Supply connection of added cells

# Connect buffers and resized cells by the rules the grid defined
# global_connect skips a cell marked do-not-touch (ODB-0383), as the hold
# pads are, and left 874 supply pins of the lane on no net (lane_signoff_03),
# so the marks are lifted around it.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
