# HAND-OFF VIEWS
# The strip's GDS with the lanes merged, its abstract, timing view and SPEF at each corner, netlist and the
# constraints of both modes, and the lane's own views beside them, all under build/views.
VIEWS_DIR := $(BUILD)/views

$(VIEWS_DIR)/spmv.lef: $(TOP_BUILD)/final/spmv.gds flow/spmv/views.tcl $(TOP_SDC)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	sed -e '/^source constraints\/spmv_ports.sdc/{r constraints/spmv_ports.sdc' -e 'd}' \
		constraints/spmv_func.sdc | sed '/^set_driving_cell/d' > $(VIEWS_DIR)/spmv_views.sdc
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
	cp constraints/spmv_ports.sdc constraints/spmv_func.sdc constraints/spmv_shift.sdc $(VIEWS_DIR)/
	mkdir -p $(VIEWS_DIR)/spmv_lane
	cp $(LANE_VIEWS)/spmv_lane.lef $(LANE_VIEWS)/spmv_lane.v $(LANE_VIEWS)/spmv_lane_*.lib \
		$(LANE_VIEWS)/spmv_lane_*.spef $(LANE_BUILD)/final/spmv_lane.gds $(VIEWS_DIR)/spmv_lane/

.PHONY: views
views: $(VIEWS_DIR)/spmv.lef
