# Top implementation settings

export PLATFORM = asap7
export DESIGN_NAME = wla_top
export DESIGN_NICKNAME = wla_top

# Synthesis
# The lanes are macros here, known from their Liberty view.
export VERILOG_FILES = $(WLA_TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = flow/common/map_arrays.tcl
export SDC_FILE = constraints/wla_top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export DFF_MAP_FILE = flow/common/dff_map.v
export CORNER = WC
# SLVT stays out: the first synthesis mapped 30.6% of the cells to it, over the 28% a level may have.
export ASAP7_USE_VT = LVT RVT

# Macro views: the hardened lane and the commit-FIFO SRAM
export ADDITIONAL_LEFS = $(WLA_LANE_VIEWS)/wla_lane.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(WLA_LANE_VIEWS)/wla_lane_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WLA_LANE_VIEWS)/wla_lane_FF.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
# The outline is derived in flow/wla_top/floorplan.tcl from the lane size and the band.
export DIE_AREA = 0 0 1208.0 241.38
export CORE_AREA = 2.16 1.08 1205.84 240.30
export FOOTPRINT_TCL = flow/wla_top/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/wla_top/pdn.tcl
export POST_PDN_TCL = flow/common/check_supply.tcl

# Scan
# The reset synchronizers, the reset copies and the TAP reset asynchronously, and
# no ASAP7 scan flop has an asynchronous reset, so they stay off the chains.
export SCAN_EXCLUDE = u_core_reset_sync/* u_cfg_reset_sync/* g_lane_reset* u_flush_port_reset* u_release_port/u_port_reset* u_tap/*

# Placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_PLACE_TCL = flow/wla_top/global_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/wla_top/report_place.tcl
export PRE_RESIZE_TCL = flow/wla_top/scan_stitch.tcl
export POST_RESIZE_TCL = flow/wla_top/place_repair.tcl
# Global placement leaves some buffers of nets between the band and the lane
# channels over a lane, up to 20 um from the nearest row, beyond the legalizer's
# default reach of 100 rows (wla_top_place_07).
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 60}

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and finishing
include flow/wla_top/backend.mk
include flow/wla_top/route.mk
