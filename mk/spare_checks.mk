# PROJECT CHECKS ON RELEASE 1.2
# The checks that release 1.1 passed, on both 1.2 layouts with release 1.1's RTL and testbench, and the hold on
# the clock leaves that took a spare flop. Each check has a folder of its own under build/eco2/checks. They read
# the layouts and views that mk/spares.mk built and name none of its targets, so no check starts a layout run.
SPARE_CHECKS_BUILD = $(SPARE_BUILD)/checks
SPARE_LANE_ODB = $(SPARE_LANE_RESULTS)/6_final.odb
SPARE_STRIP_ODB = $(SPARE_STRIP_RESULTS)/6_final.odb
SPARE_LANE_CHANGES = $(SPARE_LANE)/route/changes.txt
SPARE_STRIP_CHANGES = $(SPARE_STRIP)/route/changes.txt

# $(call spare_inputs,FILES) stops a recipe on a missing or empty input. The inputs are no prerequisites, since
# mk/spares.mk and mk/top.mk, which give their folders, are read after this file.
define spare_inputs
@for file in $(1); do [ -s $$file ] || { echo "missing input $$file"; exit 1; }; done
endef

SPARE_CHECKS := spare-check-xprop spare-check-scan-lane spare-check-scan-spmv spare-targets-lane spare-targets-spmv \
	spare-flat spare-clock-levels spare-flat-sim spare-leaf-hold-lane spare-leaf-hold-spmv spare-views

.PHONY: spare-checks $(SPARE_CHECKS)

# SIMULATION CHECKS
# Release 1.2 changes no RTL, so the reset check runs on release 1.1's patched sources.
spare-check-xprop: $(ECO_BUILD)/sources.done
	$(MAKE) --no-print-directory check-xprop CHECKS_BUILD=$(SPARE_CHECKS_BUILD) BENCH_DESIGN=designs/spmv_eco1.json

spare-check-scan-lane:
	$(call spare_inputs,$(SPARE_LANE)/final/spmv_lane.v)
	$(MAKE) --no-print-directory check-scan-lane CHECKS_BUILD=$(SPARE_CHECKS_BUILD) \
		LANE_SCAN_NETLISTS=$(SPARE_LANE)/final/spmv_lane.v

spare-check-scan-spmv:
	$(call spare_inputs,$(SPARE_LANE)/final/spmv_lane.v $(SPARE_STRIP)/final/spmv.v)
	$(MAKE) --no-print-directory check-scan-spmv CHECKS_BUILD=$(SPARE_CHECKS_BUILD) \
		TOP_SCAN_NETLISTS="$(SPARE_LANE)/final/spmv_lane.v $(SPARE_STRIP)/final/spmv.v"

spare-flat-sim: $(ECO_BUILD)/sources.done
	$(call spare_inputs,$(SPARE_STRIP)/final/spmv.v $(SPARE_LANE)/final/spmv_lane.v)
	$(MAKE) --no-print-directory flat-sim BENCH_DESIGN=designs/spmv_eco1.json \
		FLAT_SIM_DIR=$(SPARE_CHECKS_BUILD)/flat_sim FLAT_TOP_NETLIST=$(SPARE_STRIP)/final/spmv.v \
		FLAT_LANE_NETLIST=$(SPARE_LANE)/final/spmv_lane.v

# TARGETS
# The 1.2 lane's final DEF stands as the lane's routed stage, and the strip's Vt mix counts eight 1.2 lanes.
spare-targets-lane:
	@mkdir -p $(SPARE_CHECKS_BUILD)/targets_lane
	$(MAKE) --no-print-directory check-targets-lane LANE_TARGET_ROUTE_DEF=$(SPARE_LANE)/final/spmv_lane.def \
		> $(SPARE_CHECKS_BUILD)/targets_lane/check.log 2>&1; \
		status=$$?; cat $(SPARE_CHECKS_BUILD)/targets_lane/check.log; exit $$status

spare-targets-spmv:
	@mkdir -p $(SPARE_CHECKS_BUILD)/targets_spmv
	$(MAKE) --no-print-directory check-targets-spmv TOP_TARGET_DEF=$(SPARE_STRIP)/final/spmv.def \
		TOP_TARGET_LANE_DEF=$(SPARE_LANE)/final/spmv_lane.def \
		LANE_VIEWS=$(SPARE_LANE_VIEWS) > $(SPARE_CHECKS_BUILD)/targets_spmv/check.log 2>&1; \
		status=$$?; cat $(SPARE_CHECKS_BUILD)/targets_spmv/check.log; exit $$status

# FLAT TIMING
# The 1.2 strip's extraction with the 1.2 lane's netlist and SPEF in all eight places.
SPARE_FLAT = $(SPARE_CHECKS_BUILD)/flat

spare-flat:
	$(call spare_inputs,$(SPARE_STRIP_ODB) $(SPARE_LANE_VIEWS)/spmv_lane.v)
	rm -rf $(SPARE_FLAT)
	mkdir -p $(SPARE_FLAT)
	EXTRACT_ODB=$(SPARE_STRIP_ODB) EXTRACT_SPEF=$(SPARE_FLAT)/spmv.spef EXTRACT_NETLIST=$(SPARE_FLAT)/spmv.v \
		FLOW_HOME=$(FLOW_HOME) $(TOP_BACK_RUN) flow/spmv/extract.tcl > $(SPARE_FLAT)/extract.log 2>&1 \
		|| (tail $(SPARE_FLAT)/extract.log; exit 1)
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    liberty="$(filter-out %/spmv_lane_slow.lib,$(SPARE_TOP_LIBERTY))"; \
	    [ $$corner = fast ] && liberty="$(filter-out %/spmv_lane_fast.lib,$(SPARE_TOP_LIBERTY_FAST))"; \
	    FLAT_LIBERTY="$$liberty $(TOP_KIT_MEMORIES)" FLAT_SDC=constraints/spmv_$$mode.sdc \
	      FLAT_TOP_NETLIST=$(SPARE_FLAT)/spmv.v FLAT_TOP_SPEF=$(SPARE_FLAT)/spmv.spef \
	      FLAT_LANE_NETLIST=$(SPARE_LANE_VIEWS)/spmv_lane.v FLAT_LANE_SPEF=$(SPARE_LANE_VIEWS)/spmv_lane_$$corner.spef \
	      FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      $(TOP_BACK_RUN) flow/spmv/flat_timing.tcl > $(SPARE_FLAT)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h "^FLAT" $(SPARE_FLAT)/flat_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# CLOCK ACROSS THE LEVELS
# The check on release 1.1's pair and on release 1.2's. Every spare flop must then count as a register clocked by
# clk, so each lane must hold as many more registers as the lane's change list has spare flops, and the top as
# many more as the strip's.
SPARE_CLOCK_START = $(SPARE_CHECKS_BUILD)/clock_levels_start
SPARE_CLOCK = $(SPARE_CHECKS_BUILD)/clock_levels
SPARE_FLOP_LINES := ^spare [^ ]+ (SDF|DFF)

spare-clock-levels:
	$(call spare_inputs,$(SPARE_LANE_CHANGES) $(SPARE_STRIP_CHANGES))
	status=0; \
	$(MAKE) --no-print-directory check-clock-levels TOP_CLOCK_ODB=$(ECO_FINAL_ODB) \
		TOP_CLOCK_LEVELS=$(SPARE_CLOCK_START) || status=1; \
	$(MAKE) --no-print-directory check-clock-levels TOP_CLOCK_ODB=$(SPARE_STRIP_ODB) \
		LANE_VIEWS=$(SPARE_LANE_VIEWS) TOP_CLOCK_LEVELS=$(SPARE_CLOCK) || status=1; \
	lane=$$(grep -cE "$(SPARE_FLOP_LINES)" $(SPARE_LANE_CHANGES)); \
	top=$$(grep -cE "$(SPARE_FLOP_LINES)" $(SPARE_STRIP_CHANGES)); \
	for corner in slow fast; do \
	  awk -v corner=$$corner -v lane=$$lane -v top=$$top ' \
	    $$1 == "CLOCK" && $$2 == corner && $$4 == "registers" { \
	      release = FILENAME == ARGV[1] ? 1 : 2; \
	      if (!($$3 in seen)) { seen[$$3]; order[++levels] = $$3 } \
	      count[release, $$3] = $$5 \
	    } \
	    END { \
	      failed = levels != 9; \
	      for (i = 1; i <= levels; i++) { \
	        name = order[i]; added = name == "top" ? top : lane; \
	        ok = ((1, name) in count) && ((2, name) in count) && count[2, name] == count[1, name] + added; \
	        printf "CLOCK %-5s %-7s registers %5s at 1.1, %5s at 1.2, %2d spare flops: %s\n", corner, name, \
	          count[1, name], count[2, name], added, ok ? "ok" : "a spare flop is not clocked"; \
	        failed += !ok \
	      } \
	      if (levels != 9) printf "CLOCK %-5s %d levels of registers found, not 9\n", corner, levels; \
	      exit failed ? 1 : 0 \
	    }' $(SPARE_CLOCK_START)/clock_$$corner.log $(SPARE_CLOCK)/clock_$$corner.log || status=1; \
	done; \
	exit $$status

# HOLD ON THE SPARE FLOPS' LEAVES
# Each leaf that took a spare flop, on the start database and on release 1.2's, each with its own extraction, in
# both modes at SS and FF. The 1.2 session fails on a negative hold slack into or out of the leaf's registers, or
# on one that lost more than SPARE_HOLD_LOSS (ps) against the start.
SPARE_HOLD_LOSS := 2

SPARE_HOLD_lane_RUN = $(LAYOUT_RUN)
SPARE_HOLD_lane_EXTRACT := flow/spmv_lane/extract.tcl
SPARE_HOLD_lane_SDC := constraints/spmv_lane
SPARE_HOLD_lane_CHANGES = $(SPARE_LANE_CHANGES)
SPARE_HOLD_lane_START_ODB = $(LANE_RESULTS)/6_final.odb
SPARE_HOLD_lane_START_slow = $(LANE_LIBERTY)
SPARE_HOLD_lane_START_fast = $(LANE_LIBERTY_FAST)
SPARE_HOLD_lane_ODB = $(SPARE_LANE_ODB)
SPARE_HOLD_lane_slow = $(LANE_LIBERTY)
SPARE_HOLD_lane_fast = $(LANE_LIBERTY_FAST)

# The strip's start is release 1.1 with release 1.0's lane views, and release 1.2 has the 1.2 lane's.
SPARE_HOLD_spmv_RUN = $(TOP_BACK_RUN)
SPARE_HOLD_spmv_EXTRACT := flow/spmv/extract.tcl
SPARE_HOLD_spmv_SDC := constraints/spmv
SPARE_HOLD_spmv_CHANGES = $(SPARE_STRIP_CHANGES)
SPARE_HOLD_spmv_START_ODB = $(ECO_FINAL_ODB)
SPARE_HOLD_spmv_START_slow = $(TOP_LIBERTY)
SPARE_HOLD_spmv_START_fast = $(TOP_LIBERTY_FAST)
SPARE_HOLD_spmv_ODB = $(SPARE_STRIP_ODB)
SPARE_HOLD_spmv_slow = $(SPARE_TOP_LIBERTY)
SPARE_HOLD_spmv_fast = $(SPARE_TOP_LIBERTY_FAST)

# $(call leaf_hold,LEVEL,FOLDER)
define leaf_hold
	$(call spare_inputs,$(SPARE_HOLD_$(1)_START_ODB) $(SPARE_HOLD_$(1)_ODB))
	rm -rf $(2)
	mkdir -p $(2)
	EXTRACT_ODB=$(SPARE_HOLD_$(1)_START_ODB) EXTRACT_SPEF=$(2)/start.spef FLOW_HOME=$(FLOW_HOME) \
		$(SPARE_HOLD_$(1)_RUN) $(SPARE_HOLD_$(1)_EXTRACT) > $(2)/extract_start.log 2>&1 \
		|| (tail $(2)/extract_start.log; exit 1)
	EXTRACT_ODB=$(SPARE_HOLD_$(1)_ODB) EXTRACT_SPEF=$(2)/eco2.spef FLOW_HOME=$(FLOW_HOME) \
		$(SPARE_HOLD_$(1)_RUN) $(SPARE_HOLD_$(1)_EXTRACT) > $(2)/extract_eco2.log 2>&1 \
		|| (tail $(2)/extract_eco2.log; exit 1)
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    session=$${mode}_$$corner; \
	    start="$(SPARE_HOLD_$(1)_START_slow)"; eco="$(SPARE_HOLD_$(1)_slow)"; \
	    [ $$corner = fast ] && { start="$(SPARE_HOLD_$(1)_START_fast)"; eco="$(SPARE_HOLD_$(1)_fast)"; }; \
	    LEAF_LIBERTY="$$start" LEAF_ODB=$(SPARE_HOLD_$(1)_START_ODB) LEAF_SPEF=$(2)/start.spef \
	      LEAF_SDC=$(SPARE_HOLD_$(1)_SDC)_$$mode.sdc LEAF_CHANGES=$(SPARE_HOLD_$(1)_CHANGES) \
	      LEAF_MODE=$$mode LEAF_CORNER=$$corner LEAF_OUT=$(2)/start_$$session.txt \
	      $(SPARE_HOLD_$(1)_RUN) flow/scripts/leaf_hold.tcl > $(2)/start_$$session.log 2>&1 \
	      || { grep -h "^LEAF" $(2)/start_$$session.log || tail $(2)/start_$$session.log; status=1; continue; }; \
	    LEAF_LIBERTY="$$eco" LEAF_ODB=$(SPARE_HOLD_$(1)_ODB) LEAF_SPEF=$(2)/eco2.spef \
	      LEAF_SDC=$(SPARE_HOLD_$(1)_SDC)_$$mode.sdc LEAF_CHANGES=$(SPARE_HOLD_$(1)_CHANGES) \
	      LEAF_MODE=$$mode LEAF_CORNER=$$corner LEAF_OUT=$(2)/eco2_$$session.txt \
	      LEAF_START=$(2)/start_$$session.txt LEAF_LOSS_LIMIT=$(SPARE_HOLD_LOSS) \
	      $(SPARE_HOLD_$(1)_RUN) flow/scripts/leaf_hold.tcl > $(2)/eco2_$$session.log 2>&1 || status=1; \
	    grep -h "^LEAF" $(2)/eco2_$$session.log || { tail $(2)/eco2_$$session.log; status=1; }; \
	  done; \
	done; \
	exit $$status
endef

spare-leaf-hold-lane:
	$(call leaf_hold,lane,$(SPARE_CHECKS_BUILD)/leaf_hold_lane)

spare-leaf-hold-spmv:
	$(call leaf_hold,spmv,$(SPARE_CHECKS_BUILD)/leaf_hold_spmv)

# ALL
# spare-views, from mk/spares.mk, reads the 1.2 hand-off views back.
spare-checks:
	status=0; \
	for check in $(SPARE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
