# Nontronite-WLA build
SHELL := /bin/bash
export TMPDIR ?= /tmp
JOBS ?= 8

-include flow/flow.mk
-include flow/wla_top.mk
-include flow/top_eco.mk
-include flow/checks.mk
-include flow/top_scan.mk
-include flow/handoff.mk

.PHONY: ci model signoff bench-top bench-lane coverage-top coverage-lane \
  lane-eco-signoff top-signoff top-eco-signoff

# run the CI checks
ci:
	bash scripts/ci.sh

# check the protocol models
model:
	bash scripts/model_check.sh

# bench on the RTL, both levels
bench-top:
	signoff run signoff/wla_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench_top

bench-lane: lane-ir-sources
	signoff run signoff/wla_lane.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench_lane

# line and branch coverage on the RTL, both levels
coverage-top:
	signoff run signoff/wla_top.toml --only coverage -j $(JOBS) --out build/signoff/cov_top

coverage-lane: lane-ir-sources
	signoff run signoff/wla_lane.toml --only coverage -j $(JOBS) --out build/signoff/cov_lane

# Full sign-off runs, a folder each
# lane-signoff in flow/flow.mk writes lane_full beside these, where the
# top's levels check looks for it.
SIGNOFF_RUNS = $(WLA_BUILD)/signoff

lane-eco-signoff: lane-eco lane-ir-sources
	signoff run signoff/wla_lane_eco.toml --out $(SIGNOFF_RUNS)/lane_eco_full -j $(WLA_THREADS)

top-signoff: top-final
	signoff run signoff/wla_top.toml --out $(SIGNOFF_RUNS)/top_full -j $(TOP_THREADS)

top-eco-signoff: top-eco
	signoff run signoff/wla_top_eco.toml --out $(SIGNOFF_RUNS)/top_eco_full -j $(TOP_THREADS)

# Every level from synthesis to GDS, the ECOs, the hand-off sets, the
# sign-off runs and the own checks
# The steps run in this order in one make -k session, so a failed step
# stops only the steps that need it, and the lane's run is in place when
# the top's levels check looks for it. The own checks and the top's scan
# shift judge the top that is handed off.
SIGNOFF_LOG = $(SIGNOFF_RUNS)/make_signoff
SIGNOFF_STEPS = lane-final lane-views-final top-final lane-eco top-eco handoff \
  lane-signoff lane-eco-signoff top-signoff top-eco-signoff \
  $(CHECK_TARGETS) lane-scan-check lane-scan-check-fault top-scan-check top-scan-check-fault
SIGNOFF_CHECK_VARS = CHECK_TOP_RESULTS=$(TOP_HANDOFF_RESULTS) CHECK_TOP_SYNTH=$(TOP_RESULTS)/1_2_yosys.v \
  TOP_SCAN_NETLIST=$(TOP_HANDOFF_RESULTS)/6_final.v

# make -n runs every line that names $(MAKE), so only a real run keeps the log.
SIGNOFF_TEE = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),,| tee $(SIGNOFF_LOG)/make.log)

signoff:
	rm -f $(SIGNOFF_LOG)/*.passed
	mkdir -p $(SIGNOFF_LOG)
	$(MAKE) --no-print-directory -k -j1 $(SIGNOFF_CHECK_VARS) \
	  $(addprefix signoff-step-,$(SIGNOFF_STEPS)) 2>&1 $(SIGNOFF_TEE)
	python3 scripts/signoff_summary.py --log $(SIGNOFF_LOG) \
	  --run lane-signoff $(SIGNOFF_RUNS)/lane_full --run lane-eco-signoff $(SIGNOFF_RUNS)/lane_eco_full \
	  --run top-signoff $(SIGNOFF_RUNS)/top_full --run top-eco-signoff $(SIGNOFF_RUNS)/top_eco_full \
	  -- $(SIGNOFF_STEPS)

# Mark a step of make signoff as passed
signoff-step-%: %
	@touch $(SIGNOFF_LOG)/$*.passed

# Bump feed points of the top for its sign-off configuration
# The floorplan stage writes them; the copy in signoff/ is committed, so
# that the configuration reads the same before the top is built.
.PHONY: top-bump-sources
top-bump-sources: top-floorplan
	cp build/wla_top/bump_sources.toml signoff/wla_top_bumps.toml
