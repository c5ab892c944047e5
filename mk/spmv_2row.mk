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
	TOP_GEOMETRY_SETTINGS=flow/spmv_2row/rows.toml TOP_GEOMETRY_SCRIPT=flow/scripts/floorplan_rows.py

.PHONY: 2row-lane
2row-lane:
	$(MAKE) --no-print-directory grade-lane-views

2row-%: $(TWO_ROW_SRC)/sources.done 2row-lane
	$(TWO_ROW_MAKE) $*

ifeq ($(TWO_ROW_FLOW),1)
TOP_FLOORPLAN_EXTRA = flow/spmv_2row/rows.tcl flow/spmv_2row/place_ports.tcl flow/spmv_2row/channels.tcl \
	flow/spmv_2row/place_regions.tcl
TOP_PLACE_EXTRA = $(TOP_BUILD)/spares/plan.tcl flow/scripts/spare_groups.tcl flow/spmv_900/post_global_place.tcl
TOP_CTS_EXTRA = flow/spmv_2row/cts_prepare.tcl

# The spare plan comes from the floorplan's DEF, with release 1.2's share and mix, as in release 2.0.
$(BUILD)/spmv/spares/plan.tcl: $(BUILD)/spmv/floorplan/spmv.def flow/scripts/spare_plan.py
	mkdir -p $(@D)
	$(GRADE_SPARE_PLAN_RUN) --def $< --dense $(words $(SPARE_STRIP_DENSE)) --tcl $@.tmp --summary $(@D)/plan.json
	mv $@.tmp $@
endif
