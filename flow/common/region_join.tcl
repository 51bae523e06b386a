# Exclusive region membership of new cells

# Put new cells that stand in an exclusive region into its group
# Repair and clock buffers join no group, and the legalizer moves a cell of no
# group out of an exclusive region, to its edge and away from the wires that
# it was placed for. In the top's crossbar region such buffers added up to
# 200 ps to the arbiter's paths (wla_top_place_36).
proc join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    set groups [$region getGroups]
    if {[llength $groups] != 1} {
      utl::error FLW 20 "Region [$region getName] has [llength $groups] groups, one expected."
    }
    set group [lindex $groups 0]
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  puts "Regions: $joined new cells joined the groups of their exclusive regions"
  return $joined
}
