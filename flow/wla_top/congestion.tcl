# Band congestion after detailed placement

read_db build/wla_top/results/asap7/wla_top/base/3_place.odb
set block [ord::get_db_block]

# Route as the flow will, with eight rounds against overflow
# Each round takes about three minutes at four threads, and the flow's sixty would take hours
# on a band that does not fit.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -congestion_iterations 8 \
  -congestion_report_file build/wla_top/reports/asap7/wla_top/base/3_congestion.rpt

# Count the nets that cross the band's centre line on each layer
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set band_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wla_lane"} {
    set band_top [[$inst getBBox] yMin]
  }
}
set crossings [dict create]
foreach net [$block getNets] {
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $centre && [$box xMax] > $centre && [$box yMax] <= $band_top} {
      lappend layers [[$guide getLayer] getName]
    }
  }
  foreach layer [lsort -unique $layers] {
    dict incr crossings $layer
  }
}
set height [ord::dbu_to_microns $band_top]
puts "band centre: [format %.1f $height] um of band, nets crossing per layer:"
foreach layer [lsort [dict keys $crossings]] {
  puts "  $layer [dict get $crossings $layer]"
}
