# Top clock tree, routing and finishing settings

# Clock tree
# The hook builds the core and cfg_clk trees below its own trunk with these
# settings and balances them against the lanes' own trees. The flow's call
# then builds only the test clock's tree. Timing is repaired in the POST
# hook, after the port budgets are set again.
export CTS_ARGS = -sink_clustering_enable -buf_list BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = flow/wla_top/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/cts_repair.tcl
export WLA_SDC_FILE = constraints/wla_top/flow.sdc

# Repair margins
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Global routing, with the clock on M5 and above
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -allow_congestion -verbose
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = flow/common/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = flow/wla_top/global_route.tcl

# Detailed routing and filler cells
export POST_DETAIL_ROUTE_TCL = flow/common/connect_supplies.tcl
export POST_FILLCELL_TCL = flow/common/connect_supplies.tcl

# Final database and parasitics
export POST_FINAL_REPORT_TCL = flow/common/final_spef.tcl
