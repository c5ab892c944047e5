# Release 2.0: the 900 MHz grade of both levels, implemented again from synthesis on release 1.0's outlines and
# pins. Its RTL and testbench are release 1.3's, copied with the patches of 1.1 and 1.3 and then the grade's own,
# into a build folder that no other release reads.

GRADE_BUILD ?= $(BUILD)/grade_900
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_RTL_PATCHES := $(sort $(wildcard eco/release_2_0/rtl/*.patch))
GRADE_TB_PATCHES := $(sort $(wildcard eco/release_2_0/tb/*.patch))

.PHONY: grade-sources

# PATCHED SOURCES
$(GRADE_SRC)/sources.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ rtl tb $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(FIX_RTL_PATCHES) $(FIX_TB_PATCHES) \
		$(GRADE_RTL_PATCHES) $(GRADE_TB_PATCHES)

$(GRADE_SRC)/sources.done: $(GRADE_SRC)/sources.sha
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(FIX_RTL_PATCHES) $(FIX_TB_PATCHES) \
	    $(GRADE_RTL_PATCHES) $(GRADE_TB_PATCHES); do \
	  patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	touch $@

grade-sources: $(GRADE_SRC)/sources.done
