# Implementation flow targets

FLOW_HOME ?= /opt/orfs/flow
WLA_BUILD ?= build
WLA_THREADS ?= 8
WLA_STAGE = python3 flow/common/stage.py

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the
# command line. DFFHQx4 has no scan twin and is kept out of mapping.
WLA_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS for one level, its results and its stage stamps: $(call wla_orfs,LEVEL)
wla_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(WLA_BUILD)/$(1) \
  NUM_CORES=$(WLA_THREADS) DONT_USE_CELLS='$(WLA_DONT_USE)'
wla_results = $(WLA_BUILD)/$(1)/results/asap7/$(1)/base
wla_logs = $(WLA_BUILD)/$(1)/logs/asap7/$(1)/base
wla_stamp = $(WLA_BUILD)/$(1)/stamps/$(2)

# ORFS steps of each stage
WLA_SYNTH_STEPS = do-yosys-canonicalize do-yosys do-1_synth
WLA_FLOORPLAN_STEPS = do-floorplan
WLA_GLOBAL_PLACE_STEPS = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
WLA_DETAIL_PLACE_STEPS = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Shared scripts that each stage runs
WLA_FLOORPLAN_SCRIPTS = flow/common/scan_swap.tcl flow/common/macro_legal.tcl flow/common/check_supply.tcl
WLA_PLACE_SCRIPTS = flow/common/connect_supplies.tcl

# Lane inputs
LANE_RTL = rtl/wla_pkg.sv rtl/wla_lane*.sv rtl/wla_crc32c.sv rtl/wla_sram_256x128.sv rtl/wla_clock_gate.sv
LANE_CONFIG = flow/wla_lane/config.mk
LANE_RESULTS = $(call wla_results,wla_lane)
LANE_ORFS = $(call wla_orfs,wla_lane)

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-check lane-check-floorplan lane-ci-place lane-report lane-image

lane-synth:
	$(WLA_STAGE) --name lane-synth --stamp $(call wla_stamp,wla_lane,synth) \
	  --inputs $(LANE_RTL) $(LANE_CONFIG) constraints/wla_lane \
	  --results $(LANE_RESULTS)/1_synth.odb \
	  -- $(LANE_ORFS) $(WLA_SYNTH_STEPS)

lane-floorplan: lane-synth
	$(WLA_STAGE) --name lane-floorplan --stamp $(call wla_stamp,wla_lane,floorplan) \
	  --inputs $(LANE_CONFIG) flow/wla_lane $(WLA_FLOORPLAN_SCRIPTS) \
	  --after $(call wla_stamp,wla_lane,synth) \
	  --results $(LANE_RESULTS)/2_floorplan.odb \
	  -- $(LANE_ORFS) $(WLA_FLOORPLAN_STEPS)

lane-global-place: lane-floorplan
	$(WLA_STAGE) --name lane-global-place --stamp $(call wla_stamp,wla_lane,global_place) \
	  --inputs $(LANE_CONFIG) $(WLA_PLACE_SCRIPTS) \
	  --after $(call wla_stamp,wla_lane,floorplan) \
	  --results $(LANE_RESULTS)/3_3_place_gp.odb \
	  -- $(LANE_ORFS) $(WLA_GLOBAL_PLACE_STEPS)

lane-place: lane-global-place
	$(WLA_STAGE) --name lane-place --stamp $(call wla_stamp,wla_lane,place) \
	  --inputs $(LANE_CONFIG) $(WLA_PLACE_SCRIPTS) \
	  --after $(call wla_stamp,wla_lane,global_place) \
	  --results $(LANE_RESULTS)/3_place.odb \
	  -- $(LANE_ORFS) $(WLA_DETAIL_PLACE_STEPS)

# Constraints, macros and supplies of the placed lane. OpenSTA passes no
# clock edge through an ICG whose SE is held at 1, so in shift and capture
# the gated registers are left unclocked here and their endpoints are not
# judged. Sign-off times those modes in full.
LANE_MODES = func shift capture mbist
LANE_GATED_MODES = shift capture

lane-check: lane-place
	python3 flow/common/ci_check.py --orfs "$(LANE_ORFS)" \
	  --odb $(LANE_RESULTS)/3_place.odb \
	  --sdc $(foreach mode,$(LANE_MODES),constraints/wla_lane/$(mode).sdc) \
	  --gated-modes $(LANE_GATED_MODES) --logs $(WLA_BUILD)/wla_lane/checks

# Floorplan and scan targets
lane-check-floorplan: lane-place
	python3 scripts/check_floorplan.py --level lane \
	  --odb $(LANE_RESULTS)/3_place.odb --config $(LANE_CONFIG)

lane-ci-place: lane-check lane-check-floorplan

# Placed timing at both corners and the cell mix
lane-report: lane-place
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  REPORT_ODB=$(LANE_RESULTS)/3_place.odb REPORT_SDC=constraints/wla_lane/func.sdc

# Picture of the placed lane for runs/
WLA_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
WLA_IMAGE_LEFS = $(WLA_LEF_DIR)/asap7_tech_1x_201209.lef $(WLA_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(WLA_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(WLA_LEF_DIR)/fakeram_256x128.lef

lane-image: lane-place
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	  DEF_ODB=$(LANE_RESULTS)/3_place.odb DEF_FILE=$(WLA_BUILD)/wla_lane/images/lane_placed.def
	IMAGE_LEFS="$(WLA_IMAGE_LEFS)" IMAGE_DEF=$(WLA_BUILD)/wla_lane/images/lane_placed.def \
	  IMAGE_PNG=runs/lane_placed.png klayout -zz -r flow/common/save_image.py

# Lane views for the top, from the placed lane, one corner a session
LANE_VIEWS = $(WLA_BUILD)/wla_lane/abstract

.PHONY: lane-views
lane-views: lane-place
	$(WLA_STAGE) --name lane-views --stamp $(call wla_stamp,wla_lane,views) \
	  --inputs flow/common/write_views.tcl constraints/wla_lane \
	  --after $(call wla_stamp,wla_lane,place) \
	  --results $(LANE_VIEWS)/wla_lane.lef $(LANE_VIEWS)/wla_lane_SS.lib $(LANE_VIEWS)/wla_lane_FF.lib \
	  -- sh -c "$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_ss \
	    VIEW_CORNER=SS VIEW_ODB=$(LANE_RESULTS)/3_place.odb VIEW_SDC=constraints/wla_lane/func.sdc VIEW_DIR=$(CURDIR)/$(LANE_VIEWS) && \
	    $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_ff \
	    VIEW_CORNER=FF VIEW_ODB=$(LANE_RESULTS)/3_place.odb VIEW_SDC=constraints/wla_lane/func.sdc VIEW_DIR=$(CURDIR)/$(LANE_VIEWS)"
