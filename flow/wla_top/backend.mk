# Top clock tree settings

# Clock tree
# The hook builds the core and cfg_clk trees below its own trunk with these
# settings and balances them against the lanes' own trees. The flow's call
# then builds only the test clock's tree. Timing is repaired in the POST
# hook, after the port budgets are set again.
# The trees get no non-default rule. With the rule and clock nets kept to M5
# to M7, the flush gather's gated trees piled onto M6, the only horizontal
# layer left to them, and global routing overflowed by 324,754 there
# (wla_top_grt_04). Without it and with M4 as well, the same placement
# left 891 after eight rounds, spread one track over in the band.
export CTS_ARGS = -sink_clustering_enable -buf_list BUFx12_ASAP7_75t_L -apply_ndr none
export PRE_CTS_TCL = flow/wla_top/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/cts_repair.tcl
export WLA_SDC_FILE = constraints/wla_top/flow.sdc

# Repair margins
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Clock nets on M4 and above
export MIN_CLK_ROUTING_LAYER = M4
