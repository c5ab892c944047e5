# Release 3.0: the two-row derivative of the 900 MHz grade. The grade's lane is taken as it is, and only the top is
# laid out again. Its sources are the grade's with the derivative's wiring patch, in a build folder of its own.

TWO_ROW_BUILD ?= $(BUILD)/spmv_2row
TWO_ROW_SRC = $(TWO_ROW_BUILD)/src
TWO_ROW_RTL_PATCHES := $(sort $(wildcard eco/release_3_0/rtl/*.patch))

.PHONY: 2row-sources

# PATCHED SOURCES
$(TWO_ROW_SRC)/sources.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ rtl tb $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(FIX_RTL_PATCHES) $(FIX_TB_PATCHES) \
		$(GRADE_RTL_PATCHES) $(GRADE_TB_PATCHES) $(TWO_ROW_RTL_PATCHES)

$(TWO_ROW_SRC)/sources.done: $(TWO_ROW_SRC)/sources.sha
	rm -rf $(TWO_ROW_SRC)/rtl $(TWO_ROW_SRC)/tb
	cp -r rtl tb $(TWO_ROW_SRC)/
	for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(FIX_RTL_PATCHES) $(FIX_TB_PATCHES) \
	    $(GRADE_RTL_PATCHES) $(GRADE_TB_PATCHES) $(TWO_ROW_RTL_PATCHES); do \
	  patch -p1 -s -d $(TWO_ROW_SRC) < $$patch || exit 1; \
	done
	touch $@

2row-sources: $(TWO_ROW_SRC)/sources.done

# DERIVATIVE FLOW
# The derivative runs the strip's own targets in a make of its own, with its build folder, constraints, floorplan
# settings, configuration and sources, and the grade's lane views and layout. `make 2row-top-place` runs top-place
# so, and likewise any other target of mk/top.mk and the checks. The grade's lane is brought to its views first.
TWO_ROW_DESIGN := designs/spmv_2row.json
TWO_ROW_LANE := $(GRADE_BUILD)/spmv_lane
TWO_ROW_TOP_SOURCES = $(filter-out $(TWO_ROW_SRC)/rtl/spmv_lane% $(TWO_ROW_SRC)/rtl/spmv_sram_% $(TWO_ROW_SRC)/tb/%,\
	$(call grade_files,$(TWO_ROW_DESIGN)))

TWO_ROW_MAKE = $(MAKE) --no-print-directory BUILD=$(TWO_ROW_BUILD) TWO_ROW_FLOW=1 \
	LANE_VIEWS=$(TWO_ROW_LANE)/views LANE_FINAL=$(TWO_ROW_LANE)/final \
	TOP_CONSTRAINTS=constraints/spmv_2row TOP_CONFIG_FILES="flow/spmv/config.mk flow/spmv_2row/config.mk" \
	TOP_LIMITS=signoff/spmv_2row.limits.toml TOP_SOURCES="$(TWO_ROW_TOP_SOURCES)" \
	TOP_GEOMETRY_SETTINGS=flow/spmv_2row/rows.toml TOP_GEOMETRY_SCRIPT=flow/scripts/floorplan_rows.py \
	LANE_CONSTRAINTS=constraints/spmv_lane_900 VIEWS_LANE_GDS=$(TWO_ROW_LANE)/final/spmv_lane.gds \
	VIEWS_LANE_ODB=$(TWO_ROW_LANE)/orfs/results/asap7/spmv_lane/base/6_final.odb

.PHONY: 2row-lane
2row-lane:
	$(MAKE) --no-print-directory grade-lane-views

2row-%: $(TWO_ROW_SRC)/sources.done 2row-lane
	$(TWO_ROW_MAKE) $*

ifeq ($(TWO_ROW_FLOW),1)
TOP_FLOORPLAN_EXTRA = flow/spmv_2row/rows.tcl flow/spmv_2row/place_ports.tcl flow/spmv_2row/channels.tcl \
	flow/spmv_2row/place_regions.tcl
TOP_PLACE_EXTRA = $(TOP_BUILD)/spares/plan.tcl flow/spmv_2row/spare_groups.tcl flow/spmv_2row/post_global_place.tcl
TOP_CTS_EXTRA = flow/spmv_2row/cts_prepare.tcl

# The spare plan comes from the floorplan's DEF, with release 1.2's share and mix, as in release 2.0.
$(BUILD)/spmv/spares/plan.tcl: $(BUILD)/spmv/floorplan/spmv.def flow/scripts/spare_plan.py
	mkdir -p $(@D)
	$(GRADE_SPARE_PLAN_RUN) --def $< --dense $(words $(SPARE_STRIP_DENSE)) --tcl $@.tmp --summary $(@D)/plan.json
	mv $@.tmp $@
endif

# FLOORPLAN CHECK
# The derivative's placed or final top against its floorplan: lane origins and orientations, every lane pin on the
# top's tracks, the plain channels, port sides, fences and routing layers.
TWO_ROW_CHECK_DEF ?= $(TWO_ROW_BUILD)/spmv/place/spmv.def

.PHONY: 2row-check-floorplan
2row-check-floorplan:
	$(PYTHON) flow/scripts/check_rows.py --def $(TWO_ROW_CHECK_DEF) \
		--geometry $(TWO_ROW_BUILD)/spmv/floorplan/geometry.tcl --rows flow/spmv_2row/rows.toml \
		--config flow/spmv_2row/config.mk --limits signoff/spmv_2row.limits.toml \
		$(addprefix --lef ,$(LANE_TECH_LEF) $(LANE_CELL_LEFS)) --lane-lef $(TWO_ROW_LANE)/views/spmv_lane.lef

# PROJECT CHECKS ON THE DERIVATIVE
# The checks that release 2.0 passed, on the derivative's final top with the grade's final lane.
TWO_ROW_LANE_NETLIST = $(TWO_ROW_LANE)/final/spmv_lane.v
TWO_ROW_TOP_NETLIST = $(TWO_ROW_BUILD)/spmv/final/spmv.v
TWO_ROW_CHECKS := 2row-check-scan 2row-check-scan-faults 2row-check-xprop 2row-check-targets 2row-check-final-floorplan \
	2row-check-flat 2row-check-clock-levels 2row-check-flat-sim 2row-views check-2row-faults check-shift-entry-2row \
	2row-check-final-equiv
.PHONY: $(TWO_ROW_CHECKS) 2row-checks

2row-check-scan: $(TWO_ROW_SRC)/sources.done
	$(TWO_ROW_MAKE) check-scan-spmv TOP_SCAN_NETLISTS="$(TWO_ROW_LANE_NETLIST) $(TWO_ROW_TOP_NETLIST)"

2row-check-final-equiv: $(TWO_ROW_SRC)/sources.done
	$(TWO_ROW_MAKE) top-final-equiv

2row-check-scan-faults: $(TWO_ROW_SRC)/sources.done
	$(TWO_ROW_MAKE) check-scan-faults-spmv TOP_SCAN_NETLISTS="$(TWO_ROW_LANE_NETLIST) $(TWO_ROW_TOP_NETLIST)"

2row-check-xprop: $(TWO_ROW_SRC)/sources.done
	$(TWO_ROW_MAKE) check-xprop BENCH_DESIGN=$(TWO_ROW_DESIGN)

# The outline goal of a slot of the four-by-four die, the channels, the Vt mix and the spare share of the top's own
# cells in the final layout.
2row-check-targets:
	$(PYTHON) flow/scripts/check_targets.py --level spmv_2row --final top --stage top $(TWO_ROW_BUILD)/spmv/final/spmv.def \
		--lef $(TARGET_LEFS) $(TWO_ROW_LANE)/views/spmv_lane.lef --block spmv_lane $(TWO_ROW_LANE)/final/spmv_lane.def \
		--slvt-limit 35 --channel-limit 12 --outline-limit 440 270 --spare-share 1 2

2row-check-final-floorplan:
	$(MAKE) --no-print-directory 2row-check-floorplan TWO_ROW_CHECK_DEF=$(TWO_ROW_BUILD)/spmv/final/spmv.def

2row-check-flat: $(TWO_ROW_SRC)/sources.done
	$(TWO_ROW_MAKE) top-flat

2row-check-clock-levels: $(TWO_ROW_SRC)/sources.done
	$(TWO_ROW_MAKE) check-clock-levels

# The round trip, the workload against the reference model, and the sweep of rst_n across a served read, on both
# levels' final netlists at the grade's period.
2row-check-flat-sim: $(TWO_ROW_SRC)/sources.done
	$(TWO_ROW_MAKE) flat-sim BENCH_DESIGN=$(TWO_ROW_DESIGN) BENCH_PERIOD_NS=1.111 \
		FLAT_LANE_NETLIST=$(TWO_ROW_LANE_NETLIST) FLAT_TOP_NETLIST=$(TWO_ROW_TOP_NETLIST) \
		FLAT_SIM_TESTS="+test=roundtrip +test=workload +test=core_reset"

# HAND-OFF VIEWS
# The derivative's views under build/spmv_2row/views, with the grade lane's beside them, then read back. The lane's
# copies must equal release 2.0's hand-off files.
.PHONY: 2row-views-write
2row-views-write: $(TWO_ROW_SRC)/sources.done
	$(TWO_ROW_MAKE) views

2row-views: 2row-views-write
	$(TWO_ROW_MAKE) views-check
	$(MAKE) --no-print-directory check-2row-lane-views

2row-checks:
	status=0; \
	for check in $(TWO_ROW_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# RELEASE DIGESTS
# The derivative's final layout and hand-off views. Its lane's hand-off copies are held to release 2.0's table.
RELEASE_3_0_HASHES = runs/release_3_0_hashes.csv
RELEASE_3_0_TOP := spmv_2row/spmv/final/spmv.def spmv_2row/spmv/final/spmv.v spmv_2row/spmv/final/spmv.gds \
	$(addprefix spmv_2row/views/spmv,.gds .lef .v _slow.lib _typical.lib _fast.lib _slow.spef _typical.spef \
	_fast.spef _func.sdc _shift.sdc)
TWO_ROW_LANE_TABLE = $(TWO_ROW_BUILD)/lane_views_2_0.csv

.PHONY: check-release-3-0 check-2row-lane-views release-3-0-hashes
check-release-3-0: check-2row-lane-views
	$(PYTHON) flow/scripts/layout_digest.py --check $(RELEASE_3_0_HASHES) --build $(BUILD)

check-2row-lane-views:
	@mkdir -p $(TWO_ROW_BUILD)
	grep -E "^(level,|spmv_lane_900,hand-off)" $(RELEASE_2_0_HASHES) | sed 's#,grade_900/views/spmv_lane/#,spmv_2row/views/spmv_lane/#' \
		> $(TWO_ROW_LANE_TABLE)
	test $$(grep -c ',spmv_2row/views/spmv_lane/' $(TWO_ROW_LANE_TABLE)) -eq 11
	$(PYTHON) flow/scripts/layout_digest.py --check $(TWO_ROW_LANE_TABLE) --build $(BUILD)

release-3-0-hashes:
	$(PYTHON) flow/scripts/layout_digest.py --build $(BUILD) --write $(RELEASE_3_0_HASHES) \
		--level spmv_2row $(RELEASE_3_0_TOP)

# PICTURE
# doc/images/spmv_2row.png, the derivative's final layout with the grade lane's drawn in each instance, by
# flow/scripts/picture.py as for release 1.0, and committed with it.
TWO_ROW_PICTURE_DIR = $(TWO_ROW_BUILD)/pictures
TWO_ROW_PICTURE_DEFS = $(TWO_ROW_BUILD)/spmv/final/spmv.def $(TWO_ROW_LANE)/final/spmv_lane.def

.PHONY: 2row-picture
2row-picture: doc/images/spmv_2row.png

$(TWO_ROW_PICTURE_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TWO_ROW_PICTURE_DEFS) $(TWO_ROW_LANE)/views/spmv_lane.lef $(PICTURE_LEFS) flow/scripts/picture.py \
		--value "1000 400"

doc/images/spmv_2row.png: $(TWO_ROW_PICTURE_DIR)/inputs.sha
	$(PICTURE_PYTHON) flow/scripts/picture.py $(addprefix --lef ,$(PICTURE_LEFS)) \
		--lane-lef $(TWO_ROW_LANE)/views/spmv_lane.lef --top-def $(word 1,$(TWO_ROW_PICTURE_DEFS)) \
		--lane-def $(word 2,$(TWO_ROW_PICTURE_DEFS)) --top-width 1000 --lane-width 400 \
		--top-png $(TWO_ROW_PICTURE_DIR)/top.png --lane-png $(TWO_ROW_PICTURE_DIR)/lane.png \
		> $(TWO_ROW_PICTURE_DIR)/picture.log 2>&1 || (tail $(TWO_ROW_PICTURE_DIR)/picture.log; exit 1)
	grep "^picture:" $(TWO_ROW_PICTURE_DIR)/picture.log
	convert $(TWO_ROW_PICTURE_DIR)/top.png -colors 64 -strip $@

# FLOORPLAN TABLE
# doc/generated/floorplan_2row.rst is written by the floorplan script from the same settings and LEF as the flow's
# geometry, and committed with it.
.PHONY: 2row-floorplan-doc
2row-floorplan-doc: 2row-lane
	$(PYTHON) flow/scripts/floorplan_rows.py flow/spmv_2row/rows.toml --lef $(TWO_ROW_LANE)/views/spmv_lane.lef \
		--make $(TWO_ROW_BUILD)/floorplan_doc.mk --tcl $(TWO_ROW_BUILD)/floorplan_doc.tcl --rst doc/generated/floorplan_2row.rst
	cmp $(TWO_ROW_BUILD)/floorplan_doc.tcl $(TWO_ROW_BUILD)/spmv/floorplan/geometry.tcl

# BUS TABLE
# doc/generated/flat_buses_2row.rst is written from the derivative's flat timing logs (make 2row-check-flat) and
# committed with flow/scripts/flat_tables.py. FLAT_COMMIT names the checkout that ran the flat timing.
.PHONY: 2row-doc-tables
2row-doc-tables:
	$(PYTHON) flow/scripts/flat_tables.py --commit "$(FLAT_COMMIT)" --run "make 2row-check-flat" \
		-o doc/generated/flat_buses_2row.rst \
		$(foreach mode,func shift,$(foreach corner,slow fast,$(TWO_ROW_BUILD)/spmv/flat/flat_$(mode)_$(corner).log))

# BUDGET BASIS
# The port slack of the grade's routed lane at SS with its own 1,111 ps constraints, by bus, from which the Budgets
# document takes the lane's inside delay on each bus for the derivative's budgets.
TWO_ROW_BUDGET_BASIS = $(TWO_ROW_BUILD)/budget_basis.log

.PHONY: 2row-budget-basis
2row-budget-basis:
	@mkdir -p $(TWO_ROW_BUILD)
	PORTS_LIBERTY="$(LANE_LIBERTY)" PORTS_TECH_LEF=$(LANE_TECH_LEF) PORTS_CELL_LEFS="$(LANE_CELL_LEFS)" \
		PORTS_NETLIST=$(TWO_ROW_LANE)/views/spmv_lane.v PORTS_SPEF=$(TWO_ROW_LANE)/views/spmv_lane_slow.spef \
		PORTS_SDC=constraints/spmv_lane_900_func.sdc $(LAYOUT_RUN) flow/spmv_lane/report_ports.tcl \
		> $(TWO_ROW_BUDGET_BASIS) 2>&1 || (tail $(TWO_ROW_BUDGET_BASIS); exit 1)
	grep "^PORTS" $(TWO_ROW_BUDGET_BASIS)
