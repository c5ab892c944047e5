# FLAT NETLIST SIMULATION
# The top's netlist is taken from the latest stage that has one, and the lane's from its final stage.
FLAT_SIM_DIR ?= $(BUILD)/flat_sim
FLAT_SIM_THREADS := 4
FLAT_SIM_SEED ?= 1
FLAT_LANE_NETLIST ?= $(BUILD)/spmv_lane/final/spmv_lane.v
FLAT_TOP_NETLIST ?= $(firstword $(wildcard $(foreach stage,final route cts place,$(BUILD)/spmv/$(stage)/spmv.v)))
FLAT_SIM_TESTS ?= +test=roundtrip +test=workload
FLAT_SIM_RUN_SECONDS ?= 900
FLAT_LIBERTY = $(filter-out %/fakeram_256x64.lib %/fakeram7_256x32.lib,$(LANE_LIBERTY))

FLAT_SIM_BUILD = $(POPPY) verilate --binary --timing -j $(FLAT_SIM_THREADS) --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Mdir $(abspath $(FLAT_SIM_DIR))/obj
FLAT_SIM_RUN_OPTIONS = +verilator+rand+reset+2 +verilator+seed+$(FLAT_SIM_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	+cases=$(abspath tests/cases)

.PHONY: flat-sim

flat-sim:
	$(PYTHON) flow/scripts/flat_sim.py --top-netlist "$(FLAT_TOP_NETLIST)" --lane-netlist "$(FLAT_LANE_NETLIST)" \
		--liberty $(FLAT_LIBERTY) --models $(wildcard tb/models/*.v) --bench $(BENCH_FILES) --bench-top $(BENCH_TOP) \
		--build "$(FLAT_SIM_BUILD)" --binary obj/V$(BENCH_TOP) --run-options "$(FLAT_SIM_RUN_OPTIONS)" \
		--tests $(FLAT_SIM_TESTS) --run-seconds $(FLAT_SIM_RUN_SECONDS) --work $(FLAT_SIM_DIR)
