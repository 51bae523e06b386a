# Top setup repair on placement estimates

# Repair setup before legalization
# Timing-driven placement sizes nothing, and about half of the band's gates
# stayed RVT on paths that miss (wla_top_place_36).
estimate_parasitics -placement
repair_timing_helper -setup

# Keep the new buffers in their regions
source flow/common/region_join.tcl
join_regions
