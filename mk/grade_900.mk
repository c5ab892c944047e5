# Release 2.0: the 900 MHz grade of both levels, implemented again from synthesis on release 1.0's outlines and
# pins. Its RTL and testbench are release 1.3's, copied with the patches of 1.1 and 1.3 and then the grade's own,
# into a build folder that no other release reads.

GRADE_BUILD ?= $(BUILD)/grade_900
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_RTL_PATCHES := $(sort $(wildcard eco/release_2_0/rtl/*.patch))
GRADE_TB_PATCHES := $(sort $(wildcard eco/release_2_0/tb/*.patch))

.PHONY: grade-sources grade-budget-basis

# PATCHED SOURCES
$(GRADE_SRC)/sources.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ rtl tb $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(FIX_RTL_PATCHES) $(FIX_TB_PATCHES) \
		$(GRADE_RTL_PATCHES) $(GRADE_TB_PATCHES)

$(GRADE_SRC)/sources.done: $(GRADE_SRC)/sources.sha
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(FIX_RTL_PATCHES) $(FIX_TB_PATCHES) \
	    $(GRADE_RTL_PATCHES) $(GRADE_TB_PATCHES); do \
	  patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	touch $@

grade-sources: $(GRADE_SRC)/sources.done

# GRADE FLOW
# The grade runs the lane's and the strip's own targets in a make of its own, with its build folder, constraints,
# configuration and sources in place of release 1.0's. `make grade-lane-cts` runs lane-cts so, and likewise any
# other target of mk/lane.mk, mk/top.mk and the checks.
grade_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
GRADE_LANE_SOURCES = $(call grade_files,designs/spmv_lane_900.json)
GRADE_TOP_SOURCES = $(filter-out $(GRADE_SRC)/rtl/spmv_lane% $(GRADE_SRC)/rtl/spmv_sram_% $(GRADE_SRC)/tb/%,\
	$(call grade_files,designs/spmv_900.json))

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) GRADE_BUILD=$(GRADE_BUILD) GRADE_FLOW=1 \
	LANE_CONSTRAINTS=constraints/spmv_lane_900 LANE_CONFIG_FILES="flow/spmv_lane/config.mk flow/spmv_lane_900/config.mk" \
	TOP_CONSTRAINTS=constraints/spmv_900 TOP_CONFIG_FILES="flow/spmv/config.mk flow/spmv_900/config.mk" \
	TOP_LIMITS=signoff/spmv_900.limits.toml LANE_SOURCES="$(GRADE_LANE_SOURCES)" TOP_SOURCES="$(GRADE_TOP_SOURCES)"

grade-%: $(GRADE_SRC)/sources.done
	$(GRADE_MAKE) $*

# SPARE GROUPS
# Each level's plan comes from its floorplan's DEF, with release 1.2's share and mix, the reach bound at the grade's
# period, and the buffers that the floorplan cannot show yet (hold buffers and 1.2's BUFx2) named.
GRADE_SPARE_PLAN_RUN = $(PYTHON) flow/scripts/spare_plan.py --lef $(SPARE_KIT_LEFS) \
	--liberty $(LANE_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz --rc $(LANE_PLATFORM)/setRC.tcl \
	--period-ns 1.111 --share $(SPARE_SHARE) --master hold=BUFx2_ASAP7_75t_L --master buf=BUFx2_ASAP7_75t_L

ifeq ($(GRADE_FLOW),1)
LANE_PLACE_EXTRA = $(LANE_BUILD)/spares/plan.tcl flow/scripts/spare_groups.tcl flow/spmv_lane_900/post_global_place.tcl
TOP_PLACE_EXTRA = $(TOP_BUILD)/spares/plan.tcl flow/scripts/spare_groups.tcl flow/spmv_900/post_global_place.tcl
TOP_FLOORPLAN_EXTRA = flow/spmv_900/strip.tcl flow/spmv_900/pin_map.tcl flow/spmv_900/ports.tcl

# The level's own makefiles come later, so the rules name their folders from BUILD.
$(BUILD)/spmv_lane/spares/plan.tcl: $(BUILD)/spmv_lane/orfs/results/asap7/spmv_lane/base/2_floorplan.odb \
		flow/scripts/spare_plan.py
	mkdir -p $(@D)
	$(GRADE_SPARE_PLAN_RUN) --def $(BUILD)/spmv_lane/floorplan/spmv_lane.def --dense $(words $(SPARE_LANE_DENSE)) \
		--tcl $@.tmp --summary $(@D)/plan.json
	mv $@.tmp $@

$(BUILD)/spmv/spares/plan.tcl: $(BUILD)/spmv/floorplan/spmv.def flow/scripts/spare_plan.py
	mkdir -p $(@D)
	$(GRADE_SPARE_PLAN_RUN) --def $< --dense $(words $(SPARE_STRIP_DENSE)) --tcl $@.tmp --summary $(@D)/plan.json
	mv $@.tmp $@
endif

# BUDGET BASIS
# The port slack of release 1.2's routed lane at SS with the 1,250 ps constraints, by bus, from which the Budgets
# document derives the grade's port budgets.
GRADE_BUDGET_BASIS = $(GRADE_BUILD)/budget_basis.log

grade-budget-basis:
	@mkdir -p $(GRADE_BUILD)
	PORTS_LIBERTY="$(LANE_LIBERTY)" PORTS_TECH_LEF=$(LANE_TECH_LEF) PORTS_CELL_LEFS="$(LANE_CELL_LEFS)" \
		PORTS_NETLIST=$(BUILD)/eco2/lane/views/spmv_lane.v PORTS_SPEF=$(BUILD)/eco2/lane/views/spmv_lane_slow.spef \
		PORTS_SDC=constraints/spmv_lane_func.sdc $(LAYOUT_RUN) flow/spmv_lane/report_ports.tcl \
		> $(GRADE_BUDGET_BASIS) 2>&1 || (tail $(GRADE_BUDGET_BASIS); exit 1)
	grep "^PORTS" $(GRADE_BUDGET_BASIS)

# HAND-OFF VIEWS
# Both levels' views under build/grade_900/views, as for release 1.0, then read back.
.PHONY: grade-views-write grade-views grade-checks
grade-views-write: $(GRADE_SRC)/sources.done
	$(GRADE_MAKE) views

grade-views: grade-views-write
	$(GRADE_MAKE) views-check
	for file in spmv.lef spmv_lane/spmv_lane.lef; do \
	  cmp -s $(VIEWS_DIR)/$$file $(GRADE_BUILD)/views/$$file && echo "same as 1.0: $$file" || echo "differs from 1.0: $$file"; \
	done

# PROJECT CHECKS ON THE GRADE
# The checks that release 1.3 passed, on the grade's final layouts, RTL and testbench. The spare flops are
# designed in, so the leaf hold bound of release 1.2, which measures stubs added to a routed tree, has no start
# to compare with.
GRADE_LANE_NETLIST = $(GRADE_BUILD)/spmv_lane/final/spmv_lane.v
GRADE_TOP_NETLIST = $(GRADE_BUILD)/spmv/final/spmv.v
GRADE_CHECKS := grade-check-scan grade-check-scan-faults grade-check-xprop grade-check-targets grade-check-flat \
	grade-check-clock-levels grade-check-flat-sim grade-views check-grade-faults check-shift-entry-900 \
	grade-check-final-equiv
.PHONY: $(GRADE_CHECKS)

grade-check-scan: $(GRADE_SRC)/sources.done
	$(GRADE_MAKE) check-scan-lane check-scan-spmv LANE_SCAN_NETLISTS=$(GRADE_LANE_NETLIST) \
		TOP_SCAN_NETLISTS="$(GRADE_LANE_NETLIST) $(GRADE_TOP_NETLIST)"

grade-check-final-equiv: $(GRADE_SRC)/sources.done
	$(GRADE_MAKE) lane-final-equiv top-final-equiv

grade-check-scan-faults: $(GRADE_SRC)/sources.done
	$(GRADE_MAKE) check-scan-faults LANE_SCAN_NETLISTS=$(GRADE_LANE_NETLIST) \
		TOP_SCAN_NETLISTS="$(GRADE_LANE_NETLIST) $(GRADE_TOP_NETLIST)"

grade-check-xprop: $(GRADE_SRC)/sources.done
	$(GRADE_MAKE) check-xprop BENCH_DESIGN=designs/spmv_900.json

grade-check-targets: $(GRADE_SRC)/sources.done
	$(GRADE_MAKE) check-targets-lane check-targets-spmv TOP_TARGET_DEF=$(GRADE_BUILD)/spmv/final/spmv.def

grade-check-flat: $(GRADE_SRC)/sources.done
	$(GRADE_MAKE) top-flat

grade-check-clock-levels: $(GRADE_SRC)/sources.done
	$(GRADE_MAKE) check-clock-levels

# The round trip, the workload against the reference model, and the sweep of rst_n across a served read, on both
# levels' final netlists at the grade's period.
grade-check-flat-sim: $(GRADE_SRC)/sources.done
	$(GRADE_MAKE) flat-sim BENCH_DESIGN=designs/spmv_900.json BENCH_PERIOD_NS=1.111 \
		FLAT_LANE_NETLIST=$(GRADE_LANE_NETLIST) FLAT_TOP_NETLIST=$(GRADE_TOP_NETLIST) \
		FLAT_SIM_TESTS="+test=roundtrip +test=workload +test=core_reset"

grade-checks:
	status=0; \
	for check in $(GRADE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# PIN MAP
# flow/spmv_900/ports.tcl is generated by this target from release 1.0's final strip, and committed.
.PHONY: grade-port-table
grade-port-table:
	$(PYTHON) flow/scripts/port_table.py $(BUILD)/spmv/final/spmv.def --out flow/spmv_900/ports.tcl

# PICTURES
# doc/images/grade_strip.png and doc/images/grade_lane.png, the grade's final layouts drawn by
# flow/scripts/picture.py as for release 1.0, and committed with it.
GRADE_PICTURE_DIR = $(GRADE_BUILD)/grade_pictures
GRADE_PICTURE_DEFS = $(GRADE_BUILD)/spmv/final/spmv.def $(GRADE_BUILD)/spmv_lane/final/spmv_lane.def
GRADE_LANE_LEF = $(GRADE_BUILD)/spmv_lane/views/spmv_lane.lef

.PHONY: grade-picture
grade-picture: doc/images/grade_strip.png doc/images/grade_lane.png

$(GRADE_PICTURE_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(GRADE_PICTURE_DEFS) $(GRADE_LANE_LEF) $(PICTURE_LEFS) flow/scripts/picture.py \
		--value "$(PICTURE_WIDTHS)"

doc/images/grade_strip.png doc/images/grade_lane.png &: $(GRADE_PICTURE_DIR)/inputs.sha
	$(PICTURE_PYTHON) flow/scripts/picture.py $(addprefix --lef ,$(PICTURE_LEFS)) --lane-lef $(GRADE_LANE_LEF) \
		--top-def $(word 1,$(GRADE_PICTURE_DEFS)) --lane-def $(word 2,$(GRADE_PICTURE_DEFS)) $(PICTURE_WIDTHS) \
		--top-png $(GRADE_PICTURE_DIR)/strip.png --lane-png $(GRADE_PICTURE_DIR)/lane.png \
		> $(GRADE_PICTURE_DIR)/picture.log 2>&1 || (tail $(GRADE_PICTURE_DIR)/picture.log; exit 1)
	grep "^picture:" $(GRADE_PICTURE_DIR)/picture.log
	convert $(GRADE_PICTURE_DIR)/strip.png -colors 64 -strip doc/images/grade_strip.png
	convert $(GRADE_PICTURE_DIR)/lane.png -colors 64 -strip doc/images/grade_lane.png
