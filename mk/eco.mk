# Release 1.1: the CHECKS register as a functional ECO on release 1.0's routed strip. The RTL and testbench
# changes are patches in eco/, applied to copies of rtl/ and tb/ under build/eco/.

ECO_BUILD := $(BUILD)/eco
ECO_RTL_PATCHES := $(sort $(wildcard eco/rtl/*.patch))
ECO_TB_PATCHES := $(sort $(wildcard eco/tb/*.patch))

.PHONY: eco-sources eco-synth eco-plan eco-route eco-final eco-picture

# PATCHED SOURCES
$(ECO_BUILD)/sources.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ rtl tb $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES)

$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.sha
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	cp -r rtl tb $(ECO_BUILD)/
	for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES); do \
	  patch -p1 -s -d $(ECO_BUILD) < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_BUILD)/sources.done

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as release 1.0's strip, on the patched sources.
ECO_SOURCES = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(TOP_SOURCES))

$(ECO_BUILD)/synth/inputs.sha: $(ECO_BUILD)/sources.done FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_SOURCES) $(TOP_SDC) $(TOP_LANE_LIB) $(TOP_LANE_LEF) tools/synth.tcl tools/tools.mk \
		--value "$(TOP_LIBERTY)" --value "$(LANE_DONT_USE)"

$(ECO_BUILD)/synth/spmv.v: $(ECO_BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/reports $(@D)/reference
	mkdir -p $(@D)/stages $(@D)/reports $(@D)/reference
	SYNTH_THREADS=$(TOP_THREADS) SYNTH_TOP=spmv SYNTH_SOURCES="$(ECO_SOURCES)" \
	SYNTH_LIBERTY="$(TOP_LIBERTY)" SYNTH_TECH_LEF=$(LANE_TECH_LEF) SYNTH_CELL_LEFS="$(TOP_CELL_LEFS)" \
	SYNTH_DONT_USE="$(LANE_DONT_USE)" SYNTH_PORT_BUFFER=BUFx2_ASAP7_75t_L \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_SDC=constraints/spmv_func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(@D)/stages SYNTH_REPORTS=$(@D)/reports SYNTH_NETLIST=$@.tmp \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	mv $@.tmp $@
	$(SYNTH_SUMMARY) $(@D)/synth.log
	$(call synth_reference,spmv,$(@D)/reference/ref.v,scan_out,$(ECO_SOURCES),$(TOP_LIBERTY)) \
		> $(@D)/reference.log 2>&1 || (tail $(@D)/reference.log; exit 1)

eco-synth: $(ECO_BUILD)/synth/spmv.v

# ECO PLAN
# The changed cones and new registers, found by comparing release 1.0's synthesized netlist with the patched one.
# The change decodes word 18 (0x048), so the address and the held word are biased to it in the simulation.
ECO_PLAN := $(ECO_BUILD)/plan/patch.tcl
ECO_PLAN_ARGS := --bias apb_paddr=0x048 --bias u_hub.u_control.u_apb.access_word=18 \
	--through spmv_lane:xu_h=xu_f --through spmv_lane:xd_f=xd_h

$(ECO_BUILD)/plan.sha: $(BUILD)/spmv/synth/spmv.v $(ECO_BUILD)/synth/spmv.v FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(BUILD)/spmv/synth/spmv.v $(ECO_BUILD)/synth/spmv.v flow/scripts/eco_patch.py \
		--value "$(ECO_PLAN_ARGS)" --value "$(TOP_LIBERTY)"

$(ECO_PLAN): $(ECO_BUILD)/plan.sha
	mkdir -p $(@D)
	$(PYTHON) flow/scripts/eco_patch.py --released $(TOP_BUILD)/synth/spmv.v --patched $(ECO_BUILD)/synth/spmv.v \
		--lef $(TOP_CELL_LEFS) --liberty $(TOP_LIBERTY) $(ECO_PLAN_ARGS) --tcl $@ --summary $(@D)/summary.json

eco-plan: $(ECO_PLAN)

# ECO ON THE ROUTED STRIP
# Release 1.0's final database, the plan placed and routed in it, then the flow's own final report and GDS in a
# variant of the strip's flow folder.
ECO_RESULTS = $(TOP_ORFS_HOME)/results/asap7/spmv/eco1
ECO_FILL_CELLS = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/spmv/config.mk) \
	WORK_HOME=$(abspath $(TOP_ORFS_HOME)) SPMV_BUILD=$(abspath $(TOP_BUILD)) print-FILL_CELLS 2>/dev/null | sed 's/^FILL_CELLS: *//')

ECO_ROUTE_SETTINGS = ECO_PREFIX=eco1_ ECO_ANCHOR='u_hub.u_control.u_apb.access_valid$$_SDFF_PP0_' \
	ECO_FREE_RATIO=2 ECO_LEAF_LOADS=6 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=5 \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4

$(ECO_BUILD)/route.sha: $(ECO_PLAN) $(BUILD)/spmv/final/spmv.gds FORCE
	@$(STAMP) $@ $(ECO_PLAN) $(TOP_RESULTS)/6_final.odb flow/spmv/eco.tcl flow/spmv/eco_setup.tcl \
		flow/spmv/eco_shift.tcl flow/spmv/route_layers.tcl constraints/spmv_func.sdc constraints/spmv_shift.sdc --value "$(ECO_ROUTE_SETTINGS)" --value "$(LANE_DONT_USE)"

# Two rounds: the plan with the functional mode's repair, then hold on the new chain steps in the shift mode.
ECO_RUN = ECO_REPORT=$(ECO_BUILD)/route/changes.txt ECO_START_STATE=$(ECO_BUILD)/route/released.txt \
	ECO_LIBERTY_SLOW="$(TOP_LIBERTY)" ECO_LIBERTY_FAST="$(TOP_LIBERTY_FAST)" \
	ECO_ROUTE_LAYERS=flow/spmv/route_layers.tcl $(ECO_ROUTE_SETTINGS) \
	ECO_FILL_CELLS="$(ECO_FILL_CELLS)" DONT_USE_CELLS="$(LANE_DONT_USE)" FLOW_HOME=$(FLOW_HOME)

$(ECO_BUILD)/route/spmv.odb: $(ECO_BUILD)/route.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(ECO_RUN) ECO_IN_ODB=$(TOP_RESULTS)/6_final.odb ECO_PLAN=$(ECO_PLAN) ECO_OUT_ODB=$(@D)/functional.odb \
		ECO_SDC=constraints/spmv_func.sdc ECO_CONGESTION=$(@D)/congestion.rpt ECO_DRC=$(@D)/route_drc.rpt \
		$(TOP_BACK_RUN) flow/spmv/eco.tcl > $(@D)/eco.log 2>&1 || (tail -30 $(@D)/eco.log; exit 1)
	$(ECO_RUN) ECO_IN_ODB=$(@D)/functional.odb ECO_OUT_ODB=$@ ECO_SDC=constraints/spmv_shift.sdc \
		ECO_CONGESTION=$(@D)/congestion_shift.rpt ECO_DRC=$(@D)/route_drc_shift.rpt \
		$(TOP_BACK_RUN) flow/spmv/eco_shift.tcl > $(@D)/eco_shift.log 2>&1 || (tail -30 $(@D)/eco_shift.log; exit 1)
	grep -hE "^eco" $(@D)/eco.log $(@D)/eco_shift.log
	grep -vE "^(removed|filler|added|clock|scan_order) " $(@D)/changes.txt

eco-route: $(ECO_BUILD)/route/spmv.odb

# CHECKS WRAP
# More than 65,536 checks into the patched APB block, with CHECKS read around the wrap of both halves.
.PHONY: check-checks-wrap
check-checks-wrap: $(ECO_BUILD)/sources.done
	RTL=$(ECO_BUILD)/rtl OUT=$(BUILD)/eco_unit sh tests/unit/checks/run.sh

# FINAL REPORT AND GDS
# The ECO's database stands in for the fill step's result in the variant's results, so the flow's final report,
# extraction and GDS merge run on it as on the released strip.
$(ECO_BUILD)/final.sha: $(ECO_BUILD)/route/spmv.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/route/spmv.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/5_route.sdc \
		flow/spmv/config.mk flow/spmv/final_layers.tcl $(LANE_FINAL)/spmv_lane.gds

$(ECO_BUILD)/final/spmv.gds: $(ECO_BUILD)/final.sha
	rm -rf $(ECO_RESULTS) $(@D)
	mkdir -p $(ECO_RESULTS) $(@D)
	cp $(ECO_BUILD)/route/spmv.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(TOP_BACK_ORFS) FLOW_VARIANT=eco1 LANE_FINAL=$(abspath $(LANE_FINAL)) do-6_final.sdc do-6_report
	$(TOP_BACK_ORFS) FLOW_VARIANT=eco1 LANE_FINAL=$(abspath $(LANE_FINAL)) do-gds
	cp $(ECO_RESULTS)/6_final.def $(@D)/spmv.def
	cp $(ECO_RESULTS)/6_final.v $(@D)/spmv.v
	cp $(ECO_RESULTS)/6_final.gds $@

eco-final: $(ECO_BUILD)/final/spmv.gds

# PROJECT CHECKS ON RELEASE 1.1
# The checks that release 1.0 passed, run on the ECO's layout and the patched RTL and testbench, each in a folder
# of its own under build/eco. The lane is release 1.0's.
ECO_FINAL_ODB = $(ECO_RESULTS)/6_final.odb
ECO_CHECKS := eco-frozen-check eco-check-scan eco-check-xprop eco-check-wrap eco-flat eco-clock-levels eco-flat-sim eco-views

.PHONY: eco-checks $(ECO_CHECKS)

eco-check-scan: $(ECO_BUILD)/final/spmv.gds
	$(MAKE) --no-print-directory check-scan-spmv CHECKS_BUILD=$(ECO_BUILD)/checks \
		TOP_SCAN_NETLISTS="$(BUILD)/spmv_lane/final/spmv_lane.v $(ECO_BUILD)/final/spmv.v"

eco-check-xprop: $(ECO_BUILD)/sources.done
	$(MAKE) --no-print-directory check-xprop CHECKS_BUILD=$(ECO_BUILD)/checks BENCH_DESIGN=designs/spmv_eco1.json

eco-check-wrap: check-checks-wrap

# Overriding the released strip's folders on its own targets would reach back into its flow, so the flat timing
# and the views have recipes of their own here.
eco-flat: $(ECO_BUILD)/final/spmv.gds
	rm -rf $(ECO_BUILD)/flat
	mkdir -p $(ECO_BUILD)/flat
	EXTRACT_ODB=$(ECO_FINAL_ODB) EXTRACT_SPEF=$(ECO_BUILD)/flat/spmv.spef EXTRACT_NETLIST=$(ECO_BUILD)/flat/spmv.v \
		FLOW_HOME=$(FLOW_HOME) $(TOP_BACK_RUN) flow/spmv/extract.tcl > $(ECO_BUILD)/flat/extract.log 2>&1 \
		|| (tail $(ECO_BUILD)/flat/extract.log; exit 1)
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    liberty="$(filter-out %/spmv_lane_slow.lib,$(TOP_LIBERTY))"; \
	    [ $$corner = fast ] && liberty="$(filter-out %/spmv_lane_fast.lib,$(TOP_LIBERTY_FAST))"; \
	    FLAT_LIBERTY="$$liberty $(TOP_KIT_MEMORIES)" FLAT_SDC=constraints/spmv_$$mode.sdc \
	      FLAT_TOP_NETLIST=$(ECO_BUILD)/flat/spmv.v FLAT_TOP_SPEF=$(ECO_BUILD)/flat/spmv.spef \
	      FLAT_LANE_NETLIST=$(LANE_VIEWS)/spmv_lane.v FLAT_LANE_SPEF=$(LANE_VIEWS)/spmv_lane_$$corner.spef \
	      FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      $(TOP_BACK_RUN) flow/spmv/flat_timing.tcl > $(ECO_BUILD)/flat/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h "^FLAT" $(ECO_BUILD)/flat/flat_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

eco-clock-levels: $(ECO_BUILD)/final/spmv.gds
	$(MAKE) --no-print-directory check-clock-levels TOP_CLOCK_ODB=$(ECO_FINAL_ODB) \
		TOP_CLOCK_LEVELS=$(ECO_BUILD)/clock_levels

eco-flat-sim: $(ECO_BUILD)/final/spmv.gds
	$(MAKE) --no-print-directory flat-sim BENCH_DESIGN=designs/spmv_eco1.json FLAT_SIM_DIR=$(ECO_BUILD)/flat_sim \
		FLAT_TOP_NETLIST=$(ECO_BUILD)/final/spmv.v

# The strip's views from the ECO's database, beside release 1.0's lane views, then read back. The strip's abstract
# must equal release 1.0's: the ECO moves no pin and no edge.
ECO_VIEWS := $(ECO_BUILD)/views

eco-views: $(ECO_BUILD)/final/spmv.gds $(BUILD)/views/spmv.lef
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)
	sed -e '/^source constraints\/spmv_ports.sdc/{r constraints/spmv_ports.sdc' -e 'd}' \
		constraints/spmv_func.sdc | sed '/^set_driving_cell/d' > $(ECO_VIEWS)/spmv_views.sdc
	for corner in fast typical slow; do \
	  liberty="$(TOP_LIBERTY) $(TOP_KIT_MEMORIES)"; \
	  [ $$corner = fast ] && liberty="$(TOP_LIBERTY_FAST) $(TOP_KIT_MEMORIES)"; \
	  [ $$corner = typical ] && liberty="$(subst _SS_,_TT_,$(filter-out %/spmv_lane_slow.lib,$(TOP_LIBERTY))) \
	    $(LANE_VIEWS)/spmv_lane_typical.lib $(TOP_KIT_MEMORIES)"; \
	  VIEW_ODB=$(ECO_FINAL_ODB) VIEW_SDC=$(ECO_VIEWS)/spmv_views.sdc VIEW_LIBERTY="$$liberty" \
	    VIEW_CORNER=$$corner VIEW_DIR=$(ECO_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	    $(TOP_BACK_RUN) flow/spmv/views.tcl > $(ECO_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail $(ECO_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	rm $(ECO_VIEWS)/spmv_views.sdc
	cp $(ECO_BUILD)/final/spmv.gds $(ECO_VIEWS)/spmv.gds
	cp -r $(VIEWS_DIR)/spmv_lane $(ECO_VIEWS)/spmv_lane
	for mode in func shift; do \
	  HANDOFF_LIBERTY="$(TOP_LIBERTY) $(TOP_KIT_MEMORIES)" HANDOFF_ODB=$(ECO_FINAL_ODB) \
	    HANDOFF_SPEF=$(ECO_VIEWS)/spmv_slow.spef HANDOFF_CORNER=slow HANDOFF_SDC=constraints/spmv_$$mode.sdc \
	    HANDOFF_OUT=$(ECO_VIEWS)/spmv_$$mode.sdc $(TOP_BACK_RUN) flow/scripts/handoff_sdc.tcl \
	    > $(ECO_VIEWS)/handoff_spmv_$$mode.log 2>&1 || { tail $(ECO_VIEWS)/handoff_spmv_$$mode.log; exit 1; }; \
	done
	! grep -lE "^ *source|at_mean_arrival" $(ECO_VIEWS)/spmv_*.sdc
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(ECO_VIEWS)
	cmp $(VIEWS_DIR)/spmv.lef $(ECO_VIEWS)/spmv.lef

eco-checks:
	status=0; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# FROZEN TABLE
# signoff/spmv_eco1.frozen.toml is generated from the ECO's change list and committed. eco-frozen writes it, and
# eco-frozen-check fails when the committed table is not the one that the current ECO gives.
ECO_FROZEN_ARGS = --start build/spmv/final/spmv.def --flops 'u_hub.u_control.u_apb.check*'

.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_BUILD)/route/spmv.odb
	$(PYTHON) flow/scripts/eco_frozen.py $(ECO_BUILD)/route/changes.txt $(ECO_FROZEN_ARGS) -o signoff/spmv_eco1.frozen.toml

eco-frozen-check: $(ECO_BUILD)/route/spmv.odb
	$(PYTHON) flow/scripts/eco_frozen.py $(ECO_BUILD)/route/changes.txt $(ECO_FROZEN_ARGS) -o $(ECO_BUILD)/frozen.toml
	diff signoff/spmv_eco1.frozen.toml $(ECO_BUILD)/frozen.toml

# PICTURE
# doc/images/eco_hub.png, the hub around the ECO with the new cells marked, from the ECO's final DEF and change
# list by flow/scripts/eco_picture.py, and committed with it.
ECO_PICTURE_ARGS := --width 1200 --margin 15

$(ECO_BUILD)/picture.sha: $(ECO_BUILD)/final/spmv.gds FORCE
	@$(STAMP) $@ $(ECO_BUILD)/final/spmv.def $(ECO_BUILD)/route/changes.txt flow/scripts/eco_picture.py \
		flow/scripts/picture.py --value "$(ECO_PICTURE_ARGS)"

doc/images/eco_hub.png: $(ECO_BUILD)/picture.sha
	QT_QPA_PLATFORM=offscreen $(PICTURE_PYTHON) flow/scripts/eco_picture.py --def $(ECO_BUILD)/final/spmv.def \
		$(addprefix --lef ,$(PICTURE_LEFS) $(TOP_LANE_LEF)) --changes $(ECO_BUILD)/route/changes.txt \
		$(ECO_PICTURE_ARGS) --png $(ECO_BUILD)/eco_hub.png > $(ECO_BUILD)/picture.log 2>&1 \
		|| (tail $(ECO_BUILD)/picture.log; exit 1)
	grep "^picture:" $(ECO_BUILD)/picture.log
	convert $(ECO_BUILD)/eco_hub.png -colors 64 -strip $@

eco-picture: doc/images/eco_hub.png
