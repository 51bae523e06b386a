# Top implementation targets

TOP_BUILD := build/wla_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/wla_top/base
TOP_STAGE = python3 flow/common/stage.py
FLOW_HOME ?= /opt/orfs/flow

# Top RTL: everything except the lane's own modules
TOP_LANE_ONLY := $(wildcard rtl/wla_lane*.sv) rtl/wla_crc32c.sv
WLA_TOP_RTL ?= $(filter-out $(TOP_LANE_ONLY),$(sort $(wildcard rtl/*.sv)))

# Lane views (LEF and Liberty per corner) of the routed lane, and its layout
WLA_LANE_VIEWS ?= build/wla_lane/abstract
WLA_LANE_GDS ?= build/wla_lane/results/asap7/wla_lane/base/6_final.gds
TOP_LANE_VIEW_STAGE ?= lane-views-final
TOP_LANE_FILES = $(WLA_LANE_VIEWS)/wla_lane.lef $(WLA_LANE_VIEWS)/wla_lane_SS.lib $(WLA_LANE_VIEWS)/wla_lane_FF.lib \
  $(WLA_LANE_VIEWS)/wla_lane_TT.lib

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line.
TOP_THREADS ?= 8
TOP_ROUTE_THREADS ?= 12
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/wla_top/config.mk WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) \
  WLA_TOP_RTL='$(WLA_TOP_RTL)' WLA_LANE_VIEWS=$(abspath $(WLA_LANE_VIEWS)) WLA_LANE_GDS=$(abspath $(WLA_LANE_GDS)) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
TOP_COMMON_INPUTS = flow/common flow/wla_top/config.mk flow/wla_top.mk

.PHONY: top-synth top-floorplan top-place top-detail-place top-report top-congestion top-check top-check-floorplan top-ci-place top-image

top-synth: $(TOP_LANE_VIEW_STAGE)
	$(TOP_STAGE) --name top-synth --stamp $(TOP_BUILD)/stamps/synth \
	  --inputs $(WLA_TOP_RTL) $(TOP_LANE_FILES) constraints/wla_top $(TOP_COMMON_INPUTS) \
	  --results $(TOP_RESULTS)/1_synth.odb \
	  -- $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

TOP_FLOORPLAN_SCRIPTS = flow/wla_top/floorplan.tcl flow/wla_top/pins.tcl flow/wla_top/pdn.tcl flow/wla_top/bumps.tcl

top-floorplan: top-synth
	$(TOP_STAGE) --name top-floorplan --stamp $(TOP_BUILD)/stamps/floorplan \
	  --inputs $(TOP_FLOORPLAN_SCRIPTS) $(TOP_COMMON_INPUTS) \
	  --after $(TOP_BUILD)/stamps/synth \
	  --results $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/bump_sources.toml \
	  -- sh -c "$(TOP_ORFS) do-floorplan && openroad -no_init -exit flow/wla_top/bumps.tcl"

top-place: top-floorplan
	$(TOP_STAGE) --name top-place --stamp $(TOP_BUILD)/stamps/place \
	  --inputs $(TOP_COMMON_INPUTS) flow/wla_top/global_place.tcl flow/wla_top/held_cells.tcl \
	  --after $(TOP_BUILD)/stamps/floorplan \
	  --results $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_BUILD)/place_report.txt \
	  -- $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Scan stitching, placement resizing and detailed placement
top-detail-place: top-place
	$(TOP_STAGE) --name top-detail-place --stamp $(TOP_BUILD)/stamps/detail_place \
	  --inputs $(TOP_COMMON_INPUTS) flow/wla_top/scan_stitch.tcl flow/wla_top/port_buffers.tcl flow/wla_top/place_repair.tcl \
	  --after $(TOP_BUILD)/stamps/place \
	  --results $(TOP_RESULTS)/3_place.odb \
	  -- $(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Placed timing at both corners and the cell mix
top-report: top-detail-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  REPORT_ODB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=constraints/wla_top/func.sdc

# Global-route congestion of the placed band (about 25 minutes)
top-congestion: top-detail-place
	openroad -no_init -exit -threads 4 flow/wla_top/congestion.tcl
	python3 flow/wla_top/congestion_map.py $(TOP_BUILD)/reports/asap7/wla_top/base/3_congestion.rpt --band-top 100.98

# Constraints, macros and supplies of the placed top
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift and capture
# the gated registers are left unclocked here. Sign-off times those modes in full.
top-check: top-place
	python3 flow/common/ci_check.py --orfs "$(TOP_ORFS)" \
	  --odb $(TOP_RESULTS)/3_3_place_gp.odb \
	  --sdc $(foreach mode,func shift capture mbist,constraints/wla_top/$(mode).sdc) \
	  --gated-modes shift capture --logs $(TOP_BUILD)/checks

# Floorplan targets of the placed top
top-check-floorplan: top-place
	openroad -python -exit scripts/check_floorplan_top.py \
	  --odb $(TOP_RESULTS)/3_3_place_gp.odb --config flow/wla_top/config.mk

top-ci-place: top-check top-check-floorplan

# Picture of the placed top for the run records
top-image: top-place
	openroad -python -exit flow/wla_top/image.py $(TOP_RESULTS)/3_3_place_gp.odb runs/wla_top_place.png

# Back-end stages
# The tree stage reads only the tree's settings, so that a change to the
# routing settings starts again at global routing.
TOP_BACKEND = flow/wla_top/backend.mk flow/wla_top/cts.tcl flow/wla_top/clock_trunk.tcl
TOP_ROUTING = $(TOP_BACKEND) flow/wla_top/route.mk flow/wla_top/global_route.tcl

.PHONY: top-cts top-global-route top-route top-final

top-cts: top-detail-place
	$(TOP_STAGE) --name top-cts --stamp $(TOP_BUILD)/stamps/cts \
	  --inputs $(TOP_COMMON_INPUTS) $(TOP_BACKEND) constraints/wla_top \
	  --after $(TOP_BUILD)/stamps/detail_place \
	  --results $(TOP_RESULTS)/4_cts.odb \
	  -- $(TOP_ORFS) do-4_1_cts do-4_cts

# Judge overflow and slack here, ahead of detailed routing
top-global-route: top-cts
	$(TOP_STAGE) --name top-global-route --stamp $(TOP_BUILD)/stamps/global_route \
	  --inputs $(TOP_COMMON_INPUTS) $(TOP_ROUTING) \
	  --after $(TOP_BUILD)/stamps/cts \
	  --results $(TOP_RESULTS)/5_1_grt.odb \
	  -- $(TOP_ORFS) do-5_1_grt

# Detailed routing takes most of the back end
top-route: top-global-route
	$(TOP_STAGE) --name top-route --stamp $(TOP_BUILD)/stamps/route \
	  --inputs $(TOP_COMMON_INPUTS) $(TOP_ROUTING) \
	  --after $(TOP_BUILD)/stamps/global_route \
	  --results $(TOP_RESULTS)/5_route.odb \
	  -- $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Fill, final report with parasitics at each corner, and the layout with the lanes in it
top-final: top-route
	$(TOP_STAGE) --name top-final --stamp $(TOP_BUILD)/stamps/final \
	  --inputs $(TOP_COMMON_INPUTS) $(TOP_ROUTING) $(WLA_LANE_GDS) \
	  --after $(TOP_BUILD)/stamps/route \
	  --results $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v \
	    $(TOP_RESULTS)/6_final_SS.spef $(TOP_RESULTS)/6_final_FF.spef \
	  -- $(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
