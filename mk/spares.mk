# Release 1.2: spare cell groups in both levels, as an ECO on release 1.0's routed lane and release 1.1's strip.
# The lane goes first, and the strip reads the 1.2 lane's views and GDS.

SPARE_BUILD := $(BUILD)/eco2
SPARE_LANE := $(SPARE_BUILD)/lane
SPARE_STRIP := $(SPARE_BUILD)/strip
SPARE_KIT_LEFS := $(LANE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(LANE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: spare-lane-plan spare-lane-route spare-lane-final spare-lane-views
.PHONY: spare-strip-plan spare-strip-route spare-strip-final spare-views spares

# PLAN
# Contents from each level's cell mix, the count from its cell count, and the pitch bound from the spare
# buffer's reach on M2 and M3 at the slow corner (Floorplan document, Spare cells).
SPARE_SHARE := 0.015
SPARE_PLAN_RUN = $(PYTHON) flow/scripts/spare_plan.py --lef $(SPARE_KIT_LEFS) \
	--liberty $(LANE_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz --rc $(LANE_PLATFORM)/setRC.tcl \
	--period-ns 1.25 --share $(SPARE_SHARE)

# $(call spare_plan,FOLDER,START_DEF,DENSE_COUNT)
define spare_plan
	mkdir -p $(1)
	$(SPARE_PLAN_RUN) --def $(2) --dense $(3) --tcl $(1)/plan.tcl.tmp --summary $(1)/plan.json
	mv $(1)/plan.tcl.tmp $(1)/plan.tcl
endef

# GROUP SETTINGS
# Lengths in um. Groups keep 2 um beyond the 1 um macro halo, 6 um off a memory's pin edge, and clear of the
# tap columns and of the channels between macros.
SPARE_COMMON = SPARE_MACRO_CLEARANCE=3.0 SPARE_PIN_CLEARANCE=6.0 SPARE_PIN_MACROS='fakeram*' \
	SPARE_CHANNEL_WIDTH=20.0 SPARE_TAP_CLEARANCE=0.3 SPARE_WINDOW=6.0 SPARE_LEAF_LOADS=1 SPARE_CLOCK=clk \
	SPARE_FILL_PREFIX=eco2_FILL_

SPARE_LANE_DENSE := u_mac.* u_streamer.* u_gather_queue.* u_checksum.*
SPARE_LANE_SETTINGS = $(SPARE_COMMON) SPARE_GROUP_PREFIX=g SPARE_DENSE='$(SPARE_LANE_DENSE)' \
	SPARE_STATIC_INPUTS='scan_en' MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4

SPARE_STRIP_DENSE := u_hub.u_control.u_apb.* u_hub.u_control.u_apb.response* u_hub.u_control.u_check.* \
	u_hub.u_control.u_sequencer.* u_hub.u_request_xbar.gen_arbiter* u_west.* u_east.*
SPARE_STRIP_SETTINGS = $(SPARE_COMMON) SPARE_GROUP_PREFIX=h SPARE_DENSE='$(SPARE_STRIP_DENSE)' \
	SPARE_STATIC_INPUTS='scan_en' MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4

# LANE
SPARE_LANE_START = $(LANE_RESULTS)/6_final.odb
SPARE_LANE_RESULTS = $(LANE_ORFS_HOME)/results/asap7/spmv_lane/eco2
SPARE_LANE_FILL_CELLS = $(shell $(LANE_ORFS) print-FILL_CELLS 2>/dev/null | sed -n 's/^FILL_CELLS: *//p')

$(SPARE_LANE)/plan.sha: $(LANE_BUILD)/final/spmv_lane.gds FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(LANE_BUILD)/final/spmv_lane.def flow/scripts/spare_plan.py --value "$(SPARE_SHARE)" \
		--value "$(SPARE_LANE_DENSE)"

$(SPARE_LANE)/plan/plan.tcl: $(SPARE_LANE)/plan.sha
	$(call spare_plan,$(@D),$(LANE_BUILD)/final/spmv_lane.def,$(words $(SPARE_LANE_DENSE)))

spare-lane-plan: $(SPARE_LANE)/plan/plan.tcl

$(SPARE_LANE)/route.sha: $(SPARE_LANE)/plan/plan.tcl FORCE
	@$(STAMP) $@ $(SPARE_LANE)/plan/plan.tcl $(SPARE_LANE_START) flow/scripts/spares.tcl \
		flow/spmv_lane/route_layers.tcl constraints/spmv_lane_func.sdc constraints/spmv_lane_ports.sdc \
		--value "$(SPARE_LANE_SETTINGS)"

$(SPARE_LANE)/route/spmv_lane.odb: $(SPARE_LANE)/route.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SPARE_LANE_SETTINGS) SPARE_LIBERTY="$(LANE_LIBERTY)" SPARE_IN_ODB=$(SPARE_LANE_START) \
		SPARE_PLAN=$(SPARE_LANE)/plan/plan.tcl SPARE_REPORT=$(@D)/changes.txt SPARE_OUT_ODB=$@.tmp \
		SPARE_SDC=constraints/spmv_lane_func.sdc SPARE_ROUTE_LAYERS=flow/spmv_lane/route_layers.tcl \
		SPARE_CONGESTION=$(@D)/congestion.rpt SPARE_DRC=$(@D)/route_drc.rpt \
		SPARE_FILL_CELLS="$(SPARE_LANE_FILL_CELLS)" FLOW_HOME=$(FLOW_HOME) \
		$(LAYOUT_RUN) flow/scripts/spares.tcl > $(@D)/spares.log 2>&1 || (tail -30 $(@D)/spares.log; exit 1)
	mv $@.tmp $@
	grep -E "^(start|logic|free|pitch|regular|dense|groups|fillers_removed|cells_added|port_registers|usable|flop_omitted|spares_moved|nets_rerouted|start_cells_changed|repairs)" $(@D)/changes.txt
	grep -h "^spares routed" $(@D)/spares.log

spare-lane-route: $(SPARE_LANE)/route/spmv_lane.odb

# The ECO's database stands in for the fill step's result in the lane's eco2 variant, so that the flow's final
# report and GDS merge run on it as on the released lane.
$(SPARE_LANE)/final.sha: $(SPARE_LANE)/route/spmv_lane.odb FORCE
	@$(STAMP) $@ $(SPARE_LANE)/route/spmv_lane.odb $(LANE_RESULTS)/6_1_fill.sdc $(LANE_RESULTS)/5_route.sdc \
		flow/spmv_lane/config.mk

$(SPARE_LANE)/final/spmv_lane.gds: $(SPARE_LANE)/final.sha
	rm -rf $(SPARE_LANE_RESULTS) $(@D)
	mkdir -p $(SPARE_LANE_RESULTS) $(@D)
	cp $(SPARE_LANE)/route/spmv_lane.odb $(SPARE_LANE_RESULTS)/6_1_fill.odb
	cp $(LANE_RESULTS)/6_1_fill.sdc $(SPARE_LANE_RESULTS)/6_1_fill.sdc
	cp $(LANE_RESULTS)/5_route.sdc $(SPARE_LANE_RESULTS)/5_route.sdc
	$(LANE_ORFS) FLOW_VARIANT=eco2 do-6_final.sdc do-6_report
	$(LANE_ORFS) FLOW_VARIANT=eco2 do-gds
	cp $(SPARE_LANE_RESULTS)/6_final.def $(@D)/spmv_lane.def
	cp $(SPARE_LANE_RESULTS)/6_final.v $(@D)/spmv_lane.v
	cp $(SPARE_LANE_RESULTS)/6_final.gds $@

spare-lane-final: $(SPARE_LANE)/final/spmv_lane.gds

# The lane's views from the ECO's database, each corner in a session of its own. The abstract must equal
# release 1.0's, since the ECO moves no pin, edge or obstruction.
SPARE_LANE_VIEWS := $(SPARE_LANE)/views

$(SPARE_LANE_VIEWS)/spmv_lane.lef: $(SPARE_LANE)/final/spmv_lane.gds $(LANE_VIEWS_DIR)/spmv_lane.lef \
		flow/spmv_lane/views.tcl $(LANE_SDC)
	rm -rf $(@D)
	mkdir -p $(@D)
	sed -e '/^source constraints\/spmv_lane_ports.sdc/{r constraints/spmv_lane_ports.sdc' -e 'd}' \
		constraints/spmv_lane_func.sdc | sed '/^set_driving_cell/d' > $(@D)/spmv_lane_views.sdc
	for corner in fast typical slow; do \
	  liberty="$(LANE_LIBERTY)"; \
	  [ $$corner = fast ] && liberty="$(LANE_LIBERTY_FAST)"; \
	  [ $$corner = typical ] && liberty="$(LANE_LIBERTY_TYPICAL)"; \
	  VIEW_ODB=$(SPARE_LANE_RESULTS)/6_final.odb VIEW_SDC=$(@D)/spmv_lane_views.sdc VIEW_LIBERTY="$$liberty" \
	    VIEW_CORNER=$$corner VIEW_DIR=$(@D) FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_RUN) flow/spmv_lane/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail $(@D)/views_$$corner.log; exit 1; }; \
	done
	cmp $(LANE_VIEWS_DIR)/spmv_lane.lef $@

spare-lane-views: $(SPARE_LANE_VIEWS)/spmv_lane.lef

# STRIP
# Release 1.1's strip with the 1.2 lane's views: the lane's abstract is release 1.0's, and its timing views and
# GDS are the 1.2 lane's.
SPARE_STRIP_START = $(ECO_RESULTS)/6_final.odb
SPARE_STRIP_RESULTS = $(TOP_ORFS_HOME)/results/asap7/spmv/eco2
SPARE_STRIP_LIBERTY = $(filter-out %/fakeram_256x64.lib %/fakeram7_256x32.lib,$(LANE_LIBERTY)) \
	$(SPARE_LANE_VIEWS)/spmv_lane_slow.lib
SPARE_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/spmv/config.mk) WORK_HOME=$(abspath $(TOP_ORFS_HOME)) \
	SPMV_BUILD=$(abspath $(TOP_BUILD)) LANE_VIEWS=$(abspath $(SPARE_LANE_VIEWS)) \
	LANE_FINAL=$(abspath $(SPARE_LANE)/final) NUM_CORES=$(TOP_BACK_THREADS) TOP_BACK_END=1 \
	CTS_TOOL_ARGS="$(TOP_CTS_TOOL_ARGS)" DONT_USE_CELLS="$(LANE_DONT_USE)" $(FLOW_TOOL_VARS)
SPARE_STRIP_FILL_CELLS = $(ECO_FILL_CELLS)

$(SPARE_STRIP)/plan.sha: $(ECO_BUILD)/final/spmv.gds FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_BUILD)/final/spmv.def flow/scripts/spare_plan.py --value "$(SPARE_SHARE)" \
		--value "$(SPARE_STRIP_DENSE)"

$(SPARE_STRIP)/plan/plan.tcl: $(SPARE_STRIP)/plan.sha
	$(call spare_plan,$(@D),$(ECO_BUILD)/final/spmv.def,$(words $(SPARE_STRIP_DENSE)))

spare-strip-plan: $(SPARE_STRIP)/plan/plan.tcl

$(SPARE_STRIP)/route.sha: $(SPARE_STRIP)/plan/plan.tcl $(SPARE_LANE_VIEWS)/spmv_lane.lef FORCE
	@$(STAMP) $@ $(SPARE_STRIP)/plan/plan.tcl $(SPARE_STRIP_START) $(SPARE_LANE_VIEWS)/spmv_lane_slow.lib \
		flow/scripts/spares.tcl flow/spmv/route_layers.tcl constraints/spmv_func.sdc constraints/spmv_ports.sdc \
		--value "$(SPARE_STRIP_SETTINGS)"

$(SPARE_STRIP)/route/spmv.odb: $(SPARE_STRIP)/route.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SPARE_STRIP_SETTINGS) SPARE_LIBERTY="$(SPARE_STRIP_LIBERTY)" SPARE_IN_ODB=$(SPARE_STRIP_START) \
		SPARE_PLAN=$(SPARE_STRIP)/plan/plan.tcl SPARE_REPORT=$(@D)/changes.txt SPARE_OUT_ODB=$@.tmp \
		SPARE_SDC=constraints/spmv_func.sdc SPARE_ROUTE_LAYERS=flow/spmv/route_layers.tcl \
		SPARE_CONGESTION=$(@D)/congestion.rpt SPARE_DRC=$(@D)/route_drc.rpt \
		SPARE_FILL_CELLS="$(SPARE_STRIP_FILL_CELLS)" FLOW_HOME=$(FLOW_HOME) \
		$(TOP_BACK_RUN) flow/scripts/spares.tcl > $(@D)/spares.log 2>&1 || (tail -30 $(@D)/spares.log; exit 1)
	mv $@.tmp $@
	grep -E "^(start|logic|free|pitch|regular|dense|groups|fillers_removed|cells_added|port_registers|usable|flop_omitted|spares_moved|nets_rerouted|start_cells_changed|repairs)" $(@D)/changes.txt
	grep -h "^spares " $(@D)/spares.log

spare-strip-route: $(SPARE_STRIP)/route/spmv.odb

$(SPARE_STRIP)/final.sha: $(SPARE_STRIP)/route/spmv.odb $(SPARE_LANE)/final/spmv_lane.gds FORCE
	@$(STAMP) $@ $(SPARE_STRIP)/route/spmv.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc \
		flow/spmv/config.mk flow/spmv/final_layers.tcl $(SPARE_LANE)/final/spmv_lane.gds \
		$(SPARE_LANE_VIEWS)/spmv_lane_slow.lib $(SPARE_LANE_VIEWS)/spmv_lane_fast.lib

$(SPARE_STRIP)/final/spmv.gds: $(SPARE_STRIP)/final.sha
	rm -rf $(SPARE_STRIP_RESULTS) $(@D)
	mkdir -p $(SPARE_STRIP_RESULTS) $(@D)
	cp $(SPARE_STRIP)/route/spmv.odb $(SPARE_STRIP_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(SPARE_STRIP_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/5_route.sdc $(SPARE_STRIP_RESULTS)/5_route.sdc
	$(SPARE_TOP_ORFS) FLOW_VARIANT=eco2 do-6_final.sdc do-6_report
	$(SPARE_TOP_ORFS) FLOW_VARIANT=eco2 do-gds
	cp $(SPARE_STRIP_RESULTS)/6_final.def $(@D)/spmv.def
	cp $(SPARE_STRIP_RESULTS)/6_final.v $(@D)/spmv.v
	cp $(SPARE_STRIP_RESULTS)/6_final.gds $@

spare-strip-final: $(SPARE_STRIP)/final/spmv.gds

# HAND-OFF VIEWS OF RELEASE 1.2
# Both levels change, so the strip's views and the lane's own views are written again from the 1.2 databases,
# laid out as release 1.0's views folder, and read back. Neither abstract may differ from release 1.0's, and the
# constraints are compared with release 1.1's.
SPARE_VIEWS := $(SPARE_BUILD)/views
SPARE_TOP_LIBERTY = $(filter-out %/fakeram_256x64.lib %/fakeram7_256x32.lib,$(LANE_LIBERTY)) \
	$(SPARE_LANE_VIEWS)/spmv_lane_slow.lib
SPARE_TOP_LIBERTY_FAST = $(filter-out %/fakeram_256x64.lib %/fakeram7_256x32.lib,$(LANE_LIBERTY_FAST)) \
	$(SPARE_LANE_VIEWS)/spmv_lane_fast.lib
SPARE_TOP_LIBERTY_TYPICAL = $(subst _SS_,_TT_,$(filter-out %/fakeram_256x64.lib %/fakeram7_256x32.lib,\
	$(LANE_LIBERTY))) $(SPARE_LANE_VIEWS)/spmv_lane_typical.lib

$(SPARE_VIEWS)/spmv.lef: $(SPARE_STRIP)/final/spmv.gds $(SPARE_LANE_VIEWS)/spmv_lane.lef flow/spmv/views.tcl \
		flow/scripts/handoff_sdc.tcl $(TOP_SDC) $(LANE_SDC)
	rm -rf $(@D)
	mkdir -p $(@D)/spmv_lane
	sed -e '/^source constraints\/spmv_ports.sdc/{r constraints/spmv_ports.sdc' -e 'd}' \
		constraints/spmv_func.sdc | sed '/^set_driving_cell/d' > $(@D)/spmv_views.sdc
	for corner in fast typical slow; do \
	  liberty="$(SPARE_TOP_LIBERTY) $(TOP_KIT_MEMORIES)"; \
	  [ $$corner = fast ] && liberty="$(SPARE_TOP_LIBERTY_FAST) $(TOP_KIT_MEMORIES)"; \
	  [ $$corner = typical ] && liberty="$(SPARE_TOP_LIBERTY_TYPICAL) $(TOP_KIT_MEMORIES)"; \
	  VIEW_ODB=$(SPARE_STRIP_RESULTS)/6_final.odb VIEW_SDC=$(@D)/spmv_views.sdc VIEW_LIBERTY="$$liberty" \
	    VIEW_CORNER=$$corner VIEW_DIR=$(@D) FLOW_HOME=$(FLOW_HOME) \
	    $(TOP_BACK_RUN) flow/spmv/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail $(@D)/views_$$corner.log; exit 1; }; \
	done
	rm $(@D)/spmv_views.sdc
	cp $(SPARE_STRIP)/final/spmv.gds $(@D)/spmv.gds
	cp $(SPARE_LANE_VIEWS)/spmv_lane.lef $(SPARE_LANE_VIEWS)/spmv_lane.v $(SPARE_LANE_VIEWS)/spmv_lane_*.lib \
		$(SPARE_LANE_VIEWS)/spmv_lane_*.spef $(SPARE_LANE)/final/spmv_lane.gds $(@D)/spmv_lane/
	for mode in func shift; do \
	  HANDOFF_LIBERTY="$(SPARE_TOP_LIBERTY) $(TOP_KIT_MEMORIES)" HANDOFF_ODB=$(SPARE_STRIP_RESULTS)/6_final.odb \
	    HANDOFF_SPEF=$(@D)/spmv_slow.spef HANDOFF_CORNER=slow HANDOFF_SDC=constraints/spmv_$$mode.sdc \
	    HANDOFF_OUT=$(@D)/spmv_$$mode.sdc $(TOP_BACK_RUN) flow/scripts/handoff_sdc.tcl \
	    > $(@D)/handoff_spmv_$$mode.log 2>&1 || { tail $(@D)/handoff_spmv_$$mode.log; exit 1; }; \
	  HANDOFF_LIBERTY="$(LANE_LIBERTY)" HANDOFF_ODB=$(SPARE_LANE_RESULTS)/6_final.odb \
	    HANDOFF_SPEF=$(@D)/spmv_lane/spmv_lane_slow.spef HANDOFF_CORNER=slow \
	    HANDOFF_SDC=constraints/spmv_lane_$$mode.sdc HANDOFF_OUT=$(@D)/spmv_lane/spmv_lane_$$mode.sdc \
	    $(LAYOUT_RUN) flow/scripts/handoff_sdc.tcl > $(@D)/handoff_spmv_lane_$$mode.log 2>&1 \
	    || { tail $(@D)/handoff_spmv_lane_$$mode.log; exit 1; }; \
	done
	! grep -lE "^ *source|at_mean_arrival" $(@D)/spmv_*.sdc $(@D)/spmv_lane/spmv_lane_*.sdc

# The read-back, then each file that integration may keep: both abstracts against release 1.0's, and the
# constraints of both modes against release 1.1's, whose lane constraints are release 1.0's.
spare-views: $(SPARE_VIEWS)/spmv.lef
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(SPARE_VIEWS)
	cmp $(VIEWS_DIR)/spmv.lef $(SPARE_VIEWS)/spmv.lef
	cmp $(VIEWS_DIR)/spmv_lane/spmv_lane.lef $(SPARE_VIEWS)/spmv_lane/spmv_lane.lef
	for file in spmv_func.sdc spmv_shift.sdc; do \
	  cmp $(ECO_VIEWS)/$$file $(SPARE_VIEWS)/$$file && echo "same as 1.1: $$file" || echo "differs from 1.1: $$file"; \
	done
	for file in spmv_func.sdc spmv_shift.sdc; do \
	  cmp $(VIEWS_DIR)/spmv_lane/spmv_lane_$${file#spmv_} $(SPARE_VIEWS)/spmv_lane/spmv_lane_$${file#spmv_} \
	    && echo "same as 1.0: spmv_lane_$${file#spmv_}" || echo "differs from 1.0: spmv_lane_$${file#spmv_}"; \
	done

spares: spare-lane-final spare-lane-views spare-strip-final spare-views
