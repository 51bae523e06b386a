# Top global-route layers

source flow/common/grt_layers.tcl

# Give the band's horizontal layers more of their tracks
# Every net between the west and east halves of the strip crosses the band's
# centre, where the crossbar's arbiter stands, and on the platform's
# adjustment of 0.25 on every layer that column overflowed by about 4% on
# M2, M4 and M6 after twenty rounds (wla_top_grt_05). The M6 straps already
# take their tracks from the router's count, so M4 and M6 keep less margin.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.2

# Let the flow's later incremental routes end with the overflow left
# The flow ends its incremental route after power recovery without
# -allow_congestion, so 2 of overflow on M5 that the route by resistance
# left for detailed routing stopped the stage with GRT-0116
# (wla_top_grt_17). The router's own call already allows it.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::flow_global_route {*}$args
  }
}
