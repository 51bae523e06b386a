# Top floorplan

# Band height
# The band under the lanes carries every net that crosses the strip: 4 x 268 crossbar
# source wires, 256 flush return wires and about 60 control wires, so about 1,390 at the
# centre. They run on M4 (pitch 0.048 um, 20.8 tracks per um) and M6 (pitch 0.064 um,
# 15.6 tracks per um) only, because M2 is too slow over 700 um. The band's M6 straps
# (2 x 0.288 um at a 10.8 um pitch, with spacing) take 12 of every 169 M6 tracks, which
# leaves 14.5 per um, so the band offers 35.3 tracks per um. Global routing keeps 25% of
# each layer for itself, and the long nets should take at most 80% of the rest so that
# local M4 and M6 wiring still fits. That asks for 1,390 / (35.3 x 0.75 x 0.8) = 65.6 um
# of rows, plus the row halo under the lanes, so the band is 270 rows (72.9 um).

# Outline
# Four lanes stand in a row with 11.888 um channels (at most 12 um). The lane pitch of
# 273.888 um is a multiple of 0.432 um, whole M5 tracks and whole sites, so every lane's
# pins stand on the top's tracks: at 273.872 um lanes 1 and 2 fell a third of a track off
# and pin access found no point on their clock pins (wla_top_grt_01). With the placed
# lane of 262.0 x 139.32 um the row is 4 x 262.0 + 3 x 11.888 = 1,083.66 um wide. The core is the
# band plus the lane height, 72.90 + 139.32 = 212.22 um (786 rows). Margins of 2.16 um at
# the west and east and 1.08 um at the south and north give the 1,088.0 x 214.38 um
# outline in config.mk, an aspect ratio of 5.08.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_height 72.90
set channel 11.888

# Find the lanes, west to east
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wla_lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
if {[llength $lanes] != 4} {
  utl::error FLW 1 "expected four wla_lane instances, found [llength $lanes]"
}

# Place the lanes along the north edge
set lane_width [ord::dbu_to_microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [ord::dbu_to_microns [[[lindex $lanes 0] getMaster] getHeight]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set lane_y [expr {$core_top - $lane_height}]
if {$lane_y - $core_bottom < $band_height - 0.01} {
  utl::error FLW 2 "band is [expr {$lane_y - $core_bottom}] um, below $band_height um"
}
set x [ord::dbu_to_microns [$core xMin]]
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0 -exact
  $lane setPlacementStatus FIRM
  set x [expr {$x + $lane_width + $channel}]
}

# Find the commit-FIFO SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 4} {
  utl::error FLW 3 "expected four fakeram_256x64 instances, found [llength $srams]"
}

# Place the SRAMs at the east end of the band
# They stand flush with the south core edge in two mirrored pairs, each facing a shared
# pin channel, beyond lane 3's crossbar registers, so they take no crossbar tracks.
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set pin_channel 10.80
set x [expr {[ord::dbu_to_microns [$core xMax]] - 0.54}]
foreach {facing_west facing_east} [lreverse $srams] {
  set x [expr {$x - $sram_width}]
  place_macro -macro_name [$facing_west getName] -location [list $x $core_bottom] -orientation R0
  $facing_west setPlacementStatus FIRM
  set x [expr {[ord::dbu_to_microns [[$facing_west getBBox] xMin]] - $pin_channel - $sram_width}]
  place_macro -macro_name [$facing_east getName] -location [list $x $core_bottom] -orientation MY
  $facing_east setPlacementStatus FIRM
  set x [expr {[ord::dbu_to_microns [[$facing_east getBBox] xMin]] - 1.08}]
}
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]

# Keep cells out of the strip above the SRAMs
# Cells there would sit under lane 3 with no room to reach either side, so the rows above
# the SRAMs stay empty up to the lanes.
set sram_west [ord::dbu_to_microns [[[lindex $srams 0] getBBox] xMin]]
set sram_top [ord::dbu_to_microns [[[lindex $srams 0] getBBox] yMax]]
set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $sram_west] [ord::microns_to_dbu $sram_top] \
  [$core xMax] [ord::microns_to_dbu $lane_y]]

source [file join [file dirname [info script]] pins.tcl]
