# Lane SRAM placement
#
# Die size. Synthesis gives 5,257 um2 of standard cells (38,145 cells,
# 8,569 flops) and 8 x 1,404.5 = 11,236 um2 of SRAM. The scan swap adds
# 8,569 x 0.0729 = 625 um2 (SDFHx1 against DFFHQNx1), and taps and end
# caps about 100 um2, so 53% utilization needs a core of
# (5,257 + 625 + 100 + 11,236) / 0.53 = 32,490 um2. The SRAM row fixes the
# width at 8 x 16.72 um plus four pin channels. The credit-loop write
# queue then brought the placed content to 19,022 um2 (lane_place_04), so
# 53% now needs 35,890 um2: a core of 259.84 x 137.16 um (508 rows, pin
# channels of about 31.5 um) and a die of 262.0 x 139.32 um.
#
# Row of eight, unrotated, in mirrored pairs. In each pair the west SRAM
# is flipped (MY), so both face the shared pin channel between them. The
# pairs stand back to back and the outer ones flush with the core edge,
# so no sliver of rows is left beside an SRAM. Each pair holds one
# position of both banks, bank 0 to the west, positions 0 to 3 from west
# to east. A position's write queue feeds the same word to both banks, so
# its 128 data wires end in one pin channel and need not cross the SRAM
# row, where M2 and M4 are blocked.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the SRAMs and order them by position and bank
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lassign [regexp -all -inline {\d+} [string map {fakeram_256x128 {} 256x128 {}} [$inst getName]]] bank position
    lappend srams [list [list $position $bank] [$inst getName] $inst]
  }
}
if {[llength $srams] != 8} {
  utl::error FLW 711 "Expected 8 SRAMs, found [llength $srams]."
}
set srams [lsort -dictionary -index 0 $srams]

# Split the core width between SRAMs and channels
set master [[lindex $srams 0 2] getMaster]
set sram_width [$master getWidth]
set sram_height [$master getHeight]
set channel [expr {([$core dx] - 8 * $sram_width) / 4}]
if {$channel < [ord::microns_to_dbu 18.0]} {
  utl::error FLW 712 "Pin channels of [ord::dbu_to_microns $channel] um are too narrow."
}

# Place the row north of the centre, on a multiple of 2.16 um, which is on
# the rows (0.27 um) and on the M4 pin tracks (0.048 um)
# Over the row only the pin channels carry M2 and M4, so every horizontal wire
# runs in the strips north and south of it. With the row centred, the south
# strip (24.8 um) overflowed by about 230 tracks across the middle of the lane
# while the north one had room (lane_route_05), so the south gets 64% of the
# height beside the row, about 33.5 um against 19.7 um.
set step [ord::microns_to_dbu 2.16]
set y [expr {[$core yMin] + int(([$core dy] - $sram_height) * 0.64)}]
set y [expr {($y / $step) * $step}]

# Place each pair, then check that the row is legal
set x [$core xMin]
set index 0
foreach entry $srams {
  lassign $entry indices name inst
  if {$index % 2 == 0} {
    set orientation MY
    set left $x
    set x [expr {$x + $sram_width + $channel}]
  } else {
    set orientation R0
    set left [expr {$index == 7 ? [$core xMax] - $sram_width : $x}]
    set left [expr {$index == 7 ? ($left / $site_width) * $site_width : $left}]
    set x [expr {$left + $sram_width}]
  }
  set left [expr {($left / $grid) * $grid}]
  place_macro -macro_name $name -location [list [ord::dbu_to_microns $left] [ord::dbu_to_microns $y]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "SRAM %-60s %s at %8.3f %8.3f" $name $orientation [ord::dbu_to_microns $left] [ord::dbu_to_microns $y]]
  incr index
}

# Check the row
source flow/common/macro_legal.tcl
check_macro_placement
puts "SRAM channels: [ord::dbu_to_microns $channel] um"
