# Release 1.3's metal-only fix on release 1.2's routed strip, finished as the flow's eco3 variant. This file is
# read before mk/spares.mk and mk/top.mk, so their variables appear in recipes only, and release 1.2's database is
# an input of the stamp rather than a prerequisite.

FIX_STRIP := $(BUILD)/eco3/strip
FIX_STRIP_START = $(SPARE_STRIP_RESULTS)/6_final.odb
FIX_STRIP_START_DEF = $(SPARE_STRIP)/final/spmv.def
FIX_STRIP_RESULTS = $(TOP_ORFS_HOME)/results/asap7/spmv/eco3
FIX_LEFS = $(LANE_TECH_LEF) $(filter-out %/fakeram_256x64.lef %/fakeram7_256x32.lef,$(LANE_CELL_LEFS)) \
	$(SPARE_LANE_VIEWS)/spmv_lane.lef
FIX_SCRIPTS := flow/scripts/metal_fix.tcl flow/scripts/metal_fix_route.tcl flow/scripts/metal_fix_splice.tcl \
	flow/scripts/metal_fix_wire.tcl

.PHONY: fix-route fix-final fix-changes fix-timing

# FINDING AND ROUTING
# The cells are found from these names. The new wire may use M2 and M3, with M1 and the vias to reach pins, which
# are the layers that the access_done net already uses.
FIX_SETTINGS = FIX_GATE=u_hub.u_control.u_apb.u_response_gate.u_icg FIX_VALID=u_hub.u_control.u_apb.access_valid \
	FIX_SERVE=u_hub.u_control.u_apb.access_serve FIX_RESET=u_hub.u_reset_sync.second_stage FIX_ROUTING_LAYERS=M2-M3

$(FIX_STRIP)/route.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FIX_STRIP_START) $(FIX_LEFS) $(FIX_SCRIPTS) --value "$(FIX_SETTINGS)"

$(FIX_STRIP)/route/spmv.odb: $(FIX_STRIP)/route.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(FIX_SETTINGS) FIX_IN_ODB=$(FIX_STRIP_START) FIX_REPORT=$(@D)/changes.txt FIX_OUT_ODB=$(@D)/connect.odb \
		FIX_OUT_DEF=$(@D)/connect.def $(TOP_BACK_RUN) flow/scripts/metal_fix.tcl > $(@D)/connect.log 2>&1 \
		|| (tail $(@D)/connect.log; exit 1)
	$(FIX_SETTINGS) FIX_LEFS="$(FIX_LEFS)" FIX_DEF=$(@D)/connect.def FIX_NETS=$(@D)/changes.txt \
		FIX_CONGESTION=$(@D)/congestion.rpt FIX_DRC=$(@D)/route_drc.rpt FIX_SCRATCH_DEF=$(@D)/scratch.def \
		FIX_WIRES=$(@D)/wires.txt $(TOP_BACK_RUN) flow/scripts/metal_fix_route.tcl > $(@D)/route.log 2>&1 \
		|| (tail -30 $(@D)/route.log; exit 1)
	FIX_IN_ODB=$(@D)/connect.odb FIX_WIRES=$(@D)/wires.txt FIX_DRC=$(@D)/check_drc.rpt FIX_OUT_ODB=$@.tmp \
		$(TOP_BACK_RUN) flow/scripts/metal_fix_splice.tcl > $(@D)/splice.log 2>&1 || (tail $(@D)/splice.log; exit 1)
	mv $@.tmp $@
	cat $(@D)/changes.txt
	grep -h "^metal fix" $(@D)/route.log $(@D)/splice.log

fix-route: $(FIX_STRIP)/route/spmv.odb

# FINAL STEPS
# The fixed database stands in for the fill step's result in the eco3 variant, as release 1.2's did in eco2, so
# the fill of release 1.2 stays and the flow's final report, extraction and GDS merge run on it.
$(FIX_STRIP)/final.sha: $(FIX_STRIP)/route/spmv.odb FORCE
	@$(STAMP) $@ $(FIX_STRIP)/route/spmv.odb $(SPARE_STRIP_RESULTS)/6_1_fill.sdc $(SPARE_STRIP_RESULTS)/5_route.sdc \
		flow/spmv/config.mk flow/spmv/final_layers.tcl $(SPARE_LANE)/final/spmv_lane.gds \
		$(SPARE_LANE_VIEWS)/spmv_lane_slow.lib $(SPARE_LANE_VIEWS)/spmv_lane_fast.lib

$(FIX_STRIP)/final/spmv.gds: $(FIX_STRIP)/final.sha
	rm -rf $(FIX_STRIP_RESULTS) $(@D)
	mkdir -p $(FIX_STRIP_RESULTS) $(@D)
	cp $(FIX_STRIP)/route/spmv.odb $(FIX_STRIP_RESULTS)/6_1_fill.odb
	cp $(SPARE_STRIP_RESULTS)/6_1_fill.sdc $(FIX_STRIP_RESULTS)/6_1_fill.sdc
	cp $(SPARE_STRIP_RESULTS)/5_route.sdc $(FIX_STRIP_RESULTS)/5_route.sdc
	$(SPARE_TOP_ORFS) FLOW_VARIANT=eco3 do-6_final.sdc do-6_report
	$(SPARE_TOP_ORFS) FLOW_VARIANT=eco3 do-gds
	cp $(FIX_STRIP_RESULTS)/6_final.def $(@D)/spmv.def
	cp $(FIX_STRIP_RESULTS)/6_final.v $(@D)/spmv.v
	cp $(FIX_STRIP_RESULTS)/6_final.gds $@

fix-final: $(FIX_STRIP)/final/spmv.gds

# CHANGES AGAINST RELEASE 1.2
# Nets and layers whose shapes differ between release 1.2's final DEF and the fix's, and the masks whose merged
# geometry differs between the two GDS files. A net that the fix's record does not name, a cell or pin that
# differs in the DEF, or a GDS cell other than the strip's own that differs, fails the target.
fix-changes: $(FIX_STRIP)/final/spmv.gds
	@mkdir -p $(FIX_STRIP)/changes
	status=0; \
	$(PYTHON) flow/scripts/def_changes.py $(FIX_STRIP_START_DEF) $(FIX_STRIP)/final/spmv.def --lef $(LANE_TECH_LEF) \
		--nets-from $(FIX_STRIP)/route/changes.txt --report $(FIX_STRIP)/changes/def_changes.txt || status=1; \
	$(PYTHON) flow/scripts/gds_changes.py $(SPARE_STRIP)/final/spmv.gds $(FIX_STRIP)/final/spmv.gds \
		--layers $(LANE_PLATFORM)/KLayout/asap7.lyp --report $(FIX_STRIP)/changes/gds_changes.txt || status=1; \
	exit $$status

# ENABLE PATH TIMING
# Setup at the slow corner and hold at the fast one, in functional mode, on release 1.2's database and on the fix,
# each with its variant's own extraction.
FIX_TIMING = $(FIX_STRIP)/timing

fix-timing: $(FIX_STRIP)/final/spmv.gds
	rm -rf $(FIX_TIMING)
	mkdir -p $(FIX_TIMING)
	status=0; \
	for label in eco2 eco3; do \
	  results=$(SPARE_STRIP_RESULTS); \
	  [ $$label = eco3 ] && results=$(FIX_STRIP_RESULTS); \
	  for corner in slow fast; do \
	    liberty="$(SPARE_TOP_LIBERTY) $(TOP_KIT_MEMORIES)"; check=setup; \
	    [ $$corner = fast ] && { liberty="$(SPARE_TOP_LIBERTY_FAST) $(TOP_KIT_MEMORIES)"; check=hold; }; \
	    TIMING_LIBERTY="$$liberty" TIMING_ODB=$$results/6_final.odb TIMING_SPEF=$$results/6_final.spef \
	      TIMING_SDC=constraints/spmv_func.sdc TIMING_PIN=u_hub.u_control.u_apb.u_response_gate.u_icg/ENA \
	      TIMING_CHECK=$$check TIMING_CORNER=$$corner TIMING_LABEL=$$label \
	      $(TOP_BACK_RUN) flow/scripts/metal_fix_timing.tcl > $(FIX_TIMING)/$${label}_$$corner.log 2>&1 || status=1; \
	    grep -h "^ENABLE" $(FIX_TIMING)/$${label}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status
