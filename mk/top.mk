# Top level: synthesis against the lane's timing view, the strip floorplan and placement of spmv. Each stage keeps
# its database and DEF and reruns when the content of its inputs changes (flow/scripts/stamp.py).

include tools/top.mk

TOP_BUILD := $(BUILD)/spmv
TOP_THREADS := 4
LANE_VIEWS ?= $(BUILD)/spmv_lane/views
TOP_LANE_LEF = $(LANE_VIEWS)/spmv_lane.lef
TOP_LANE_LIB = $(LANE_VIEWS)/spmv_lane_slow.lib

.PHONY: top top-synth top-floorplan top-place top-check top-equiv top-final-equiv top-clean
top: top-place

# SOURCES AND LIBRARIES
# The lane is a library cell here, so its own modules and memories stay out of the sources.
TOP_SOURCES := $(filter-out rtl/spmv_lane% rtl/spmv_sram_%,\
	$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
# A grade of its own passes its constraints' prefix, configuration files and limits.
TOP_CONSTRAINTS ?= constraints/spmv
TOP_CONFIG_FILES ?= flow/spmv/config.mk
TOP_CONFIG = $(lastword $(TOP_CONFIG_FILES))
TOP_LIMITS ?= signoff/spmv.limits.toml
TOP_LIBERTY = $(filter-out %/fakeram_256x64.lib %/fakeram7_256x32.lib,$(LANE_LIBERTY)) $(TOP_LANE_LIB)
TOP_CELL_LEFS = $(filter-out %/fakeram_256x64.lef %/fakeram7_256x32.lef,$(LANE_CELL_LEFS)) $(TOP_LANE_LEF)
TOP_SDC := $(TOP_CONSTRAINTS)_func.sdc $(TOP_CONSTRAINTS)_shift.sdc $(TOP_CONSTRAINTS)_ports.sdc

# SYNTHESIS
$(TOP_BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(TOP_SOURCES) $(TOP_SDC) $(TOP_LANE_LIB) $(TOP_LANE_LEF) tools/synth.tcl tools/tools.mk \
		--value "$(TOP_LIBERTY)" --value "$(LANE_DONT_USE)"

$(TOP_BUILD)/synth/spmv.v: $(TOP_BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/reports $(@D)/reference
	mkdir -p $(@D)/stages $(@D)/reports $(@D)/reference
	SYNTH_THREADS=$(TOP_THREADS) SYNTH_TOP=spmv SYNTH_SOURCES="$(TOP_SOURCES)" \
	SYNTH_LIBERTY="$(TOP_LIBERTY)" SYNTH_TECH_LEF=$(LANE_TECH_LEF) SYNTH_CELL_LEFS="$(TOP_CELL_LEFS)" \
	SYNTH_DONT_USE="$(LANE_DONT_USE)" SYNTH_PORT_BUFFER=BUFx2_ASAP7_75t_L \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_SDC=$(TOP_CONSTRAINTS)_func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(@D)/stages SYNTH_REPORTS=$(@D)/reports SYNTH_NETLIST=$@.tmp \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	mv $@.tmp $@
	$(SYNTH_SUMMARY) $(@D)/synth.log
	$(call synth_reference,spmv,$(@D)/reference/ref.v,scan_out,$(TOP_SOURCES),$(TOP_LIBERTY)) \
		> $(@D)/reference.log 2>&1 || (tail $(@D)/reference.log; exit 1)

top-synth: $(TOP_BUILD)/synth/spmv.v

# STRIP
# A derivative with another floorplan passes its own settings and the script that writes its geometry.
TOP_GEOMETRY_SETTINGS ?= flow/spmv/strip.toml
TOP_GEOMETRY_SCRIPT ?= flow/scripts/floorplan_top.py
TOP_STRIP_INPUTS := $(TOP_GEOMETRY_SETTINGS) $(TOP_GEOMETRY_SCRIPT)

$(TOP_BUILD)/floorplan/strip.sha: FORCE
	@$(STAMP) $@ $(TOP_STRIP_INPUTS) $(TOP_LANE_LEF)

$(TOP_BUILD)/floorplan/geometry.tcl: $(TOP_BUILD)/floorplan/strip.sha
	$(PYTHON) $(TOP_GEOMETRY_SCRIPT) $(TOP_GEOMETRY_SETTINGS) --lef $(TOP_LANE_LEF) \
		--make $(@D)/geometry.mk --tcl $@

# LAYOUT FLOW
# The stock flow runs each step named here, with the layout tool, the top's settings and its hooks.
TOP_ORFS_HOME := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS_HOME)/results/asap7/spmv/base
TOP_REPORTS := $(TOP_ORFS_HOME)/reports/asap7/spmv/base
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_ORFS_HOME)) \
	SPMV_BUILD=$(abspath $(TOP_BUILD)) LANE_VIEWS=$(abspath $(LANE_VIEWS)) NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(LANE_DONT_USE)" $(FLOW_TOOL_VARS)

# $(call top_export,STAGE,RESULT): the stage's database, constraints, DEF and netlist under build/spmv/STAGE.
define top_export
	mkdir -p $(TOP_BUILD)/$(1)
	cp $(TOP_RESULTS)/$(2).odb $(TOP_BUILD)/$(1)/spmv.odb
	cp $(TOP_RESULTS)/$(2).sdc $(TOP_BUILD)/$(1)/spmv.sdc
	EXPORT_ODB=$(TOP_BUILD)/$(1)/spmv.odb EXPORT_OUT=$(TOP_BUILD)/$(1)/spmv \
		$(TOP_LAYOUT_RUN) flow/spmv_lane/export.tcl > $(TOP_BUILD)/$(1)/export.log 2>&1 \
		|| (tail $(TOP_BUILD)/$(1)/export.log; exit 1)
endef

# FLOORPLAN
# A grade adds the files that its own floorplan hooks read.
TOP_FLOORPLAN_EXTRA ?=
TOP_FLOORPLAN_INPUTS := $(TOP_BUILD)/synth/spmv.v $(TOP_BUILD)/floorplan/geometry.tcl $(TOP_LANE_LEF) $(TOP_LANE_LIB) \
	$(TOP_SDC) $(TOP_CONFIG_FILES) flow/spmv/strip.tcl flow/spmv/place_lanes.tcl flow/spmv/place_ports.tcl \
	flow/spmv/channels.tcl flow/spmv/place_regions.tcl flow/spmv/pdn.tcl flow/spmv_lane/scan_swap.tcl flow/spmv_lane/export.tcl \
	tools/tools.mk $(TOP_FLOORPLAN_EXTRA)

$(TOP_BUILD)/floorplan.sha: $(TOP_BUILD)/synth/spmv.v $(TOP_BUILD)/floorplan/geometry.tcl FORCE
	@$(STAMP) $@ $(TOP_FLOORPLAN_INPUTS) --value "$(LANE_DONT_USE)"

$(TOP_BUILD)/floorplan/spmv.def: $(TOP_BUILD)/floorplan.sha
	rm -rf $(TOP_ORFS_HOME)
	$(TOP_ORFS) do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
		do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call top_export,floorplan,2_floorplan)

top-floorplan: $(TOP_BUILD)/floorplan/spmv.def

# PLACEMENT
# A grade adds the files that its own placement hooks read.
TOP_PLACE_EXTRA ?=
# The ports are placed with the floorplan, so the stock pin placement is replaced by a copy.
TOP_PLACE_INPUTS := $(TOP_BUILD)/floorplan/spmv.odb $(TOP_BUILD)/floorplan/spmv.sdc flow/spmv/scan_stitch.tcl \
	flow/spmv/adopt_cells.tcl flow/spmv/post_place.tcl flow/spmv/report_place.tcl flow/spmv_lane/supply_check.tcl \
	$(TOP_CONFIG_FILES) $(TOP_PLACE_EXTRA)

$(TOP_BUILD)/place.sha: $(TOP_BUILD)/floorplan/spmv.def $(TOP_PLACE_EXTRA) FORCE
	@[ -f $(TOP_RESULTS)/3_place.odb ] || rm -f $@
	@$(STAMP) $@ $(TOP_PLACE_INPUTS)

$(TOP_BUILD)/place/spmv.def: $(TOP_BUILD)/place.sha
	rm -f $(TOP_RESULTS)/3_* $(TOP_BUILD)/place/*
	$(TOP_ORFS) do-3_1_place_gp_skip_io
	cp $(TOP_RESULTS)/3_1_place_gp_skip_io.odb $(TOP_RESULTS)/3_2_place_iop.odb
	$(TOP_ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	mkdir -p $(@D)
	cp $(TOP_REPORTS)/3_place_*.txt $(@D)/
	$(call top_export,place,3_place)
	cat $(@D)/3_place_wns.txt $(@D)/3_place_interfaces.txt

top-place: $(TOP_BUILD)/place/spmv.def

# FLOORPLAN CHECK
top-check: $(TOP_BUILD)/place/spmv.def
	$(PYTHON) flow/scripts/check_top.py --def $< --geometry $(TOP_BUILD)/floorplan/geometry.tcl \
		--strip flow/spmv/strip.toml --config $(TOP_CONFIG) --limits $(TOP_LIMITS) \
		--lef $(TOP_LANE_LEF)

# EQUIVALENCE
# The placed netlist against the RTL that synthesis read, with the lanes as boxes and scan held off. The chains
# are stitched in layout, so the scan outputs are taken off both sides, and in a copy of the netlist L0 and L4
# take their scan inputs from where the RTL joins them.
TOP_EQUIV := $(TOP_BUILD)/equiv

top-equiv: $(TOP_BUILD)/place/spmv.def
	rm -rf $(TOP_EQUIV)
	mkdir -p $(TOP_EQUIV)/inputs $(TOP_EQUIV)/work
	cp $(TOP_BUILD)/synth/reference/ref.v* $(TOP_EQUIV)/inputs/
	$(PYTHON) flow/scripts/drop_ports.py $(TOP_BUILD)/place/spmv.v --top spmv --port scan_out \
		-o $(TOP_EQUIV)/work/net.v
	$(PYTHON) flow/scripts/rejoin_pins.py $(TOP_EQUIV)/work/net.v --join u_lane0.scan_in=scan_in \
		--join u_lane4.scan_in=u_lane3.scan_out -o $(TOP_EQUIV)/inputs/net.v
	cp -r $(TOP_BUILD)/synth/stages $(TOP_EQUIV)/inputs/stages
	$(call top_equiv_job,$(TOP_EQUIV),spmv,'clk'$(comma) 'pclk',{scan_en: 0},$(abspath $(TOP_LIBERTY)))
	cd $$(realpath $(TOP_EQUIV)) && $(EQUIV_RUN) > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# The final netlist against the same RTL, with the same settings.
TOP_FINAL_EQUIV := $(TOP_BUILD)/final_equiv

top-final-equiv: $(TOP_BUILD)/final/spmv.gds
	rm -rf $(TOP_FINAL_EQUIV)
	mkdir -p $(TOP_FINAL_EQUIV)/inputs $(TOP_FINAL_EQUIV)/work
	cp $(TOP_BUILD)/synth/reference/ref.v* $(TOP_FINAL_EQUIV)/inputs/
	$(PYTHON) flow/scripts/drop_ports.py $(TOP_BUILD)/final/spmv.v --top spmv --port scan_out \
		-o $(TOP_FINAL_EQUIV)/work/net.v
	$(PYTHON) flow/scripts/rejoin_pins.py $(TOP_FINAL_EQUIV)/work/net.v --join u_lane0.scan_in=scan_in \
		--join u_lane4.scan_in=u_lane3.scan_out -o $(TOP_FINAL_EQUIV)/inputs/net.v
	cp -r $(TOP_BUILD)/synth/stages $(TOP_FINAL_EQUIV)/inputs/stages
	$(call top_equiv_job,$(TOP_FINAL_EQUIV),spmv,'clk'$(comma) 'pclk',{scan_en: 0},$(abspath $(TOP_LIBERTY)))
	cd $$(realpath $(TOP_FINAL_EQUIV)) && $(EQUIV_RUN) > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

top-clean:
	rm -rf $(TOP_BUILD)

# BACK END
# Clock tree, routing and GDS run on more threads than the stages up to placement.
TOP_BACK_THREADS := 8
TOP_BACK_ORFS = $(TOP_ORFS) NUM_CORES=$(TOP_BACK_THREADS) TOP_BACK_END=1 CTS_TOOL_ARGS="$(TOP_CTS_TOOL_ARGS)"
TOP_LIBERTY_FAST = $(subst _SS_,_FF_,$(filter-out %/fakeram_256x64.lib %/fakeram7_256x32.lib,$(LANE_LIBERTY))) \
	$(LANE_VIEWS)/spmv_lane_fast.lib

.PHONY: top-cts top-route top-gds top-flat top-final

# $(call top_corners,STAGE,RESULT,PARASITICS): setup, hold and limits of a stage's database in each mode at the
# slow and the fast corner, one session each, on placement estimates or a SPEF file.
define top_corners
	for mode in func shift; do \
	  for corner in slow fast; do \
	    liberty="$(TOP_LIBERTY)"; [ $$corner = fast ] && liberty="$(TOP_LIBERTY_FAST)"; \
	    REPORT_ODB=$(TOP_RESULTS)/$(2).odb REPORT_SDC=$(TOP_CONSTRAINTS)_$$mode.sdc REPORT_LIBERTY="$$liberty" \
	      REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_PARASITICS=$(3) FLOW_HOME=$(FLOW_HOME) \
	      $(TOP_BACK_RUN) flow/spmv/report_corners.tcl > $(TOP_BUILD)/$(1)/timing_$${mode}_$$corner.log 2>&1 \
	      || { tail $(TOP_BUILD)/$(1)/timing_$${mode}_$$corner.log; exit 1; }; \
	    grep -h "^TIMING" $(TOP_BUILD)/$(1)/timing_$${mode}_$$corner.log; \
	  done; \
	done
endef

# CLOCK TREE
# The tree for clk and pclk, then setup and hold repair at both corners in the tree step's own hook. A derivative
# adds the hooks of its own trunks.
TOP_CTS_EXTRA ?=
TOP_CTS_INPUTS := $(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(LANE_VIEWS)/spmv_lane_fast.lib $(LANE_VIEWS)/spmv_lane_slow.insertion \
	$(TOP_CONFIG_FILES) \
	flow/spmv/cts_prepare.tcl flow/spmv/cts_repair.tcl flow/spmv/shift_hold.tcl flow/spmv/report_corners.tcl $(TOP_CTS_EXTRA)
# The shift mode's hold repair aims as far above zero as the tree step's (ps).
TOP_HOLD_MARGIN := 15

# A floorplan run empties the flow's folder, so a stage whose database is gone runs again whatever its stamp says.
$(TOP_BUILD)/cts.sha: $(TOP_BUILD)/place/spmv.def FORCE
	@[ -f $(TOP_RESULTS)/4_cts.odb ] || rm -f $@
	@$(STAMP) $@ $(TOP_CTS_INPUTS)

$(TOP_BUILD)/cts/spmv.def: $(TOP_BUILD)/cts.sha
	rm -f $(TOP_RESULTS)/4_* $(TOP_BUILD)/cts/*
	$(TOP_BACK_ORFS) do-4_1_cts
	mkdir -p $(TOP_BUILD)/cts
	HOLD_ODB=$(TOP_RESULTS)/4_1_cts.odb HOLD_SDC=$(TOP_CONSTRAINTS)_shift.sdc HOLD_LIBERTY_SLOW="$(TOP_LIBERTY)" \
		HOLD_LIBERTY_FAST="$(TOP_LIBERTY_FAST)" HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN) DONT_USE_CELLS="$(LANE_DONT_USE)" \
		FLOW_HOME=$(FLOW_HOME) $(TOP_BACK_RUN) flow/spmv/shift_hold.tcl > $(TOP_BUILD)/cts/shift_hold.log 2>&1 \
		|| (tail $(TOP_BUILD)/cts/shift_hold.log; exit 1)
	grep "^shift hold" $(TOP_BUILD)/cts/shift_hold.log
	$(TOP_BACK_ORFS) do-4_cts
	$(call top_export,cts,4_cts)
	$(call top_corners,cts,4_cts,placement)

top-cts: $(TOP_BUILD)/cts/spmv.def

# $(call top_extract,STAGE,RESULT): parasitics of a routed stage's database, in STAGE/spmv.spef.
define top_extract
	EXTRACT_ODB=$(TOP_RESULTS)/$(2).odb EXTRACT_SPEF=$(TOP_BUILD)/$(1)/spmv.spef FLOW_HOME=$(FLOW_HOME) \
		$(TOP_BACK_RUN) flow/spmv/extract.tcl > $(TOP_BUILD)/$(1)/extract.log 2>&1 \
		|| (tail $(TOP_BUILD)/$(1)/extract.log; exit 1)
endef

# ROUTING
# Global and detailed route, then filler cells in every gap of the rows.
TOP_ROUTE_INPUTS := $(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG_FILES) flow/spmv/route_layers.tcl flow/spmv/extract.tcl \
	flow/spmv/report_corners.tcl

$(TOP_BUILD)/route.sha: $(TOP_BUILD)/cts/spmv.def FORCE
	@[ -f $(TOP_RESULTS)/5_route.odb ] || rm -f $@
	@$(STAMP) $@ $(TOP_ROUTE_INPUTS)

$(TOP_BUILD)/route/spmv.def: $(TOP_BUILD)/route.sha
	rm -f $(TOP_RESULTS)/5_* $(TOP_BUILD)/route/*
	$(TOP_BACK_ORFS) do-5_1_grt
	$(TOP_BACK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_export,route,5_route)
	$(call top_extract,route,5_route)
	$(call top_corners,route,5_route,$(TOP_BUILD)/route/spmv.spef)

top-route: $(TOP_BUILD)/route/spmv.def

# GDS
# The final report writes the database and the DEF before its extraction, and KLayout merges the cells' and the
# eight lanes' layouts into the DEF.
TOP_LANE_GDS = $(LANE_FINAL)/spmv_lane.gds
LANE_FINAL ?= $(BUILD)/spmv_lane/final

$(TOP_BUILD)/final/spmv.gds: $(TOP_BUILD)/route/spmv.def $(TOP_LANE_GDS) flow/spmv/final_layers.tcl
	rm -f $(TOP_RESULTS)/6_* $(TOP_BUILD)/final/*
	$(TOP_BACK_ORFS) LANE_FINAL=$(abspath $(LANE_FINAL)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_BACK_ORFS) LANE_FINAL=$(abspath $(LANE_FINAL)) do-gds
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $(@D)/spmv.def
	cp $(TOP_RESULTS)/6_final.v $(@D)/spmv.v
	cp $(TOP_RESULTS)/6_final.gds $@

top-gds: $(TOP_BUILD)/final/spmv.gds

# FLAT TIMING
# Both levels' routed netlists and parasitics, the lanes' SPEF once for each copy, in each mode at the slow and
# the fast corner. Each session fails on a missing input or a negative slack, and the target fails if any did.
TOP_FLAT := $(TOP_BUILD)/flat
TOP_KIT_MEMORIES := $(LANE_LIB)/fakeram_256x64.lib $(LANE_LIB)/fakeram7_256x32.lib

top-flat: $(TOP_BUILD)/final/spmv.gds
	rm -rf $(TOP_FLAT)
	mkdir -p $(TOP_FLAT)
	EXTRACT_ODB=$(TOP_RESULTS)/6_final.odb EXTRACT_SPEF=$(TOP_FLAT)/spmv.spef EXTRACT_NETLIST=$(TOP_FLAT)/spmv.v \
		FLOW_HOME=$(FLOW_HOME) $(TOP_BACK_RUN) flow/spmv/extract.tcl > $(TOP_FLAT)/extract.log 2>&1 \
		|| (tail $(TOP_FLAT)/extract.log; exit 1)
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    liberty="$(filter-out %/spmv_lane_slow.lib,$(TOP_LIBERTY))"; \
	    [ $$corner = fast ] && liberty="$(filter-out %/spmv_lane_fast.lib,$(TOP_LIBERTY_FAST))"; \
	    FLAT_LIBERTY="$$liberty $(TOP_KIT_MEMORIES)" FLAT_SDC=$(TOP_CONSTRAINTS)_$$mode.sdc \
	      FLAT_TOP_NETLIST=$(TOP_FLAT)/spmv.v FLAT_TOP_SPEF=$(TOP_FLAT)/spmv.spef \
	      FLAT_LANE_NETLIST=$(LANE_VIEWS)/spmv_lane.v FLAT_LANE_SPEF=$(LANE_VIEWS)/spmv_lane_$$corner.spef \
	      FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      $(TOP_BACK_RUN) flow/spmv/flat_timing.tcl > $(TOP_FLAT)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h "^FLAT" $(TOP_FLAT)/flat_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# CLOCK ACROSS THE LEVELS
# The final top, extracted as for the flat timing, with the lanes' routed netlist and SPEF, at the slow and the
# fast corner in the functional mode. Each lane's registers must stay within TOP_CLOCK_OFFSET (ps) of the
# mean arrival of the top's registers (Clocking, Clock across the levels). A missing input, an unclocked
# register or a session that stops fails the target.
TOP_CLOCK_LEVELS ?= $(TOP_BUILD)/clock_levels
TOP_CLOCK_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_CLOCK_OFFSET ?= 50

.PHONY: check-clock-levels
check-clock-levels: $(TOP_CLOCK_ODB) $(LANE_VIEWS)/spmv_lane.v $(LANE_VIEWS)/spmv_lane_slow.spef \
		$(LANE_VIEWS)/spmv_lane_fast.spef
	rm -rf $(TOP_CLOCK_LEVELS)
	mkdir -p $(TOP_CLOCK_LEVELS)
	EXTRACT_ODB=$(TOP_CLOCK_ODB) EXTRACT_SPEF=$(TOP_CLOCK_LEVELS)/spmv.spef \
		EXTRACT_NETLIST=$(TOP_CLOCK_LEVELS)/spmv.v FLOW_HOME=$(FLOW_HOME) $(TOP_LAYOUT_RUN) flow/spmv/extract.tcl \
		> $(TOP_CLOCK_LEVELS)/extract.log 2>&1 || (tail $(TOP_CLOCK_LEVELS)/extract.log; exit 1)
	status=0; \
	for corner in slow fast; do \
	  liberty="$(filter-out %/spmv_lane_slow.lib,$(TOP_LIBERTY))"; \
	  [ $$corner = fast ] && liberty="$(filter-out %/spmv_lane_fast.lib,$(TOP_LIBERTY_FAST))"; \
	  CLOCK_LIBERTY="$$liberty $(TOP_KIT_MEMORIES)" CLOCK_SDC=$(TOP_CONSTRAINTS)_func.sdc \
	    CLOCK_TOP_NETLIST=$(TOP_CLOCK_LEVELS)/spmv.v CLOCK_TOP_SPEF=$(TOP_CLOCK_LEVELS)/spmv.spef \
	    CLOCK_LANE_NETLIST=$(LANE_VIEWS)/spmv_lane.v CLOCK_LANE_SPEF=$(LANE_VIEWS)/spmv_lane_$$corner.spef \
	    CLOCK_CORNER=$$corner CLOCK_OFFSET_LIMIT=$(TOP_CLOCK_OFFSET) \
	    $(TOP_LAYOUT_RUN) flow/spmv/clock_levels.tcl > $(TOP_CLOCK_LEVELS)/clock_$$corner.log 2>&1 || status=1; \
	  grep -h "^CLOCK" $(TOP_CLOCK_LEVELS)/clock_$$corner.log || status=1; \
	done; \
	exit $$status

# FINAL
top-final: top-gds top-flat
