# Macro placement legality

# Stop unless every macro is placed, inside the core, on the
# manufacturing grid and clear of every other macro
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      utl::error FLW 741 "$name is not placed."
    }
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 742 "$name is off the manufacturing grid."
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      utl::error FLW 743 "$name is outside the core."
    }
    foreach other $boxes {
      lassign $other other_name xl yl xh yh
      if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
        utl::error FLW 744 "$name overlaps $other_name."
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "Macros legal: [llength $boxes] placed inside the core, on the grid, without overlap"
  return [llength $boxes]
}
