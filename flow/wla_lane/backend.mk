# Lane clock tree, routing and finishing settings

# Clock tree
# The tree is built on its own and timing is repaired in the hook, after
# the port budgets have been set again against the built tree.
# The tree builder takes the 67 clock gates for macro sinks. Clustered
# four at a time over up to 168 um, the gated branches came 110 ps apart;
# pairs within 30 um bring the spread at SS from 132 to 107 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -macro_clustering_size 2 -macro_clustering_max_diameter 30
export PRE_CTS_TCL = flow/wla_lane/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/wla_lane/cts_repair.tcl
export WLA_SDC_FILE = constraints/wla_lane/func.sdc

# Repair margin after global routing
# The margins of the floorplan and the tree are in config.mk.
# Setup on the packer's sent_valid into the done tracker's snapshots lost
# 33 ps from the global route's estimate to the extracted parasitics
# (lane_route_25), so the repairs after global routing aim 30 ps above the
# limit.
export GRT_SETUP_SLACK_MARGIN = 30

# Global routing
# With the scan ends at the pins, routing kept 46 overflows, 33 of them
# on M4, after 30 rounds (lane_route_07). More rounds, and the router goes on
# with what remains, for detailed routing to clear.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -allow_congestion -verbose
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = flow/wla_lane/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/wla_lane/global_route.tcl

# Detailed routing and filler cells
# Write the violations after every pass, to see where they stand.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1
export POST_DETAIL_ROUTE_TCL = flow/common/connect_supplies.tcl
export POST_FILLCELL_TCL = flow/common/connect_supplies.tcl

# Final database and parasitics
export POST_FINAL_REPORT_TCL = flow/common/final_spef.tcl
