# Top routing and finishing settings

# Global routing
# A round against overflow takes about two minutes here, so the router stops
# after twenty and leaves what remains to detailed routing. The twentieth of
# the nets with the least slack get their layers by resistance, which took
# the same tree from -298.7 to -175.3 ps at SS with no overflow, while a
# tenth gave -174.9 ps in 4 more minutes (wla_top_grt_15, wla_top_grt_16).
# The router's layer step runs on one thread and takes most of the hour.
# The route may leave a little overflow for detailed routing, which the
# stage's hook lets through (flow/wla_top/global_route.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -critical_nets_percentage 5
export ENABLE_RESISTANCE_AWARE = 1
# Leave out the antenna check and repair after global routing
# The platform has no antenna diode (GRT-0246) and found no violation in any
# run, and with the overflow left for detailed routing the step left the
# router without routes for the parasitic estimate after it (EST-0005,
# wla_top_grt_20).
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = flow/wla_top/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/common/route_report.tcl

# Skip the repair after global routing
# The flow's repair_design on global-route parasitics took 80 minutes here and
# added about 770 buffers, and the incremental route of the repaired nets then
# ran for two and a half hours without ending (wla_top_grt_05). Slew and
# timing are repaired on the routed database instead.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing and filler cells
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1
export POST_DETAIL_ROUTE_TCL = flow/common/connect_supplies.tcl
export POST_FILLCELL_TCL = flow/common/connect_supplies.tcl

# Final database and parasitics
export POST_FINAL_REPORT_TCL = flow/common/final_spef.tcl

# Layout with the lanes' own
# The lanes' abstracts are replaced by their routed layouts in the merge.
export ADDITIONAL_GDS = $(WLA_LANE_GDS)

# Supply drop is analysed at sign-off from the bumps alone. The flow's own
# analysis feeds the grid over all its top straps, and stops on M8 and M9,
# which the platform gives no resistance.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
