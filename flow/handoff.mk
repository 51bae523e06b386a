# Hand-off views and sets

# The top's flow leaves the repair after routing to its ECO, so the ECO's
# database is handed off. TOP_HANDOFF=base takes the routed top instead.
TOP_HANDOFF ?= eco
TOP_HANDOFF_RESULTS = $(TOP_BUILD)/results/asap7/wla_top/$(TOP_HANDOFF)
TOP_HANDOFF_STAGE = $(if $(filter eco,$(TOP_HANDOFF)),top-eco,top-final)
TOP_HANDOFF_STAMP = $(TOP_BUILD)/stamps/$(if $(filter eco,$(TOP_HANDOFF)),eco,final)

# Top views for the chip, one corner a session
# write_views.tcl reads the typical corner as the slow files with _SS_
# changed to _TT_, which would leave the lane on its slow view, so the
# typical session gets a slow list with the lane's typical view in it.
TOP_VIEWS = $(TOP_BUILD)/abstract
TOP_VIEW_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
  VIEW_SDC=constraints/wla_top/view.sdc VIEW_DIR=$(abspath $(TOP_VIEWS)) VIEW_ODB=$(TOP_HANDOFF_RESULTS)/6_final.odb
TOP_VIEW_TYPICAL_LIBS = '\$$(WC_NLDM_LIB_FILES) $(abspath $(WLA_LANE_VIEWS))/wla_lane_TT.lib \
  \$$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib'
TOP_VIEW_FILES = $(TOP_VIEWS)/wla_top.lef $(TOP_VIEWS)/wla_top_SS.lib $(TOP_VIEWS)/wla_top_FF.lib \
  $(TOP_VIEWS)/wla_top_TT.lib

.PHONY: top-views
top-views: $(TOP_HANDOFF_STAGE)
	$(TOP_STAGE) --name top-views --stamp $(TOP_BUILD)/stamps/views \
	  --inputs flow/common/write_views.tcl constraints/wla_top $(TOP_LANE_FILES) \
	  --after $(TOP_HANDOFF_STAMP) \
	  --results $(TOP_VIEW_FILES) \
	  -- sh -c "$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=views_ss VIEW_CORNER=SS \
	      VIEW_SPEF=$(TOP_HANDOFF_RESULTS)/6_final_SS.spef && \
	    $(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=views_ff VIEW_CORNER=FF \
	      VIEW_SPEF=$(TOP_HANDOFF_RESULTS)/6_final_FF.spef && \
	    $(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=views_tt VIEW_CORNER=TT \
	      VIEW_SPEF=$(TOP_HANDOFF_RESULTS)/6_final_SS.spef SLOW_LIB_FILES=$(TOP_VIEW_TYPICAL_LIBS)"

# Hand-off set of each level: GDS, LEF, Liberty, netlist, SPEF and SDC
# The lane's set is the one that the top was built on and merges.
HANDOFF = $(WLA_BUILD)/handoff

.PHONY: handoff handoff-lane handoff-top
handoff: handoff-lane handoff-top

handoff-lane: lane-views-final
	rm -rf $(HANDOFF)/wla_lane
	mkdir -p $(HANDOFF)/wla_lane
	cp $(WLA_LANE_GDS) $(HANDOFF)/wla_lane/wla_lane.gds
	cp $(TOP_LANE_FILES) $(WLA_LANE_VIEWS)/wla_lane.v $(WLA_LANE_VIEWS)/wla_lane_SS.spef \
	  $(WLA_LANE_VIEWS)/wla_lane_FF.spef $(HANDOFF)/wla_lane/
	cp $(dir $(WLA_LANE_GDS))6_final.sdc $(HANDOFF)/wla_lane/wla_lane.sdc

handoff-top: top-views
	rm -rf $(HANDOFF)/wla_top
	mkdir -p $(HANDOFF)/wla_top
	cp $(TOP_HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/wla_top/wla_top.gds
	cp $(TOP_VIEW_FILES) $(HANDOFF)/wla_top/
	cp $(TOP_HANDOFF_RESULTS)/6_final.v $(HANDOFF)/wla_top/wla_top.v
	cp $(TOP_HANDOFF_RESULTS)/6_final_SS.spef $(HANDOFF)/wla_top/wla_top_SS.spef
	cp $(TOP_HANDOFF_RESULTS)/6_final_FF.spef $(HANDOFF)/wla_top/wla_top_FF.spef
	cp $(TOP_HANDOFF_RESULTS)/6_final.sdc $(HANDOFF)/wla_top/wla_top.sdc
