# Top setup repair on placement estimates

# Repair setup before legalization, with a margin for the clock tree and routes
# Timing-driven placement sizes nothing, and about half of the band's gates
# stayed RVT on paths that miss (wla_top_place_36). Repaired to 0 ps, the
# crossbar's paths into the far lanes lost about 260 ps by global route, 110
# of it to clocks and the rest to the routed wires (wla_top_grt_11).
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 100

# Keep the new buffers in their regions
source flow/common/region_join.tcl
join_regions
