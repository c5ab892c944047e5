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
