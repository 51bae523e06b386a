# Nontronite-WLA build
SHELL := /bin/bash
export TMPDIR ?= /tmp
JOBS ?= 8

-include flow/flow.mk
-include flow/wla_top.mk
-include flow/top_eco.mk
-include flow/checks.mk
-include flow/top_scan.mk

.PHONY: ci model signoff bench-top bench-lane coverage-top coverage-lane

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

# Own checks once every level is built
signoff: checks

# Bump feed points of the top for its sign-off configuration
# The floorplan stage writes them; the copy in signoff/ is committed, so
# that the configuration reads the same before the top is built.
.PHONY: top-bump-sources
top-bump-sources: top-floorplan
	cp build/wla_top/bump_sources.toml signoff/wla_top_bumps.toml
