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
LANE_RTL = rtl/wla_pkg.sv rtl/wla_lane*.sv rtl/wla_crc32c.sv rtl/wla_reset_copy.sv rtl/wla_sram_256x128.sv rtl/wla_clock_gate.sv
LANE_CONFIG = flow/wla_lane/config.mk
LANE_RESULTS = $(call wla_results,wla_lane)
LANE_FLOW_SDC = constraints/wla_lane/func.sdc constraints/wla_lane/boundary.tcl
LANE_FLOORPLAN = flow/wla_lane/macros.tcl flow/wla_lane/pins.tcl flow/wla_lane/tapcell.tcl flow/wla_lane/pdn.tcl
LANE_ORFS = $(call wla_orfs,wla_lane)

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-check lane-check-floorplan lane-ci-place lane-report lane-image

lane-synth:
	$(WLA_STAGE) --name lane-synth --stamp $(call wla_stamp,wla_lane,synth) \
	  --inputs $(LANE_RTL) $(LANE_CONFIG) $(LANE_FLOW_SDC) flow/common/map_arrays.tcl \
	  --results $(LANE_RESULTS)/1_synth.odb \
	  -- $(LANE_ORFS) $(WLA_SYNTH_STEPS)

lane-floorplan: lane-synth
	$(WLA_STAGE) --name lane-floorplan --stamp $(call wla_stamp,wla_lane,floorplan) \
	  --inputs $(LANE_CONFIG) $(LANE_FLOORPLAN) $(WLA_FLOORPLAN_SCRIPTS) \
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
	  --inputs $(LANE_CONFIG) $(WLA_PLACE_SCRIPTS) flow/common/scan_stitch.tcl flow/common/enable_tree.tcl \
	  --after $(call wla_stamp,wla_lane,global_place) \
	  --results $(LANE_RESULTS)/3_place.odb \
	  -- $(LANE_ORFS) $(WLA_DETAIL_PLACE_STEPS)

# Back-end stages
WLA_CTS_STEPS = do-4_1_cts do-4_cts
WLA_GLOBAL_ROUTE_STEPS = do-5_1_grt
WLA_DETAIL_ROUTE_STEPS = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
WLA_FINAL_STEPS = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
LANE_BACKEND = flow/wla_lane/backend.mk

.PHONY: lane-cts lane-global-route lane-route lane-final

lane-cts: lane-place
	$(WLA_STAGE) --name lane-cts --stamp $(call wla_stamp,wla_lane,cts) \
	  --inputs $(LANE_CONFIG) $(LANE_BACKEND) flow/wla_lane/cts.tcl flow/wla_lane/cts_repair.tcl flow/wla_lane/port_clocks.tcl \
	    flow/common/cts_repair.tcl flow/common/hold_pads.tcl $(LANE_FLOW_SDC) \
	  --after $(call wla_stamp,wla_lane,place) \
	  --results $(LANE_RESULTS)/4_cts.odb \
	  -- $(LANE_ORFS) $(WLA_CTS_STEPS)

# Judge overflow and slack here, ahead of detailed routing
lane-global-route: lane-cts
	$(WLA_STAGE) --name lane-global-route --stamp $(call wla_stamp,wla_lane,global_route) \
	  --inputs $(LANE_CONFIG) $(LANE_BACKEND) flow/wla_lane/global_route_pre.tcl flow/wla_lane/global_route.tcl \
	    flow/wla_lane/port_clocks.tcl flow/common/grt_layers.tcl flow/common/hold_pads.tcl flow/common/route_report.tcl \
	  --after $(call wla_stamp,wla_lane,cts) \
	  --results $(LANE_RESULTS)/5_1_grt.odb \
	  -- $(LANE_ORFS) $(WLA_GLOBAL_ROUTE_STEPS)

# The detailed route takes more threads than the other stages
# (LANE_ROUTE_THREADS), so that the stages before it keep their results.
# The count is part of the stage's digest: lane_route_25 ran at 12.
LANE_ROUTE_THREADS ?= 12

lane-route: lane-global-route
	$(WLA_STAGE) --name lane-route --stamp $(call wla_stamp,wla_lane,route) \
	  --inputs $(LANE_CONFIG) $(LANE_BACKEND) $(WLA_PLACE_SCRIPTS) \
	  --after $(call wla_stamp,wla_lane,global_route) \
	  --results $(LANE_RESULTS)/5_route.odb \
	  -- $(LANE_ORFS) NUM_CORES=$(LANE_ROUTE_THREADS) $(WLA_DETAIL_ROUTE_STEPS)

lane-final: lane-route
	$(WLA_STAGE) --name lane-final --stamp $(call wla_stamp,wla_lane,final) \
	  --inputs $(LANE_CONFIG) $(LANE_BACKEND) flow/common/final_spef.tcl \
	  --after $(call wla_stamp,wla_lane,route) \
	  --results $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.v \
	    $(LANE_RESULTS)/6_final_SS.spef $(LANE_RESULTS)/6_final_FF.spef \
	  -- $(LANE_ORFS) $(WLA_FINAL_STEPS)

# ECO on the routed lane, written as the flow variant eco
# lane-eco-repair repairs the routed database on its extracted parasitics,
# keeps the unchanged cells in place, removes the wires of the nets whose
# pins changed and routes those nets globally (6_0_eco.odb). lane-eco
# routes them in detail and makes the views with the flow's own final
# steps. An attempt of the detailed route that stops at a pin without
# access, or leaves violations after its passes, names the nets to clear,
# and the route starts again in a new session, up to four times
# (flow/eco_route.tcl).
LANE_ECO_RESULTS = $(WLA_BUILD)/wla_lane/results/asap7/wla_lane/eco
LANE_ECO_ORFS = $(LANE_ORFS) FLOW_VARIANT=eco
LANE_ECO_ROUTE = $(LANE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl ECO_ROUTE_END_ITER=8

.PHONY: lane-eco-repair lane-eco
lane-eco-repair: lane-final
	$(WLA_STAGE) --name lane-eco-repair --stamp $(call wla_stamp,wla_lane,eco_repair) \
	  --inputs $(LANE_CONFIG) $(LANE_BACKEND) flow/wla_lane/eco.tcl flow/common/hold_pads.tcl \
	    flow/common/grt_layers.tcl $(LANE_FLOW_SDC) \
	  --after $(call wla_stamp,wla_lane,final) \
	  --results $(LANE_ECO_RESULTS)/6_0_eco.odb $(LANE_ECO_RESULTS)/6_0_eco.sdc \
	  -- $(LANE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/wla_lane/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_ODB=$(LANE_RESULTS)/6_final.odb ECO_SPEF=$(LANE_RESULTS)/6_final.spef

lane-eco: lane-eco-repair
	$(WLA_STAGE) --name lane-eco --stamp $(call wla_stamp,wla_lane,eco) \
	  --inputs $(LANE_CONFIG) $(LANE_BACKEND) flow/eco_route.tcl flow/common/final_spef.tcl flow/common/connect_supplies.tcl \
	  --after $(call wla_stamp,wla_lane,eco_repair) \
	  --results $(LANE_ECO_RESULTS)/6_final.odb $(LANE_ECO_RESULTS)/6_final.gds $(LANE_ECO_RESULTS)/6_final.v \
	    $(LANE_ECO_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/6_final_SS.spef $(LANE_ECO_RESULTS)/6_final_FF.spef \
	    $(LANE_ECO_RESULTS)/scan_chains.txt \
	  -- sh -c "rm -f $(LANE_ECO_RESULTS)/6_0_eco_clear.txt $(LANE_ECO_RESULTS)/6_1_fill.odb && \
	    for attempt in 1 2 3 4; do \
	      $(LANE_ECO_ROUTE) RUN_LOG_NAME_STEM=6_0_eco_route_\$$attempt && break; \
	      test -f $(LANE_ECO_RESULTS)/6_0_eco_retry || exit 1; \
	    done && test -f $(LANE_ECO_RESULTS)/6_1_fill.odb && \
	    $(LANE_ECO_ORFS) do-6_report do-gds && \
	    cp $(LANE_RESULTS)/scan_chains.txt $(LANE_ECO_RESULTS)/scan_chains.txt"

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

# Picture of the routed lane into runs/lane_final.png
.PHONY: lane-image-final
lane-image-final: lane-final
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=write_def_final \
	  DEF_ODB=$(LANE_RESULTS)/6_final.odb DEF_FILE=$(WLA_BUILD)/wla_lane/images/lane_final.def
	IMAGE_LEFS="$(WLA_IMAGE_LEFS)" IMAGE_DEF=$(WLA_BUILD)/wla_lane/images/lane_final.def \
	  IMAGE_PNG=runs/lane_final.png klayout -zz -r flow/common/save_image.py

# Lane views for the top, one corner a session
# The top is built on the routed lane's views (lane-views-final), with its
# netlist and parasitics. lane-views writes views of the lane after its
# clock tree into the same folder, for a top started ahead of the lane's
# routing.
LANE_VIEWS = $(WLA_BUILD)/wla_lane/abstract
LANE_VIEW_RUN = $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
  VIEW_SDC=constraints/wla_lane/view.sdc VIEW_DIR=$(CURDIR)/$(LANE_VIEWS)
LANE_VIEW_FILES = $(LANE_VIEWS)/wla_lane.lef $(LANE_VIEWS)/wla_lane_SS.lib $(LANE_VIEWS)/wla_lane_FF.lib \
  $(LANE_VIEWS)/wla_lane_TT.lib

.PHONY: lane-views lane-views-final
lane-views: lane-cts
	$(WLA_STAGE) --name lane-views --stamp $(call wla_stamp,wla_lane,views) \
	  --inputs flow/common/write_views.tcl constraints/wla_lane/view.sdc $(LANE_FLOW_SDC) \
	  --after $(call wla_stamp,wla_lane,cts) \
	  --results $(LANE_VIEW_FILES) \
	  -- sh -c "$(LANE_VIEW_RUN) VIEW_ODB=$(LANE_RESULTS)/4_cts.odb RUN_LOG_NAME_STEM=views_ss VIEW_CORNER=SS && \
	    $(LANE_VIEW_RUN) VIEW_ODB=$(LANE_RESULTS)/4_cts.odb RUN_LOG_NAME_STEM=views_ff VIEW_CORNER=FF && \
	    $(LANE_VIEW_RUN) VIEW_ODB=$(LANE_RESULTS)/4_cts.odb RUN_LOG_NAME_STEM=views_tt VIEW_CORNER=TT"

lane-views-final: lane-final
	$(WLA_STAGE) --name lane-views-final --stamp $(call wla_stamp,wla_lane,views_final) \
	  --inputs flow/common/write_views.tcl constraints/wla_lane/view.sdc $(LANE_FLOW_SDC) \
	  --after $(call wla_stamp,wla_lane,final) \
	  --results $(LANE_VIEW_FILES) \
	    $(LANE_VIEWS)/wla_lane.v $(LANE_VIEWS)/wla_lane_SS.spef $(LANE_VIEWS)/wla_lane_FF.spef \
	    $(LANE_VIEWS)/wla_lane_scan_chains.txt \
	  -- sh -c "$(LANE_VIEW_RUN) VIEW_ODB=$(LANE_RESULTS)/6_final.odb RUN_LOG_NAME_STEM=views_final_ss VIEW_CORNER=SS \
	      VIEW_SPEF=$(LANE_RESULTS)/6_final_SS.spef && \
	    $(LANE_VIEW_RUN) VIEW_ODB=$(LANE_RESULTS)/6_final.odb RUN_LOG_NAME_STEM=views_final_ff VIEW_CORNER=FF \
	      VIEW_SPEF=$(LANE_RESULTS)/6_final_FF.spef && \
	    $(LANE_VIEW_RUN) VIEW_ODB=$(LANE_RESULTS)/6_final.odb RUN_LOG_NAME_STEM=views_final_tt VIEW_CORNER=TT \
	      VIEW_SPEF=$(LANE_RESULTS)/6_final_SS.spef && \
	    cp $(LANE_RESULTS)/6_final.v $(LANE_VIEWS)/wla_lane.v && \
	    cp $(LANE_RESULTS)/6_final_SS.spef $(LANE_VIEWS)/wla_lane_SS.spef && \
	    cp $(LANE_RESULTS)/6_final_FF.spef $(LANE_VIEWS)/wla_lane_FF.spef && \
	    cp $(LANE_RESULTS)/scan_chains.txt $(LANE_VIEWS)/wla_lane_scan_chains.txt"

# Views of the placed lane in a folder of their own, with parasitics
# estimated from placement. CI synthesizes the top against them, so that
# it needs neither the lane's clock tree nor its routing.
LANE_PLACED_VIEWS = $(WLA_BUILD)/wla_lane/abstract_placed
LANE_PLACED_VIEW_RUN = $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
  VIEW_SDC=constraints/wla_lane/view.sdc VIEW_DIR=$(CURDIR)/$(LANE_PLACED_VIEWS) VIEW_ODB=$(LANE_RESULTS)/3_place.odb

.PHONY: lane-views-placed
lane-views-placed: lane-place
	$(WLA_STAGE) --name lane-views-placed --stamp $(call wla_stamp,wla_lane,views_placed) \
	  --inputs flow/common/write_views.tcl constraints/wla_lane/view.sdc $(LANE_FLOW_SDC) \
	  --after $(call wla_stamp,wla_lane,place) \
	  --results $(LANE_PLACED_VIEWS)/wla_lane.lef $(LANE_PLACED_VIEWS)/wla_lane_SS.lib \
	    $(LANE_PLACED_VIEWS)/wla_lane_FF.lib $(LANE_PLACED_VIEWS)/wla_lane_TT.lib \
	  -- sh -c "$(LANE_PLACED_VIEW_RUN) RUN_LOG_NAME_STEM=views_placed_ss VIEW_CORNER=SS && \
	    $(LANE_PLACED_VIEW_RUN) RUN_LOG_NAME_STEM=views_placed_ff VIEW_CORNER=FF && \
	    $(LANE_PLACED_VIEW_RUN) RUN_LOG_NAME_STEM=views_placed_tt VIEW_CORNER=TT"

# Scan shift through every lane chain on the final netlist
LANE_SCAN = $(WLA_BUILD)/wla_lane/scan

.PHONY: lane-scan-check lane-scan-check-fault
lane-scan-check: lane-final
	python3 scripts/check_scan_shift.py --netlist $(LANE_RESULTS)/6_final.v \
	  --chains $(LANE_RESULTS)/scan_chains.txt --work $(LANE_SCAN)/final

# The same shift on a copy with two scan inputs swapped must fail
lane-scan-check-fault: lane-final
	python3 scripts/break_scan_chain.py --netlist $(LANE_RESULTS)/6_final.v \
	  --chains $(LANE_RESULTS)/scan_chains.txt --out $(LANE_SCAN)/broken.v
	python3 scripts/check_scan_shift.py --netlist $(LANE_SCAN)/broken.v \
	  --chains $(LANE_RESULTS)/scan_chains.txt --work $(LANE_SCAN)/broken | tee $(LANE_SCAN)/broken.log; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "scan check: the broken chain passed"; exit 1; fi; \
	if ! grep -q "SCAN FAIL" $(LANE_SCAN)/broken.log; then \
	  echo "scan check: the broken copy failed before its simulation ended"; exit 1; fi; \
	echo "scan check: the broken chain is caught"

# IR feed points where the top's M7 straps land on the lane's M6 pins
LANE_IR_SOURCES = $(WLA_BUILD)/wla_lane/ir/power_sources.toml

.PHONY: lane-ir-sources lane-signoff
lane-ir-sources:
	python3 flow/wla_lane/ir_sources.py --lane 0 --out $(LANE_IR_SOURCES)

# Full lane sign-off
lane-signoff: lane-final lane-ir-sources
	signoff run signoff/wla_lane.toml --out $(WLA_BUILD)/signoff/lane_full -j $(WLA_THREADS)
