# PROJECT CHECKS IN SIMULATION
# The scan shift and reset checks run in the four-state simulator with two threads.
CHECKS_BUILD ?= $(BUILD)/checks
CHECK_THREADS := 2
CHECK_SIM = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps --seed 1

.PHONY: check-scan-lane check-scan-spmv check-scan-faults check-scan-faults-lane check-scan-faults-spmv check-xprop

# SCAN SHIFT
# The kit has no Verilog of its cells, so the script models them from their Liberty functions. The clock gate
# and the memories take the testbench models. A level's netlist is given as SCAN_NETLISTS, the level's last.
SCAN_LIBERTY = $(filter-out %/fakeram_256x64.lib %/fakeram7_256x32.lib,$(LANE_LIBERTY))
SCAN_SIM = $(CHECK_SIM) -nospecify --top scan_tb -f
LANE_SCAN_NETLISTS ?= $(BUILD)/spmv_lane/place/spmv_lane.v
TOP_SCAN_NETLISTS ?= $(BUILD)/spmv_lane/place/spmv_lane.v $(BUILD)/spmv/place/spmv.v

# $(call scan_check,TOP,NETLISTS,FOLDER)
scan_check = $(PYTHON) flow/scripts/check_scan.py --top $(1) --netlist $(2) --liberty $(SCAN_LIBERTY) \
	--models $(wildcard tb/models/*.v) --simulator "$(SCAN_SIM)" --work $(3)

check-scan-lane:
	$(call scan_check,spmv_lane,$(LANE_SCAN_NETLISTS),$(CHECKS_BUILD)/scan_spmv_lane)

check-scan-spmv:
	$(call scan_check,spmv,$(TOP_SCAN_NETLISTS),$(CHECKS_BUILD)/scan_spmv)

# SCAN SHIFT FAULTS
# Two bad copies of a level's netlist, the last of its SCAN_NETLISTS: a released flop taken off its chain and a
# spare flop given a load. Each copy must fail the scan check on exactly one line, the one that scan_faults.py
# wrote to reason.txt beside it. The netlists must hold spare flops, so the targets take release 1.2's.

# $(call scan_faults,TOP,NETLISTS,FOLDER)
define scan_faults
	rm -rf $(3)
	$(PYTHON) flow/scripts/scan_faults.py --netlist $(lastword $(2)) --top $(1) --out $(3)
	@status=0; \
	for fault in skip load; do \
	  folder=$(3)/$$fault; log=$$folder/check.log; \
	  if $(call scan_check,$(1),$(filter-out $(lastword $(2)),$(2)) $$folder/$(notdir $(lastword $(2))),$$folder/work) \
	      > $$log 2>&1; then \
	    echo "FAIL: $(1): the scan check passed on the $$fault copy, see $$log"; status=1; \
	  elif grep -xF -f $$folder/reason.txt $$log && grep -qxE "[0-9]+ passed, 1 failed" $$log; then \
	    echo "PASS: $(1): the $$fault copy fails with the expected reason"; \
	  else \
	    echo "FAIL: $(1): the $$fault copy does not fail with exactly: $$(cat $$folder/reason.txt)"; \
	    grep -E "^(FAIL|[0-9]+ passed)" $$log | head -5; status=1; \
	  fi; \
	done; \
	exit $$status
endef

check-scan-faults-lane:
	$(call scan_faults,spmv_lane,$(LANE_SCAN_NETLISTS),$(CHECKS_BUILD)/scan_faults_spmv_lane)

check-scan-faults-spmv:
	$(call scan_faults,spmv,$(TOP_SCAN_NETLISTS),$(CHECKS_BUILD)/scan_faults_spmv)

check-scan-faults: check-scan-faults-lane check-scan-faults-spmv

# CONTROL OUTPUTS FROM RESET
XPROP_SOURCES = $(wildcard tb/models/*.v) $(BENCH_DESIGN_FILES) tests/xcheck/xcheck_tb.sv

check-xprop:
	@mkdir -p $(CHECKS_BUILD)/xprop
	$(CHECK_SIM) --top xcheck_tb $(XPROP_SOURCES) > $(CHECKS_BUILD)/xprop/sim.log 2>&1; \
		status=$$?; grep -E "^(XCHECK|[0-9]+ passed)" $(CHECKS_BUILD)/xprop/sim.log; \
		if [ $$status -ne 0 ]; then grep -m5 -iE "error|fatal" $(CHECKS_BUILD)/xprop/sim.log; fi; exit $$status
