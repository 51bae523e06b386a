# Top global placement preparation

set block [ord::get_db_block]

# Keep port nets that only reach a lane as they are
# The record pins stand on the north edge right above their lane's pins,
# with no row between, so a port buffer there can only be placed far away,
# and timing-driven placement stops with RSZ-2008 ("wire step options
# empty") while it rebuffers one.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  set lanes_only [expr {[llength $iterms] > 0}]
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set lanes_only 0
    }
  }
  if {$lanes_only} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "Global placement: $kept port nets to lane pins kept unbuffered"

# Keep the rel_ready net as it is
# Its pin stands in the channel between lanes 1 and 2, and rebuffering its
# port buffer stops with the same RSZ-2008. The net drives three gates of
# the release port stage beside it, so it needs no repair.
[[$block findBTerm rel_ready] getNet] setDoNotTouch 1

# Leave scan_en to placement resizing
# It reaches 12,657 scan flops, and timing-driven
# placement stopped with the same RSZ-2008 while it rebuffered the port
# buffer. The net matters only at the shift period; flow/wla_top/scan_stitch.tcl
# releases it, so that repair_design buffers it ahead of detailed placement.
[[$block findBTerm scan_en] getNet] setDoNotTouch 1

# Hold the band's small groups where their wires end
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wla_lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
source [file join [file dirname [info script]] held_cells.tcl]
