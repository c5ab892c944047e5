# LANE PARTITION
FLOW_HOME ?= /opt/orfs/flow
LANE_BUILD := $(BUILD)/spmv_lane
LANE_THREADS := 6

# Each stage depends on a stamp that changes only with the content of the stage's inputs, so a stage reruns
# when an input really changed, and the stages after it restart from there.
STAMP = $(PYTHON) flow/scripts/stamp.py

.PHONY: lane lane-synth lane-plan lane-floorplan lane-place lane-timing lane-check lane-equiv lane-final-equiv lane-ci lane-picture \
	lane-cts lane-route lane-gds lane-views lane-final \
	lane-clean FORCE
lane: lane-place lane-timing lane-check

# KIT
LANE_PLATFORM := $(FLOW_HOME)/platforms/asap7
LANE_LIB := $(LANE_PLATFORM)/lib/NLDM
LANE_LIBERTY := $(foreach vt,LVT SLVT,\
	$(LANE_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LANE_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LANE_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LANE_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(LANE_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(LANE_LIB)/fakeram_256x64.lib $(LANE_LIB)/fakeram7_256x32.lib
LANE_TECH_LEF := $(LANE_PLATFORM)/lef/asap7_tech_1x_201209.lef
LANE_CELL_LEFS := $(LANE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(LANE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(LANE_PLATFORM)/lef/fakeram_256x64.lef $(LANE_PLATFORM)/lef/fakeram7_256x32.lef
# The platform's list, DFFHQx4 and the falling-edge flops, which have no scan twin, and SLVT flops.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFF*_ASAP7_75t_SL
# A grade of its own passes its constraints' prefix, its configuration files and its sources.
LANE_CONSTRAINTS ?= constraints/spmv_lane
LANE_CONFIG_FILES ?= flow/spmv_lane/config.mk
LANE_CONFIG = $(lastword $(LANE_CONFIG_FILES))
LANE_SOURCES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/spmv_lane.json'))['files']))")
LANE_SDC := $(LANE_CONSTRAINTS)_func.sdc $(LANE_CONSTRAINTS)_shift.sdc $(LANE_CONSTRAINTS)_ports.sdc

# SYNTHESIS
$(LANE_BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(LANE_SOURCES) $(LANE_SDC) tools/synth.tcl tools/tools.mk \
		--value "$(LANE_LIBERTY)" --value "$(LANE_DONT_USE)"

$(LANE_BUILD)/synth/spmv_lane.v: $(LANE_BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/reports $(@D)/reference
	mkdir -p $(@D)/stages $(@D)/reports $(@D)/reference
	SYNTH_THREADS=$(LANE_THREADS) SYNTH_TOP=spmv_lane SYNTH_SOURCES="$(LANE_SOURCES)" \
	SYNTH_LIBERTY="$(LANE_LIBERTY)" SYNTH_TECH_LEF=$(LANE_TECH_LEF) SYNTH_CELL_LEFS="$(LANE_CELL_LEFS)" \
	SYNTH_DONT_USE="$(LANE_DONT_USE)" SYNTH_PORT_BUFFER=BUFx2_ASAP7_75t_L \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_SDC=$(LANE_CONSTRAINTS)_func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(@D)/stages SYNTH_REPORTS=$(@D)/reports SYNTH_NETLIST=$@.tmp \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	mv $@.tmp $@
	$(SYNTH_SUMMARY) $(@D)/synth.log
	$(call synth_reference,spmv_lane,$(@D)/reference/ref.v,scan_out,$(LANE_SOURCES),$(LANE_LIBERTY)) \
		> $(@D)/reference.log 2>&1 || (tail $(@D)/reference.log; exit 1)

lane-synth: $(LANE_BUILD)/synth/spmv_lane.v

# FLOORPLAN PLAN
LANE_PLAN_INPUTS := flow/spmv_lane/floorplan.toml flow/scripts/floorplan.py rtl/spmv_pkg.sv \
	$(LANE_PLATFORM)/lef/fakeram_256x64.lef $(LANE_PLATFORM)/lef/fakeram7_256x32.lef

$(LANE_BUILD)/plan/inputs.sha: FORCE
	@$(STAMP) $@ $(LANE_PLAN_INPUTS)

$(LANE_BUILD)/plan/plan.tcl: $(LANE_BUILD)/plan/inputs.sha
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/scripts/floorplan.py flow/spmv_lane/floorplan.toml --out $(@D)

lane-plan: $(LANE_BUILD)/plan/plan.tcl

# LAYOUT FLOW
# The stock flow runs each step named below, with the layout tool, the lane's settings and its hooks.
LANE_ORFS_HOME := $(LANE_BUILD)/orfs
LANE_RESULTS := $(LANE_ORFS_HOME)/results/asap7/spmv_lane/base
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) WORK_HOME=$(abspath $(LANE_ORFS_HOME)) \
	LANE_BUILD=$(abspath $(LANE_BUILD)) NUM_CORES=$(LANE_THREADS) DONT_USE_CELLS="$(LANE_DONT_USE)" \
	$(FLOW_TOOL_VARS)

# $(call lane_export,STAGE,RESULT): DEF and netlist of a stage's database under build/spmv_lane/STAGE.
define lane_export
	mkdir -p $(LANE_BUILD)/$(1)
	EXPORT_ODB=$(LANE_RESULTS)/$(2).odb EXPORT_OUT=$(LANE_BUILD)/$(1)/spmv_lane \
		$(LAYOUT_RUN) flow/spmv_lane/export.tcl > $(LANE_BUILD)/$(1)/export.log 2>&1 \
		|| (tail $(LANE_BUILD)/$(1)/export.log; exit 1)
endef

# FLOORPLAN
LANE_FLOORPLAN_INPUTS := $(LANE_BUILD)/synth/spmv_lane.v $(addprefix $(LANE_BUILD)/plan/,plan.tcl pins.tcl floorplan.mk) \
	$(LANE_SDC) $(LANE_CONFIG_FILES) \
	flow/spmv_lane/scan_swap.tcl flow/spmv_lane/macro_place.tcl flow/spmv_lane/macro_check.tcl \
	flow/spmv_lane/pdn.tcl flow/spmv_lane/supply_check.tcl flow/spmv_lane/export.tcl tools/tools.mk

$(LANE_BUILD)/floorplan.sha: $(LANE_BUILD)/synth/spmv_lane.v $(LANE_BUILD)/plan/plan.tcl FORCE
	@$(STAMP) $@ $(LANE_FLOORPLAN_INPUTS) --value "$(LANE_DONT_USE)"

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_BUILD)/floorplan.sha
	rm -rf $(LANE_ORFS_HOME)
	$(LANE_ORFS) do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
		do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call lane_export,floorplan,2_floorplan)

lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb

# PLACEMENT
# The pins are placed with the floorplan, so the stock pin placement is replaced by a copy.
# A grade adds the files that its own placement hooks read.
LANE_PLACE_EXTRA ?=
LANE_PLACE_INPUTS := $(LANE_RESULTS)/2_floorplan.odb flow/spmv_lane/scan_stitch.tcl flow/spmv_lane/supply_check.tcl \
	flow/spmv_lane/export.tcl flow/spmv_lane/check_constraints.tcl $(LANE_CONFIG_FILES) $(LANE_PLACE_EXTRA)

$(LANE_BUILD)/place.sha: $(LANE_RESULTS)/2_floorplan.odb $(LANE_PLACE_EXTRA) FORCE
	@[ -f $(LANE_RESULTS)/3_place.odb ] || rm -f $@
	@$(STAMP) $@ $(LANE_PLACE_INPUTS)

$(LANE_BUILD)/place/spmv_lane.def: $(LANE_BUILD)/place.sha
	rm -f $(LANE_RESULTS)/3_* $(LANE_BUILD)/place/*
	$(LANE_ORFS) do-3_1_place_gp_skip_io
	cp $(LANE_RESULTS)/3_1_place_gp_skip_io.odb $(LANE_RESULTS)/3_2_place_iop.odb
	$(LANE_ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call lane_export,place,3_place)
	for sdc in $(LANE_CONSTRAINTS)_func.sdc $(LANE_CONSTRAINTS)_shift.sdc; do \
	  CHECK_DESIGN=$(LANE_RESULTS)/3_place.odb CHECK_SDC=$$sdc CHECK_LIBERTY="$(LANE_LIBERTY)" \
	    $(LAYOUT_RUN) flow/spmv_lane/check_constraints.tcl > $(@D)/constraints_$$(basename $$sdc .sdc).log 2>&1 \
	    || { grep -v "^read " $(@D)/constraints_$$(basename $$sdc .sdc).log | tail -30; exit 1; }; \
	  tail -1 $(@D)/constraints_$$(basename $$sdc .sdc).log; \
	done

lane-place: $(LANE_BUILD)/place/spmv_lane.def

# TIMING AT PLACEMENT
# Worst slack and the near-critical ends by unit. It fails when the worst slack misses 5% of the period.
lane-timing: $(LANE_BUILD)/place/spmv_lane.def
	PLACE_ODB=$(LANE_RESULTS)/3_place.odb TIMING_LIBERTY="$(LANE_LIBERTY)" TIMING_SDC=$(LANE_CONSTRAINTS)_func.sdc \
		$(LAYOUT_RUN) flow/spmv_lane/report_timing.tcl > $(LANE_BUILD)/place/timing.log 2>&1; \
		status=$$?; sed -n '/^unit/,/^$$/p' $(LANE_BUILD)/place/timing.log; grep -E "^TIMING|^Error" $(LANE_BUILD)/place/timing.log; exit $$status

# FLOORPLAN AND SCAN CHECK
lane-check: $(LANE_BUILD)/place/spmv_lane.def
	$(PYTHON) flow/scripts/check_floorplan.py --plan $(LANE_BUILD)/plan/plan.json --def $< \
		--config $(LANE_CONFIG) --scan-chains 4

# EQUIVALENCE
# The placed netlist against the RTL that synthesis read, with scan held off and the scan outputs taken off
# both sides.
LANE_EQUIV := $(LANE_BUILD)/equiv

lane-equiv: $(LANE_BUILD)/place/spmv_lane.def
	rm -rf $(LANE_EQUIV)
	mkdir -p $(LANE_EQUIV)/inputs
	cp $(LANE_BUILD)/synth/reference/ref.v* $(LANE_EQUIV)/inputs/
	$(PYTHON) flow/scripts/drop_ports.py $(LANE_BUILD)/place/spmv_lane.v --top spmv_lane --port scan_out \
		-o $(LANE_EQUIV)/inputs/net.v
	cp -r $(LANE_BUILD)/synth/stages $(LANE_EQUIV)/inputs/stages
	$(call equiv_job,$(LANE_EQUIV),spmv_lane,'clk',{scan_en: 0},$(LANE_LIBERTY))
	cd $$(realpath $(LANE_EQUIV)) && $(EQUIV_RUN) > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# The final netlist against the same RTL, with the same settings.
LANE_FINAL_EQUIV := $(LANE_BUILD)/final_equiv

lane-final-equiv: $(LANE_BUILD)/final/spmv_lane.gds
	rm -rf $(LANE_FINAL_EQUIV)
	mkdir -p $(LANE_FINAL_EQUIV)/inputs
	cp $(LANE_BUILD)/synth/reference/ref.v* $(LANE_FINAL_EQUIV)/inputs/
	$(PYTHON) flow/scripts/drop_ports.py $(LANE_BUILD)/final/spmv_lane.v --top spmv_lane --port scan_out \
		-o $(LANE_FINAL_EQUIV)/inputs/net.v
	cp -r $(LANE_BUILD)/synth/stages $(LANE_FINAL_EQUIV)/inputs/stages
	$(call equiv_job,$(LANE_FINAL_EQUIV),spmv_lane,'clk',{scan_en: 0},$(LANE_LIBERTY))
	cd $$(realpath $(LANE_FINAL_EQUIV)) && $(EQUIV_RUN) > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

lane-ci: lane-place lane-timing lane-check lane-equiv

# PICTURE
# OpenROAD draws the placed DEF, at 0.08 um a pixel.
lane-picture: $(LANE_BUILD)/place/spmv_lane.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LANE_TECH_LEF) $(LANE_CELL_LEFS)" PICTURE_DEF=$< \
		PICTURE_RESOLUTION=0.08 PICTURE_PNG=$(LANE_BUILD)/place/spmv_lane.png \
		openroad -exit -no_splash flow/spmv_lane/picture.tcl > $(LANE_BUILD)/place/picture.log 2>&1 \
		|| (tail $(LANE_BUILD)/place/picture.log; exit 1)

lane-clean:
	rm -rf $(LANE_BUILD)

# CORNER REPORTS
LANE_LIBERTY_FAST := $(subst _SS_,_FF_,$(LANE_LIBERTY))
LANE_LIBERTY_TYPICAL := $(subst _SS_,_TT_,$(LANE_LIBERTY))

# $(call lane_corners,STAGE,RESULT,PARASITICS): setup, hold and limits of a stage's database in each mode at the
# slow and the fast corner, one session each, on placement estimates or a SPEF file.
define lane_corners
	for mode in func shift; do \
	  for corner in slow fast; do \
	    liberty="$(LANE_LIBERTY)"; [ $$corner = fast ] && liberty="$(LANE_LIBERTY_FAST)"; \
	    REPORT_ODB=$(LANE_RESULTS)/$(2).odb REPORT_SDC=$(LANE_CONSTRAINTS)_$$mode.sdc REPORT_LIBERTY="$$liberty" \
	      REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_PARASITICS=$(3) FLOW_HOME=$(FLOW_HOME) \
	      $(LAYOUT_RUN) flow/spmv_lane/report_corners.tcl > $(LANE_BUILD)/$(1)/timing_$${mode}_$$corner.log 2>&1 \
	      || { tail $(LANE_BUILD)/$(1)/timing_$${mode}_$$corner.log; exit 1; }; \
	    grep -h "^TIMING" $(LANE_BUILD)/$(1)/timing_$${mode}_$$corner.log; \
	  done; \
	done
endef

# $(call lane_extract,STAGE,RESULT): parasitics of a routed stage's database, in STAGE/spmv_lane.spef.
define lane_extract
	EXTRACT_ODB=$(LANE_RESULTS)/$(2).odb EXTRACT_SPEF=$(LANE_BUILD)/$(1)/spmv_lane.spef FLOW_HOME=$(FLOW_HOME) \
		$(LAYOUT_RUN) flow/spmv_lane/extract.tcl > $(LANE_BUILD)/$(1)/extract.log 2>&1 \
		|| (tail $(LANE_BUILD)/$(1)/extract.log; exit 1)
endef

# CLOCK TREE
# The tree, then setup and hold repair at both corners in the tree step's own hook.
LANE_CTS_INPUTS := $(LANE_RESULTS)/3_place.odb $(LANE_SDC) $(LANE_CONFIG_FILES) flow/spmv_lane/cts_prepare.tcl \
	flow/spmv_lane/cts_repair.tcl flow/spmv_lane/report_corners.tcl

# A floorplan run empties the flow's folder, so a stage whose database is gone runs again whatever its stamp says.
$(LANE_BUILD)/cts.sha: $(LANE_BUILD)/place/spmv_lane.def FORCE
	@[ -f $(LANE_RESULTS)/4_cts.odb ] || rm -f $@
	@$(STAMP) $@ $(LANE_CTS_INPUTS)

$(LANE_BUILD)/cts/spmv_lane.def: $(LANE_BUILD)/cts.sha
	rm -f $(LANE_RESULTS)/4_* $(LANE_BUILD)/cts/*
	$(LANE_ORFS) do-4_1_cts do-4_cts
	$(call lane_export,cts,4_cts)
	$(call lane_corners,cts,4_cts,placement)

lane-cts: $(LANE_BUILD)/cts/spmv_lane.def

# ROUTING
# Global route with repair on its parasitics, detailed route, then filler cells in every gap of the rows.
LANE_ROUTE_INPUTS := $(LANE_RESULTS)/4_cts.odb $(LANE_CONFIG_FILES) flow/spmv_lane/route_layers.tcl \
	flow/spmv_lane/extract.tcl flow/spmv_lane/report_corners.tcl

$(LANE_BUILD)/route.sha: $(LANE_BUILD)/cts/spmv_lane.def FORCE
	@[ -f $(LANE_RESULTS)/5_route.odb ] || rm -f $@
	@$(STAMP) $@ $(LANE_ROUTE_INPUTS)

$(LANE_BUILD)/route/spmv_lane.def: $(LANE_BUILD)/route.sha
	rm -f $(LANE_RESULTS)/5_* $(LANE_BUILD)/route/*
	$(LANE_ORFS) do-5_1_grt
	$(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call lane_export,route,5_route)
	$(call lane_extract,route,5_route)
	$(call lane_corners,route,5_route,$(LANE_BUILD)/route/spmv_lane.spef)

lane-route: $(LANE_BUILD)/route/spmv_lane.def

# GDS
# The final report writes the database and the DEF before its extraction, and KLayout merges the cells' layouts
# into the DEF. The memories have no layout of their own and stay empty cells.
$(LANE_BUILD)/final/spmv_lane.gds: $(LANE_BUILD)/route/spmv_lane.def
	rm -f $(LANE_RESULTS)/6_* $(LANE_BUILD)/final/*
	$(LANE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(LANE_ORFS) do-gds
	mkdir -p $(@D)
	cp $(LANE_RESULTS)/6_final.def $(@D)/spmv_lane.def
	cp $(LANE_RESULTS)/6_final.v $(@D)/spmv_lane.v
	cp $(LANE_RESULTS)/6_final.gds $@

lane-gds: $(LANE_BUILD)/final/spmv_lane.gds

# VIEWS
# Abstract, netlist, and timing view and SPEF at each corner, for the top. The view SDC is the functional one with
# the port file in line and its set_driving_cell lines left out.
LANE_VIEWS_DIR := $(LANE_BUILD)/views

$(LANE_VIEWS_DIR)/spmv_lane.lef: $(LANE_BUILD)/final/spmv_lane.gds flow/spmv_lane/views.tcl $(LANE_SDC)
	rm -rf $(LANE_VIEWS_DIR)
	mkdir -p $(LANE_VIEWS_DIR)
	sed -e '\|^source $(LANE_CONSTRAINTS)_ports.sdc|{r $(LANE_CONSTRAINTS)_ports.sdc' -e 'd}' \
		$(LANE_CONSTRAINTS)_func.sdc | sed '/^set_driving_cell/d' > $(LANE_VIEWS_DIR)/spmv_lane_views.sdc
	! grep -E "set_driving_cell|^ *source +[^/ ]" $(LANE_VIEWS_DIR)/spmv_lane_views.sdc
	grep -q "set_input_delay" $(LANE_VIEWS_DIR)/spmv_lane_views.sdc
	for corner in fast typical slow; do \
	  liberty="$(LANE_LIBERTY)"; \
	  [ $$corner = fast ] && liberty="$(LANE_LIBERTY_FAST)"; \
	  [ $$corner = typical ] && liberty="$(LANE_LIBERTY_TYPICAL)"; \
	  VIEW_ODB=$(LANE_RESULTS)/6_final.odb VIEW_SDC=$(LANE_VIEWS_DIR)/spmv_lane_views.sdc VIEW_LIBERTY="$$liberty" \
	    VIEW_CORNER=$$corner VIEW_DIR=$(LANE_VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_RUN) flow/spmv_lane/views.tcl > $(LANE_VIEWS_DIR)/views_$$corner.log 2>&1 \
	    || { tail $(LANE_VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done

lane-views: $(LANE_VIEWS_DIR)/spmv_lane.lef

# FINAL
# The GDS, the DEF and netlist that sign-off reads, the views for the top, and the routed lane's slack.
lane-final: lane-gds lane-views
	@grep -h "^TIMING" $(LANE_BUILD)/route/timing_*.log
