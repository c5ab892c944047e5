# HAND-OFF VIEWS
# The strip's GDS with the lanes merged, its abstract, timing view and SPEF at each corner, netlist and the
# constraints of both modes, and the lane's own views beside them, all under build/views.
VIEWS_DIR := $(BUILD)/views
# A top that takes another release's lane passes that lane's layout and database.
VIEWS_LANE_GDS ?= $(LANE_BUILD)/final/spmv_lane.gds
VIEWS_LANE_ODB ?= $(LANE_RESULTS)/6_final.odb

$(VIEWS_DIR)/spmv.lef: $(TOP_BUILD)/final/spmv.gds flow/spmv/views.tcl flow/scripts/handoff_sdc.tcl $(TOP_SDC) $(LANE_SDC)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	sed -e '\|^source $(TOP_CONSTRAINTS)_ports.sdc|{r $(TOP_CONSTRAINTS)_ports.sdc' -e 'd}' \
		$(TOP_CONSTRAINTS)_func.sdc | sed '/^set_driving_cell/d' > $(VIEWS_DIR)/spmv_views.sdc
	! grep -E "set_driving_cell|^ *source +[^/ ]" $(VIEWS_DIR)/spmv_views.sdc
	for corner in fast typical slow; do \
	  liberty="$(TOP_LIBERTY) $(TOP_KIT_MEMORIES)"; \
	  [ $$corner = fast ] && liberty="$(TOP_LIBERTY_FAST) $(TOP_KIT_MEMORIES)"; \
	  [ $$corner = typical ] && liberty="$(subst _SS_,_TT_,$(filter-out %/spmv_lane_slow.lib,$(TOP_LIBERTY))) \
	    $(LANE_VIEWS)/spmv_lane_typical.lib $(TOP_KIT_MEMORIES)"; \
	  VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=$(VIEWS_DIR)/spmv_views.sdc VIEW_LIBERTY="$$liberty" \
	    VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(TOP_BACK_RUN) flow/spmv/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 \
	    || { tail $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	rm $(VIEWS_DIR)/spmv_views.sdc
	cp $(TOP_BUILD)/final/spmv.gds $(VIEWS_DIR)/spmv.gds
	mkdir -p $(VIEWS_DIR)/spmv_lane
	cp $(LANE_VIEWS)/spmv_lane.lef $(LANE_VIEWS)/spmv_lane.v $(LANE_VIEWS)/spmv_lane_*.lib \
		$(LANE_VIEWS)/spmv_lane_*.spef $(VIEWS_LANE_GDS) $(VIEWS_DIR)/spmv_lane/

# The port budgets of the SDC count from the mean clock arrival, which the sign-off helper finds in the routed
# tree. The hand-off SDC is written back with the register pin that the helper chose, so it reads without it.
	for mode in func shift; do \
	  HANDOFF_LIBERTY="$(TOP_LIBERTY) $(TOP_KIT_MEMORIES)" HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb \
	    HANDOFF_SPEF=$(VIEWS_DIR)/spmv_slow.spef HANDOFF_CORNER=slow HANDOFF_SDC=$(TOP_CONSTRAINTS)_$$mode.sdc \
	    HANDOFF_OUT=$(VIEWS_DIR)/spmv_$$mode.sdc $(TOP_BACK_RUN) flow/scripts/handoff_sdc.tcl \
	    > $(VIEWS_DIR)/handoff_spmv_$$mode.log 2>&1 || { tail $(VIEWS_DIR)/handoff_spmv_$$mode.log; exit 1; }; \
	  HANDOFF_LIBERTY="$(LANE_LIBERTY)" HANDOFF_ODB=$(VIEWS_LANE_ODB) \
	    HANDOFF_SPEF=$(VIEWS_DIR)/spmv_lane/spmv_lane_slow.spef HANDOFF_CORNER=slow \
	    HANDOFF_SDC=$(LANE_CONSTRAINTS)_$$mode.sdc HANDOFF_OUT=$(VIEWS_DIR)/spmv_lane/spmv_lane_$$mode.sdc \
	    $(LAYOUT_RUN) flow/scripts/handoff_sdc.tcl > $(VIEWS_DIR)/handoff_spmv_lane_$$mode.log 2>&1 \
	    || { tail $(VIEWS_DIR)/handoff_spmv_lane_$$mode.log; exit 1; }; \
	done
	! grep -lE "^ *source|at_mean_arrival" $(VIEWS_DIR)/spmv_*.sdc $(VIEWS_DIR)/spmv_lane/spmv_lane_*.sdc

.PHONY: views views-check
views: $(VIEWS_DIR)/spmv.lef
	$(MAKE) --no-print-directory views-check

# HAND-OFF CHECK
# Every view is read back once in a fresh session of the open tools, from the views folder alone: each level's
# LEF, Liberty and netlist linked together with each corner's SPEF and the functional SDC, the shift SDC at the
# slow corner, and each GDS against its LEF. The session refuses any source in an SDC.
VIEWS_CHECK_RUN = openroad -exit -no_splash -threads 4
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_KIT_LEFS = $(LANE_TECH_LEF) $(LANE_CELL_LEFS)
VIEWS_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
VIEWS_MEMORIES = fakeram_256x64 fakeram7_256x32

# Ports and pins that the SDC bounds by set_max_delay alone, and the lanes' reset pins, which have no check arc
# in the lane's timing view.
VIEWS_spmv_UNCONSTRAINED = u_lane*/rst_n
VIEWS_spmv_NO_INPUT_DELAY = rst_n presetn
VIEWS_spmv_NO_OUTPUT_DELAY =
VIEWS_spmv_lane_UNCONSTRAINED =
VIEWS_spmv_lane_NO_INPUT_DELAY = rst_n lane_id* ftu_f* xu_f* ftd_h* xd_h*
VIEWS_spmv_lane_NO_OUTPUT_DELAY = ftu_h* xu_h* ftd_f* xd_f*

# In shift mode scan enable holds the clock gates' test enable high, and the open timer then passes no clock
# through them, so the registers behind them show as unconstrained endpoints. Sign-off times them, so in that mode
# the check lists the endpoints' count instead of failing on them.
VIEWS_SHIFT_UNCONSTRAINED = *

# $(call views_check,LEVEL,FOLDER,LEFS,LEVEL BELOW)
define views_check
	for run in func:slow func:fast func:typical shift:slow; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  kit="$(LANE_LIBERTY)"; \
	  [ $$corner = fast ] && kit="$(LANE_LIBERTY_FAST)"; \
	  [ $$corner = typical ] && kit="$(subst _SS_,_TT_,$(LANE_LIBERTY))"; \
	  below=; [ -n "$(4)" ] && below=$(VIEWS_DIR)/$(4)/$(4)_$$corner.lib; \
	  log=$(VIEWS_CHECK_DIR)/$(1)_$${mode}_$$corner.log; \
	  VIEW_TOP=$(1) VIEW_LEFS="$(3)" VIEW_LIBERTY="$$kit $$below $(2)/$(1)_$$corner.lib" \
	    VIEW_NETLIST=$(2)/$(1).v VIEW_SPEF=$(2)/$(1)_$$corner.spef VIEW_SDC=$(2)/$(1)_$$mode.sdc \
	    VIEW_UNCONSTRAINED="$(VIEWS_$(1)_UNCONSTRAINED) $$([ $$mode = shift ] && echo '$(VIEWS_SHIFT_UNCONSTRAINED)')" \
	    VIEW_NO_INPUT_DELAY="$(VIEWS_$(1)_NO_INPUT_DELAY)" \
	    VIEW_NO_OUTPUT_DELAY="$(VIEWS_$(1)_NO_OUTPUT_DELAY)" \
	    $(VIEWS_CHECK_RUN) flow/scripts/check_views.tcl > $$log 2>&1 \
	    || { grep -m 20 VIEWS-FAIL $$log || tail $$log; exit 1; }; \
	  grep "^VIEWS PASS" $$log; \
	done
	$(PYTHON) flow/scripts/check_gds.py --gds $(2)/$(1).gds --lef $(2)/$(1).lef --macro $(1) \
		--layers $(VIEWS_LAYERS) --abstract $(VIEWS_MEMORIES)
endef

views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(call views_check,spmv_lane,$(VIEWS_DIR)/spmv_lane,$(VIEWS_KIT_LEFS) $(VIEWS_DIR)/spmv_lane/spmv_lane.lef,)
	$(call views_check,spmv,$(VIEWS_DIR),$(VIEWS_KIT_LEFS) $(VIEWS_DIR)/spmv_lane/spmv_lane.lef $(VIEWS_DIR)/spmv.lef,spmv_lane)
