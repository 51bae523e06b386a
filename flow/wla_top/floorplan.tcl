# Top floorplan

# Band height
# The band under the lanes carries every net that crosses the strip. The plan counted
# only the crossbar's source wires and the flush links, about 1,390 at the centre, and
# sized a 72.9 um band from M4 and M6 alone. With the crossbar and the gather at the
# centre, global routing of the placed band found 3,296 nets across its centre line
# (1,248 on M2, 1,281 on M4, 767 on M6) and 62,313 gcells of overflow after eight
# rounds, most of it where the crossbar region meets lanes 1 and 2 (wla_top_grt_02).
# The band offers 27.8 M2, 20.8 M4 and 14.5 M6 tracks per um (the M6 straps take 12 of
# every 169 tracks), so 47.3 per um once global routing keeps its 25%. To leave 30% for
# local wiring, the band needs 3,296 / (47.3 x 0.7) = 99.5 um, so it is 370 rows
# (99.9 um).

# Outline
# Four lanes stand in a row with 11.888 um channels (at most 12 um). The lane pitch of
# 273.888 um is a multiple of 0.432 um, whole M5 tracks and whole sites, so every lane's
# pins stand on the top's tracks: at 273.872 um lanes 1 and 2 fell a third of a track off
# and pin access found no point on their clock pins (wla_top_grt_01). With the placed
# lane of 262.0 x 139.32 um the row is 4 x 262.0 + 3 x 11.888 = 1,083.66 um wide. The core is the
# band plus the lane height, 99.90 + 139.32 = 239.22 um (886 rows), and margins of 1.08 um
# at the south and north make the outline 241.38 um high. A 5:1 strip is then 1,206.9 um
# wide, so the outline is 1,208.0 x 241.38 um (aspect ratio 5.00) with a 2.16 um margin at
# each end. The lane row stands in the middle of the core, 60.048 um (139 sites) from its
# west edge, and the register file, TAP and MBIST controller take the west end.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_height 99.90
set channel 11.888
set row_offset 60.048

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
set x [expr {[ord::dbu_to_microns [$core xMin]] + $row_offset}]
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
# pin channel, beyond lane 3's crossbar registers, so they take no crossbar tracks. The
# pairs end under lane 3's east edge. At the core's east edge, 60 um further from the
# band's centre, the release paths into the commit FIFO missed by up to 230.9 ps
# (wla_top_place_21).
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set pin_channel 10.80
set x [expr {[ord::dbu_to_microns [[[lindex $lanes 3] getBBox] xMax]] - 0.54}]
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

source [file join [file dirname [info script]] pins.tcl]
