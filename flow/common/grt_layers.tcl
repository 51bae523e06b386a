# Global routing layers and repair cells

# Keep the clock on the upper signal layers
# On the layers that the router picked, the lane's register tree had wire
# stages of 60 to 80 ps that do not shrink at FF, so its flops came about
# 100 ps after the gated branches at FF and about 8 ps at SS, and the
# crossbar inputs missed hold at FF by 78 ps (lane_route_08).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Free the hold cells for the repair at this stage
# The flow bars the platform's weak cells again before its repair, from
# DONT_USE_CELLS, whose *xp* pattern takes the hold cells (HB*xp67) too, and
# hold repair then pads with chains of BUFx2 (seven on one scan input in
# lane_route_08). The list is written out here without them.
set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    set name [get_name $cell]
    if {![string match HB* $name]} {
      lappend barred $name
    }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
unset_dont_use [get_lib_cells */HB*]
puts "Global route: [llength $::env(DONT_USE_CELLS)] cells barred, hold cells free"
