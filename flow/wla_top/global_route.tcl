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
