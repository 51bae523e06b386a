# Port buffers beside their pins

# Move each port buffer to its pin
# Timing-driven global placement left 56 of 758 port buffers more than
# 100 um from their pins. The buffer of flush_tdata[90] stood 450 um east
# of its pin at the commit FIFO, and the egress's output paths missed by up
# to 565 ps in placement repair (wla_top_place_42). A buffer of a pin's own
# net goes to the core edge at its pin, and the legalizer spreads them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set total 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) > [ord::microns_to_dbu 20.0]} {
    incr moved
  }
  $inst setLocation $x $y
  incr total
}
puts "Port buffers: $total placed at their pins, $moved of them from over 20 um away"
