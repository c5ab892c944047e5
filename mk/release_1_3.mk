# Release 1.3: the APB response gate's enable fixed in metal alone on release 1.2's strip. The RTL and testbench
# changes are patches in eco/release_1_3/, applied to a copy that already carries release 1.1's patches. The copy
# lives in build/eco3, since build/eco belongs to release 1.1 and its synthesis stamp covers it.

FIX_BUILD := $(BUILD)/eco3
FIX_RTL_PATCHES := $(sort $(wildcard eco/release_1_3/rtl/*.patch))
FIX_TB_PATCHES := $(sort $(wildcard eco/release_1_3/tb/*.patch))

.PHONY: fix-sources fix-synth

# PATCHED SOURCES
$(FIX_BUILD)/sources.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ rtl tb $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(FIX_RTL_PATCHES) $(FIX_TB_PATCHES)

$(FIX_BUILD)/sources.done: $(FIX_BUILD)/sources.sha
	rm -rf $(FIX_BUILD)/rtl $(FIX_BUILD)/tb
	cp -r rtl tb $(FIX_BUILD)/
	for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(FIX_RTL_PATCHES) $(FIX_TB_PATCHES); do \
	  patch -p1 -s -d $(FIX_BUILD) < $$patch || exit 1; \
	done
	touch $@

fix-sources: $(FIX_BUILD)/sources.done

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as release 1.1's synthesis. Sign-off's equiv check compares the routed strip with
# this netlist, which is never placed.
FIX_SOURCES = $(patsubst rtl/%,$(FIX_BUILD)/rtl/%,$(TOP_SOURCES))

$(FIX_BUILD)/synth/inputs.sha: $(FIX_BUILD)/sources.done FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FIX_SOURCES) $(TOP_SDC) $(TOP_LANE_LIB) $(TOP_LANE_LEF) tools/synth.tcl tools/tools.mk \
		--value "$(TOP_LIBERTY)" --value "$(LANE_DONT_USE)"

$(FIX_BUILD)/synth/spmv.v: $(FIX_BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/reports
	mkdir -p $(@D)/stages $(@D)/reports
	SYNTH_THREADS=$(TOP_THREADS) SYNTH_TOP=spmv SYNTH_SOURCES="$(FIX_SOURCES)" \
	SYNTH_LIBERTY="$(TOP_LIBERTY)" SYNTH_TECH_LEF=$(LANE_TECH_LEF) SYNTH_CELL_LEFS="$(TOP_CELL_LEFS)" \
	SYNTH_DONT_USE="$(LANE_DONT_USE)" SYNTH_PORT_BUFFER=BUFx2_ASAP7_75t_L \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_SDC=constraints/spmv_func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(@D)/stages SYNTH_REPORTS=$(@D)/reports SYNTH_NETLIST=$@.tmp \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	mv $@.tmp $@
	$(SYNTH_SUMMARY) $(@D)/synth.log

fix-synth: $(FIX_BUILD)/synth/spmv.v

# LAYOUT
# mk/metal_fix.mk builds the fixed strip in the flow's eco3 variant. The lane is release 1.2's.
FIX_STRIP_ODB = $(FIX_STRIP_RESULTS)/6_final.odb
FIX_CHECKS_BUILD = $(FIX_BUILD)/checks

# HAND-OFF VIEWS OF RELEASE 1.3
# The strip's views from the fixed database beside release 1.2's lane views, then read back. The strip's abstract
# must equal release 1.0's and the lane's folder release 1.2's, since the fix moves no pin, edge or cell.
FIX_VIEWS := $(FIX_BUILD)/views

.PHONY: fix-views fix-views-write
$(FIX_VIEWS)/spmv.lef: $(FIX_STRIP)/final/spmv.gds $(BUILD)/eco2/views/spmv.lef flow/spmv/views.tcl \
		flow/scripts/handoff_sdc.tcl $(TOP_SDC)
	rm -rf $(FIX_VIEWS)
	mkdir -p $(FIX_VIEWS)
	sed -e '/^source constraints\/spmv_ports.sdc/{r constraints/spmv_ports.sdc' -e 'd}' \
		constraints/spmv_func.sdc | sed '/^set_driving_cell/d' > $(FIX_VIEWS)/spmv_views.sdc
	for corner in fast typical slow; do \
	  liberty="$(SPARE_TOP_LIBERTY) $(TOP_KIT_MEMORIES)"; \
	  [ $$corner = fast ] && liberty="$(SPARE_TOP_LIBERTY_FAST) $(TOP_KIT_MEMORIES)"; \
	  [ $$corner = typical ] && liberty="$(SPARE_TOP_LIBERTY_TYPICAL) $(TOP_KIT_MEMORIES)"; \
	  VIEW_ODB=$(FIX_STRIP_ODB) VIEW_SDC=$(FIX_VIEWS)/spmv_views.sdc VIEW_LIBERTY="$$liberty" \
	    VIEW_CORNER=$$corner VIEW_DIR=$(FIX_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	    $(TOP_BACK_RUN) flow/spmv/views.tcl > $(FIX_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail $(FIX_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	rm $(FIX_VIEWS)/spmv_views.sdc
	cp $(FIX_STRIP)/final/spmv.gds $(FIX_VIEWS)/spmv.gds
	cp -r $(SPARE_VIEWS)/spmv_lane $(FIX_VIEWS)/spmv_lane
	for mode in func shift; do \
	  HANDOFF_LIBERTY="$(SPARE_TOP_LIBERTY) $(TOP_KIT_MEMORIES)" HANDOFF_ODB=$(FIX_STRIP_ODB) \
	    HANDOFF_SPEF=$(FIX_VIEWS)/spmv_slow.spef HANDOFF_CORNER=slow HANDOFF_SDC=constraints/spmv_$$mode.sdc \
	    HANDOFF_OUT=$(FIX_VIEWS)/spmv_$$mode.sdc $(TOP_BACK_RUN) flow/scripts/handoff_sdc.tcl \
	    > $(FIX_VIEWS)/handoff_spmv_$$mode.log 2>&1 || { tail $(FIX_VIEWS)/handoff_spmv_$$mode.log; exit 1; }; \
	done
	! grep -lE "^ *source|at_mean_arrival" $(FIX_VIEWS)/spmv_*.sdc

fix-views-write: $(FIX_VIEWS)/spmv.lef

# The read-back, then each file that integration may keep, against release 1.2's.
fix-views: fix-views-write
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(FIX_VIEWS)
	cmp $(VIEWS_DIR)/spmv.lef $(FIX_VIEWS)/spmv.lef
	diff -r $(SPARE_VIEWS)/spmv_lane $(FIX_VIEWS)/spmv_lane
	for file in spmv_func.sdc spmv_shift.sdc spmv.v spmv_slow.lib spmv_typical.lib spmv_fast.lib; do \
	  cmp -s $(SPARE_VIEWS)/$$file $(FIX_VIEWS)/$$file && echo "same as 1.2: $$file" || echo "differs from 1.2: $$file"; \
	done

# PROJECT CHECKS ON RELEASE 1.3
# The checks that release 1.2 passed, on the fixed strip with the 1.2 lane and release 1.3's RTL and testbench,
# each in a folder of its own under build/eco3/checks. The lane does not change, so its scan, targets and leaf hold
# checks are release 1.2's own targets. Like those, the checks read built files and start no layout run.
FIX_CHECKS := fix-changes fix-timing fix-check-xprop spare-check-scan-lane fix-check-scan-spmv fix-check-scan-faults spare-targets-lane \
	fix-targets-spmv fix-flat fix-clock-levels fix-flat-sim spare-leaf-hold-lane fix-leaf-hold-spmv fix-views

.PHONY: fix-checks $(FIX_CHECKS)

fix-check-xprop: $(FIX_BUILD)/sources.done
	$(MAKE) --no-print-directory check-xprop CHECKS_BUILD=$(FIX_CHECKS_BUILD) BENCH_DESIGN=designs/spmv_eco3.json

fix-check-scan-spmv:
	$(call spare_inputs,$(SPARE_LANE)/final/spmv_lane.v $(FIX_STRIP)/final/spmv.v)
	$(MAKE) --no-print-directory check-scan-spmv CHECKS_BUILD=$(FIX_CHECKS_BUILD) \
		TOP_SCAN_NETLISTS="$(SPARE_LANE)/final/spmv_lane.v $(FIX_STRIP)/final/spmv.v"

fix-check-scan-faults:
	$(call spare_inputs,$(SPARE_LANE)/final/spmv_lane.v $(FIX_STRIP)/final/spmv.v)
	$(MAKE) --no-print-directory check-scan-faults CHECKS_BUILD=$(FIX_CHECKS_BUILD) \
		LANE_SCAN_NETLISTS=$(SPARE_LANE)/final/spmv_lane.v \
		TOP_SCAN_NETLISTS="$(SPARE_LANE)/final/spmv_lane.v $(FIX_STRIP)/final/spmv.v"

fix-targets-spmv:
	@mkdir -p $(FIX_CHECKS_BUILD)/targets_spmv
	$(MAKE) --no-print-directory check-targets-spmv TOP_TARGET_DEF=$(FIX_STRIP)/final/spmv.def \
		TOP_TARGET_LANE_DEF=$(SPARE_LANE)/final/spmv_lane.def \
		LANE_VIEWS=$(SPARE_LANE_VIEWS) > $(FIX_CHECKS_BUILD)/targets_spmv/check.log 2>&1; \
		status=$$?; cat $(FIX_CHECKS_BUILD)/targets_spmv/check.log; exit $$status

# The sweep of rst_n across a served read runs in the core_reset run, on the flat netlist too.
fix-flat-sim: $(FIX_BUILD)/sources.done
	$(call spare_inputs,$(FIX_STRIP)/final/spmv.v $(SPARE_LANE)/final/spmv_lane.v)
	$(MAKE) --no-print-directory flat-sim BENCH_DESIGN=designs/spmv_eco3.json \
		FLAT_SIM_DIR=$(FIX_CHECKS_BUILD)/flat_sim FLAT_TOP_NETLIST=$(FIX_STRIP)/final/spmv.v \
		FLAT_LANE_NETLIST=$(SPARE_LANE)/final/spmv_lane.v \
		FLAT_SIM_TESTS="+test=roundtrip +test=workload +test=core_reset"

# FLAT TIMING
FIX_FLAT = $(FIX_CHECKS_BUILD)/flat

fix-flat:
	$(call spare_inputs,$(FIX_STRIP_ODB) $(SPARE_LANE_VIEWS)/spmv_lane.v)
	rm -rf $(FIX_FLAT)
	mkdir -p $(FIX_FLAT)
	EXTRACT_ODB=$(FIX_STRIP_ODB) EXTRACT_SPEF=$(FIX_FLAT)/spmv.spef EXTRACT_NETLIST=$(FIX_FLAT)/spmv.v \
		FLOW_HOME=$(FLOW_HOME) $(TOP_BACK_RUN) flow/spmv/extract.tcl > $(FIX_FLAT)/extract.log 2>&1 \
		|| (tail $(FIX_FLAT)/extract.log; exit 1)
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    liberty="$(filter-out %/spmv_lane_slow.lib,$(SPARE_TOP_LIBERTY))"; \
	    [ $$corner = fast ] && liberty="$(filter-out %/spmv_lane_fast.lib,$(SPARE_TOP_LIBERTY_FAST))"; \
	    FLAT_LIBERTY="$$liberty $(TOP_KIT_MEMORIES)" FLAT_SDC=constraints/spmv_$$mode.sdc \
	      FLAT_TOP_NETLIST=$(FIX_FLAT)/spmv.v FLAT_TOP_SPEF=$(FIX_FLAT)/spmv.spef \
	      FLAT_LANE_NETLIST=$(SPARE_LANE_VIEWS)/spmv_lane.v FLAT_LANE_SPEF=$(SPARE_LANE_VIEWS)/spmv_lane_$$corner.spef \
	      FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      $(TOP_BACK_RUN) flow/spmv/flat_timing.tcl > $(FIX_FLAT)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h "^FLAT" $(FIX_FLAT)/flat_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# CLOCK ACROSS THE LEVELS
# The fix adds no register, so every level must count exactly the registers of release 1.2.
FIX_CLOCK_START = $(FIX_CHECKS_BUILD)/clock_levels_start
FIX_CLOCK = $(FIX_CHECKS_BUILD)/clock_levels

fix-clock-levels:
	$(call spare_inputs,$(SPARE_STRIP_ODB) $(FIX_STRIP_ODB))
	status=0; \
	$(MAKE) --no-print-directory check-clock-levels TOP_CLOCK_ODB=$(SPARE_STRIP_ODB) \
		LANE_VIEWS=$(SPARE_LANE_VIEWS) TOP_CLOCK_LEVELS=$(FIX_CLOCK_START) || status=1; \
	$(MAKE) --no-print-directory check-clock-levels TOP_CLOCK_ODB=$(FIX_STRIP_ODB) \
		LANE_VIEWS=$(SPARE_LANE_VIEWS) TOP_CLOCK_LEVELS=$(FIX_CLOCK) || status=1; \
	for corner in slow fast; do \
	  awk -v corner=$$corner ' \
	    $$1 == "CLOCK" && $$2 == corner && $$4 == "registers" { \
	      release = FILENAME == ARGV[1] ? 1 : 2; \
	      if (!($$3 in seen)) { seen[$$3]; order[++levels] = $$3 } \
	      count[release, $$3] = $$5 \
	    } \
	    END { \
	      failed = levels != 9; \
	      for (i = 1; i <= levels; i++) { \
	        name = order[i]; \
	        ok = ((1, name) in count) && ((2, name) in count) && count[2, name] == count[1, name]; \
	        printf "CLOCK %-5s %-7s registers %5s at 1.2, %5s at 1.3: %s\n", corner, name, \
	          count[1, name], count[2, name], ok ? "ok" : "the count differs"; \
	        failed += !ok \
	      } \
	      if (levels != 9) printf "CLOCK %-5s %d levels of registers found, not 9\n", corner, levels; \
	      exit failed ? 1 : 0 \
	    }' $(FIX_CLOCK_START)/clock_$$corner.log $(FIX_CLOCK)/clock_$$corner.log || status=1; \
	done; \
	exit $$status

# HOLD ON THE SPARE FLOPS' LEAVES
# Release 1.2's bound, on the fixed strip against the same start (release 1.1), since the fix leaves the tree and
# the spare flops as they are.
SPARE_HOLD_fix_RUN = $(TOP_BACK_RUN)
SPARE_HOLD_fix_EXTRACT := flow/spmv/extract.tcl
SPARE_HOLD_fix_SDC := constraints/spmv
SPARE_HOLD_fix_CHANGES = $(SPARE_STRIP_CHANGES)
SPARE_HOLD_fix_START_ODB = $(ECO_FINAL_ODB)
SPARE_HOLD_fix_START_slow = $(TOP_LIBERTY)
SPARE_HOLD_fix_START_fast = $(TOP_LIBERTY_FAST)
SPARE_HOLD_fix_ODB = $(FIX_STRIP_ODB)
SPARE_HOLD_fix_slow = $(SPARE_TOP_LIBERTY)
SPARE_HOLD_fix_fast = $(SPARE_TOP_LIBERTY_FAST)

fix-leaf-hold-spmv:
	$(call leaf_hold,fix,$(FIX_CHECKS_BUILD)/leaf_hold_spmv)

fix-checks:
	status=0; \
	for check in $(FIX_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# PICTURE
# doc/images/fix_enable.png, the shapes that the fix removed (red) and added (green) over the fixed strip's M1 to
# M3, from both releases' GDS by flow/scripts/fix_picture.py, and committed with it.
FIX_PICTURE_DIR = $(FIX_BUILD)/picture

$(FIX_PICTURE_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(SPARE_STRIP)/final/spmv.gds $(FIX_STRIP)/final/spmv.gds flow/scripts/fix_picture.py --value 1.0

doc/images/fix_enable.png: $(FIX_PICTURE_DIR)/inputs.sha
	QT_QPA_PLATFORM=offscreen $(PICTURE_PYTHON) flow/scripts/fix_picture.py --margin 1.0 --before $(SPARE_STRIP)/final/spmv.gds \
		--after $(FIX_STRIP)/final/spmv.gds --png $(FIX_PICTURE_DIR)/fix.png > $(FIX_PICTURE_DIR)/picture.log 2>&1 \
		|| (tail $(FIX_PICTURE_DIR)/picture.log; exit 1)
	grep "^picture:" $(FIX_PICTURE_DIR)/picture.log
	convert $(FIX_PICTURE_DIR)/fix.png -colors 64 -strip $@

.PHONY: fix-picture
fix-picture: doc/images/fix_enable.png
