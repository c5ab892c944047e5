# PROJECT CHECKS IN SIMULATION
# The scan shift and reset checks run in the four-state simulator with two threads.
CHECKS_BUILD ?= $(BUILD)/checks
CHECK_THREADS := 2
CHECK_SIM = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps --seed 1

.PHONY: check-scan-lane check-scan-spmv check-xprop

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

# CONTROL OUTPUTS FROM RESET
XPROP_SOURCES = $(wildcard tb/models/*.v) $(BENCH_DESIGN_FILES) tests/xcheck/xcheck_tb.sv

check-xprop:
	@mkdir -p $(CHECKS_BUILD)/xprop
	$(CHECK_SIM) --top xcheck_tb $(XPROP_SOURCES) > $(CHECKS_BUILD)/xprop/sim.log 2>&1; \
		status=$$?; grep -E "^(XCHECK|[0-9]+ passed)" $(CHECKS_BUILD)/xprop/sim.log; \
		if [ $$status -ne 0 ]; then grep -m5 -iE "error|fatal" $(CHECKS_BUILD)/xprop/sim.log; fi; exit $$status
