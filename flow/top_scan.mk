# Top scan shift check

TOP_SCAN = $(WLA_BUILD)/wla_top/scan
TOP_SCAN_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_SCAN_CHAINS ?= $(TOP_RESULTS)/scan_chains.txt
TOP_SCAN_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
TOP_SCAN_LANE_CHAINS ?= $(LANE_RESULTS)/scan_chains.txt
TOP_SCAN_JOBS ?= 3

# Build the top first only when its own final netlist is checked
TOP_SCAN_STAGE = $(if $(filter $(TOP_RESULTS)/6_final.v,$(TOP_SCAN_NETLIST)),top-final)

# Shift through the eight chains, each through the four lanes and the top's own flops
TOP_SCAN_RUN = python3 scripts/check_scan_shift.py --top wla_top --simulator verilator --jobs $(TOP_SCAN_JOBS) \
  --chains $(TOP_SCAN_CHAINS) --lane-netlist $(TOP_SCAN_LANE_NETLIST) --lane-chains $(TOP_SCAN_LANE_CHAINS)

.PHONY: top-scan-check top-scan-check-fault
top-scan-check: $(TOP_SCAN_STAGE)
	$(TOP_SCAN_RUN) --netlist $(TOP_SCAN_NETLIST) --work $(TOP_SCAN)/check

# The same shift on a copy with two scan inputs swapped in chain 0 must fail,
# and fail in the simulation on chain 0, not before it
top-scan-check-fault: $(TOP_SCAN_STAGE)
	mkdir -p $(TOP_SCAN)
	python3 scripts/break_scan_chain.py --netlist $(TOP_SCAN_NETLIST) \
	  --chains $(TOP_SCAN_CHAINS) --out $(TOP_SCAN)/broken.v
	$(TOP_SCAN_RUN) --netlist $(TOP_SCAN)/broken.v --work $(TOP_SCAN)/broken | tee $(TOP_SCAN)/broken.log; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "scan check: the broken chain passed"; exit 1; fi; \
	if ! grep -q "SCAN FAIL" $(TOP_SCAN)/broken.log || \
	  ! awk '$$1 == "CHAIN" && $$2 == 0 && $$NF > 0 { found = 1 } END { exit !found }' $(TOP_SCAN)/broken.log; then \
	  echo "scan check: the broken copy did not fail on chain 0"; exit 1; fi; \
	echo "scan check: the broken chain is caught"
