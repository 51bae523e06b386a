# Own sign-off checks

CHECK_BUILD ?= build/checks
CHECK_THREADS ?= 2
CHECK_OPENROAD_PYTHON = openroad -no_init -no_splash -exit -python
CHECK_SRAM_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# Databases and netlists of each level
CHECK_LANE_RESULTS ?= build/wla_lane/results/asap7/wla_lane/base
CHECK_TOP_RESULTS ?= build/wla_top/results/asap7/wla_top/base
CHECK_LANE_ODB ?= $(CHECK_LANE_RESULTS)/6_final.odb
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_LANE_NETLIST ?= $(CHECK_LANE_RESULTS)/6_final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_LANE_SYNTH ?= $(CHECK_LANE_RESULTS)/1_2_yosys.v
CHECK_TOP_SYNTH ?= $(CHECK_TOP_RESULTS)/1_2_yosys.v

# Parasitics of each level at a corner: $(call check_spef,RESULTS,CORNER)
check_spef = $(1)/6_final_$(2).spef

# Flat session of the whole hierarchy at a corner: $(call check_flat,CHECK,CORNER)
check_flat = python3 scripts/check_flat.py $(1) --corner $(2) --threads $(CHECK_THREADS) \
  --top wla_top --netlist $(CHECK_TOP_NETLIST) --spef $(call check_spef,$(CHECK_TOP_RESULTS),$(2)) \
  --block wla_lane $(CHECK_LANE_NETLIST) $(call check_spef,$(CHECK_LANE_RESULTS),$(2)) \
  --liberty $(CHECK_SRAM_LIBERTY) --typical-only fakeram_256x128 fakeram_256x64 --logs $(CHECK_BUILD)/flat

CHECK_MODES = func shift capture mbist
CHECK_TOP_SDC = $(foreach mode,$(CHECK_MODES),constraints/wla_top/$(mode).sdc)

CHECK_TARGETS = check-slvt-lane check-slvt-top check-utilization-lane check-utilization-top \
  check-skew-SS check-skew-FF check-setup-SS check-hold-FF check-settle-SS check-pair-SS check-pair-FF \
  check-fourstate-rtl check-fourstate-top-netlist check-fourstate-both-netlists

.PHONY: checks check-slvt check-utilization check-skew check-flat-timing check-fourstate check-selftest \
  $(CHECK_TARGETS)

# Run every check and report all misses
checks:
	$(MAKE) --no-print-directory -k $(CHECK_TARGETS)

check-slvt: check-slvt-lane check-slvt-top
check-utilization: check-utilization-lane check-utilization-top
check-skew: check-skew-SS check-skew-FF
check-flat-timing: check-setup-SS check-hold-FF check-settle-SS check-pair-SS check-pair-FF
check-fourstate: check-fourstate-rtl check-fourstate-top-netlist check-fourstate-both-netlists

# SLVT share of each level
check-slvt-lane:
	$(CHECK_OPENROAD_PYTHON) scripts/check_slvt.py --level wla_lane --odb $(CHECK_LANE_ODB) --limit-pct 28

check-slvt-top:
	$(CHECK_OPENROAD_PYTHON) scripts/check_slvt.py --level wla_top --odb $(CHECK_TOP_ODB) --limit-pct 28

# Utilization of each level; the top has no target and is reported only
check-utilization-lane:
	$(CHECK_OPENROAD_PYTHON) scripts/check_utilization.py --level wla_lane --odb $(CHECK_LANE_ODB) \
	  --target-pct 53 --tolerance-pct 3

check-utilization-top:
	$(CHECK_OPENROAD_PYTHON) scripts/check_utilization.py --level wla_top --odb $(CHECK_TOP_ODB)

# Core clock skew over the top and all four lanes, in the functional mode
CHECK_SKEW = --sdc constraints/wla_top/func.sdc --clock core_clk --limit-ps 100

check-skew-SS:
	$(call check_flat,skew,SS) $(CHECK_SKEW)

check-skew-FF:
	$(call check_flat,skew,FF) $(CHECK_SKEW)

# Setup at SS and hold at FF in every mode, flat
check-setup-SS:
	$(call check_flat,setup,SS) --sdc $(CHECK_TOP_SDC)

check-hold-FF:
	$(call check_flat,hold,FF) --sdc $(CHECK_TOP_SDC)

# Skew between cfg_clk and core_clk that the layout tolerates each way, in the functional mode
check-pair-SS:
	$(call check_flat,pair,SS) --sdc constraints/wla_top/func.sdc

check-pair-FF:
	$(call check_flat,pair,FF) --sdc constraints/wla_top/func.sdc

# scan_en and test_mode from the top's pins to every load in both levels, against 5 ns
check-settle-SS:
	$(call check_flat,settle,SS) --sdc constraints/wla_top/settle.sdc

# No control output unknown after reset, on the RTL and the synthesized netlists
check-fourstate-rtl:
	python3 scripts/check_fourstate.py --name rtl --out $(CHECK_BUILD)/fourstate

check-fourstate-top-netlist:
	python3 scripts/check_fourstate.py --name top_netlist --out $(CHECK_BUILD)/fourstate \
	  --top-netlist $(CHECK_TOP_SYNTH)

check-fourstate-both-netlists:
	python3 scripts/check_fourstate.py --name both_netlists --out $(CHECK_BUILD)/fourstate \
	  --top-netlist $(CHECK_TOP_SYNTH) --lane-netlist $(CHECK_LANE_SYNTH)

# Bad inputs: each must fail, and for its own reason
CHECK_SELFTEST = $(CHECK_BUILD)/selftest
CHECK_CASES = tests/cases/checks
CHECK_FLAT_CASE = --top flat_bad_top --netlist $(CHECK_CASES)/flat_bad.v \
  --block flat_bad_block $(CHECK_CASES)/flat_bad.v --sdc $(CHECK_CASES)/flat_bad.sdc --logs $(CHECK_SELFTEST)

SELFTEST_slvt = $(CHECK_OPENROAD_PYTHON) scripts/check_slvt.py --level slvt_heavy \
  --odb $(CHECK_SELFTEST)/slvt_heavy.odb --limit-pct 28
EXPECT_slvt = FAIL, slvt_heavy SLVT share
SELFTEST_slvt_missing = $(CHECK_OPENROAD_PYTHON) scripts/check_slvt.py --level missing \
  --odb $(CHECK_SELFTEST)/missing.odb --limit-pct 28
EXPECT_slvt_missing = FAIL, .*missing.odb is missing
SELFTEST_utilization = $(CHECK_OPENROAD_PYTHON) scripts/check_utilization.py --level utilization_dense \
  --odb $(CHECK_SELFTEST)/utilization_dense.odb --target-pct 53 --tolerance-pct 3
EXPECT_utilization = FAIL, utilization_dense utilization
SELFTEST_skew = python3 scripts/check_flat.py skew --corner SS $(CHECK_FLAT_CASE)
EXPECT_skew = check_skew: FAIL, core_clk skew
SELFTEST_setup = python3 scripts/check_flat.py setup --corner SS $(CHECK_FLAT_CASE)
EXPECT_setup = check_flat_timing: FAIL, flat_bad SS setup
SELFTEST_hold = python3 scripts/check_flat.py hold --corner FF $(CHECK_FLAT_CASE)
EXPECT_hold = check_flat_timing: FAIL, flat_bad FF hold
SELFTEST_settle = python3 scripts/check_flat.py settle --corner SS --top flat_bad_top \
  --netlist $(CHECK_CASES)/flat_bad.v --block flat_bad_block $(CHECK_CASES)/flat_bad.v \
  --sdc $(CHECK_CASES)/flat_settle_bad.sdc --enables in_data --logs $(CHECK_SELFTEST)
EXPECT_settle = check_flat_timing: FAIL, flat_settle_bad SS settle
SELFTEST_pair = python3 scripts/check_flat.py pair --corner FF --top flat_bad_top \
  --netlist $(CHECK_CASES)/flat_bad.v --block flat_bad_block $(CHECK_CASES)/flat_bad.v \
  --sdc $(CHECK_CASES)/flat_pair_bad.sdc --logs $(CHECK_SELFTEST)
EXPECT_pair = check_flat_timing: FAIL, flat_pair_bad FF pair
SELFTEST_flat_missing = python3 scripts/check_flat.py setup --corner SS --top wla_top \
  --netlist $(CHECK_SELFTEST)/missing.v --sdc $(CHECK_CASES)/flat_bad.sdc --logs $(CHECK_SELFTEST)
EXPECT_flat_missing = FAIL, .*missing.v is missing
SELFTEST_fourstate = python3 scripts/check_fourstate.py --name release_no_reset --out $(CHECK_SELFTEST) \
  --patch $(CHECK_CASES)/fourstate_release_no_reset.patch
EXPECT_fourstate = fourstate: rel_valid\[0\] is x
CHECK_SELFTESTS = slvt slvt_missing utilization skew setup hold settle pair flat_missing fourstate

check-selftest:
	$(MAKE) --no-print-directory -k $(addprefix check-selftest-,$(CHECK_SELFTESTS))

check-selftest-slvt: $(CHECK_SELFTEST)/slvt_heavy.odb
check-selftest-utilization: $(CHECK_SELFTEST)/utilization_dense.odb

check-selftest-%:
	@mkdir -p $(CHECK_SELFTEST)
	@echo "check-selftest: $* on its bad input"
	@if $(SELFTEST_$*) > $(CHECK_SELFTEST)/$*.log 2>&1; then \
	  echo "check-selftest: FAIL, $* passed on its bad input, see $(CHECK_SELFTEST)/$*.log"; exit 1; fi
	@grep -Eq '$(EXPECT_$*)' $(CHECK_SELFTEST)/$*.log || { \
	  echo "check-selftest: FAIL, $* stopped for another reason, see $(CHECK_SELFTEST)/$*.log"; exit 1; }
	@echo "check-selftest: $* caught: $$(grep -E '$(EXPECT_$*)' $(CHECK_SELFTEST)/$*.log | head -n 1)"

# Convert a placed test case to a database
$(CHECK_SELFTEST)/%.odb: $(CHECK_CASES)/%.def scripts/check_case_db.tcl
	@mkdir -p $(CHECK_SELFTEST)
	CASE_DEF=$< CASE_ODB=$@ FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit scripts/check_case_db.tcl

# Supply-drop maps of each rail from a sign-off run, for the run records
# Sign-off analyses the drop at the slow corner's supply of 0.63 V.
IR_SUPPLY ?= 0.63
LANE_IR_RUN ?= build/signoff/lane_full_02
TOP_IR_RUN ?= build/signoff/top_full_01
.PHONY: ir-maps-lane ir-maps-top
ir-maps-lane:
	python3 scripts/ir_map.py $(LANE_IR_RUN)/ir/VDD.voltage.csv runs/lane_ir_VDD.png --supply $(IR_SUPPLY)
	python3 scripts/ir_map.py $(LANE_IR_RUN)/ir/VSS.voltage.csv runs/lane_ir_VSS.png --supply $(IR_SUPPLY) --ground

ir-maps-top:
	python3 scripts/ir_map.py $(TOP_IR_RUN)/ir/VDD.voltage.csv runs/top_ir_VDD.png --supply $(IR_SUPPLY) --width 960 --block 4
	python3 scripts/ir_map.py $(TOP_IR_RUN)/ir/VSS.voltage.csv runs/top_ir_VSS.png --supply $(IR_SUPPLY) --width 960 --block 4 --ground

# Picture of the routed top for runs/
.PHONY: top-image-final
top-image-final:
	openroad -python -exit flow/wla_top/image.py $(CHECK_TOP_ODB) runs/wla_top_final.png
