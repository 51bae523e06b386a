# Top ECO targets

# ECO on the routed top, written as the flow variant eco
# top-eco-repair repairs the routed database on its extracted parasitics,
# keeps the unchanged cells in place, removes the wires of the nets whose
# pins changed and routes those nets globally (6_0_eco.odb). top-eco
# routes them in detail and makes the views with the flow's own final
# steps, as top-final does. An attempt of the detailed route that stops at
# a pin without access, or leaves violations after its passes, names the
# nets to clear, and the route starts again in a new session, up to four
# times (flow/eco_route.tcl).
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/wla_top/eco
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco
TOP_ECO_ROUTE = $(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl ECO_ROUTE_END_ITER=8

.PHONY: top-eco-repair top-eco
top-eco-repair: top-final
	$(TOP_STAGE) --name top-eco-repair --stamp $(TOP_BUILD)/stamps/eco_repair \
	  --inputs $(TOP_COMMON_INPUTS) $(TOP_ROUTING) flow/wla_top/eco.tcl flow/top_eco.mk constraints/wla_top \
	  --after $(TOP_BUILD)/stamps/final \
	  --results $(TOP_ECO_RESULTS)/6_0_eco.odb $(TOP_ECO_RESULTS)/6_0_eco.sdc \
	  -- $(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/wla_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_PARASITICS=extracted \
	    ECO_SPEF_SS=$(TOP_RESULTS)/6_final_SS.spef ECO_SPEF_FF=$(TOP_RESULTS)/6_final_FF.spef

# Detailed route, as top-route
top-eco: top-eco-repair
	$(TOP_STAGE) --name top-eco --stamp $(TOP_BUILD)/stamps/eco \
	  --inputs $(TOP_COMMON_INPUTS) $(TOP_ROUTING) flow/eco_route.tcl flow/top_eco.mk $(WLA_LANE_GDS) \
	  --after $(TOP_BUILD)/stamps/eco_repair \
	  --results $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_final.v \
	    $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final_SS.spef $(TOP_ECO_RESULTS)/6_final_FF.spef \
	  -- sh -c "rm -f $(TOP_ECO_RESULTS)/6_0_eco_clear.txt $(TOP_ECO_RESULTS)/6_1_fill.odb && \
	    for attempt in 1 2 3 4; do \
	      $(TOP_ECO_ROUTE) RUN_LOG_NAME_STEM=6_0_eco_route_\$$attempt && break; \
	      test -f $(TOP_ECO_RESULTS)/6_0_eco_retry || exit 1; \
	    done && test -f $(TOP_ECO_RESULTS)/6_1_fill.odb && \
	    $(TOP_ECO_ORFS) do-6_report do-gds"
