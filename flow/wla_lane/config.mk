# Lane partition implementation settings

export PLATFORM = asap7
export DESIGN_NAME = wla_lane
export DESIGN_NICKNAME = wla_lane

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = flow/common/map_arrays.tcl
export VERILOG_FILES = rtl/wla_pkg.sv \
                       $(sort $(wildcard rtl/wla_lane*.sv)) \
                       rtl/wla_crc32c.sv \
                       rtl/wla_reset_copy.sv \
                       rtl/wla_sram_256x128.sv \
                       rtl/wla_clock_gate.sv
# The flow times the functional mode. scan_en switches only at the shift
# period, and the SI checks of the scan flops have no condition on SE, so
# the scan paths still get hold repair with scan_en held low.
export SDC_FILE = constraints/wla_lane/func.sdc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Die from the synthesized and scan-swapped cell area, derived in macros.tcl
export DIE_AREA = 0 0 262.0 139.32
export CORE_AREA = 1.08 1.08 260.92 138.24
export FOOTPRINT_TCL = flow/wla_lane/pins.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
# The record port's reset copy clears with rst_sync_n, and no ASAP7 scan
# flop has an asynchronous clear, so it stays off the chains.
export SCAN_EXCLUDE = u_port_reset*
export MACRO_PLACEMENT_TCL = flow/wla_lane/macros.tcl
export TAPCELL_TCL = flow/wla_lane/tapcell.tcl
export PDN_TCL = flow/wla_lane/pdn.tcl
export POST_PDN_TCL = flow/common/check_supply.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = flow/common/connect_supplies.tcl
export PRE_RESIZE_TCL = flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/common/connect_supplies.tcl
export SKIP_REPORT_METRICS = 1

# Repair margins
# The floorplan's timing repair reads them too, so they belong to the
# front end's settings. Hold inside a block reads 4 to 6 ps worse in flat
# timing than alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Clock tree, routing and finishing
include flow/wla_lane/backend.mk
