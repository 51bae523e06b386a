# Top pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set pin_pitch 0.096

# Collect the top ports by name
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports $name
  }
}
set ports [lsort -dictionary $ports]

proc ports_matching {ports patterns} {
  set found {}
  foreach name $ports {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# Place a row of pins on one edge, centred on a point, on that layer's tracks
# A pin is 0.24 um deep and its location is its centre, so it stands 0.12 um inside the die.
proc place_row {names layer edge centre pitch} {
  upvar die_left die_left die_right die_right die_bottom die_bottom die_top die_top
  set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  set first [expr {0.012 + round(($first - 0.012) / 0.048) * 0.048}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      north { place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_top - 0.12}]] -pin_size {0.024 0.24} }
      south { place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_bottom + 0.12}]] -pin_size {0.024 0.24} }
      west { place_pin -pin_name $name -layer $layer -location [list [expr {$die_left + 0.12}] $along] -pin_size {0.24 0.024} }
    }
    incr index
  }
}

# Put record pins right above their lane's pins
set lane_index 0
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set lane_pin [[$iterm getMTerm] getName]
    if {![string match rec_* $lane_pin]} {
      continue
    }
    set port "rec${lane_index}_[string range $lane_pin 4 end]"
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $port -layer M5 -location [list $x [expr {$die_top - 0.12}]] -pin_size {0.024 0.24}
  }
  incr lane_index
}

# Put commit release at the channel between lanes 1 and 2
set west_edge [ord::dbu_to_microns [[[lindex $lanes 1] getBBox] xMax]]
set east_edge [ord::dbu_to_microns [[[lindex $lanes 2] getBBox] xMin]]
place_row [ports_matching $ports {rel_*}] M5 north [expr {($west_edge + $east_edge) / 2}] $pin_pitch

# Put flush, acknowledgment and core_clk at the south centre
set centre [expr {($die_left + $die_right) / 2}]
set south [ports_matching $ports {flush_* ack_*}]
set half [expr {[llength $south] / 2}]
place_row [concat [lrange $south 0 [expr {$half - 1}]] core_clk [lrange $south $half end]] M5 south $centre $pin_pitch

# Put register, test and reset pins on the west edge, beside the band
set west [ports_matching $ports {csr_* tap_* scan_* test_mode cfg_clk core_rst_n cfg_rst_n}]
set band_top [ord::dbu_to_microns [[[lindex $lanes 0] getBBox] yMin]]
place_row $west M4 west [expr {($die_bottom + $band_top) / 2}] $pin_pitch

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 4 "port [$bterm getName] has no place"
  }
}
