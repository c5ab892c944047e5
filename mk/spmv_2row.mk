# Release 3.0: the two-row derivative of the 900 MHz grade. The grade's lane is taken as it is, and only the top is
# laid out again. Its sources are the grade's with the derivative's wiring patch, in a build folder of its own.

TWO_ROW_BUILD ?= $(BUILD)/spmv_2row
TWO_ROW_SRC = $(TWO_ROW_BUILD)/src
TWO_ROW_RTL_PATCHES := $(sort $(wildcard eco/release_3_0/rtl/*.patch))

.PHONY: 2row-sources

# PATCHED SOURCES
$(TWO_ROW_SRC)/sources.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ rtl tb $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(FIX_RTL_PATCHES) $(FIX_TB_PATCHES) \
		$(GRADE_RTL_PATCHES) $(GRADE_TB_PATCHES) $(TWO_ROW_RTL_PATCHES)

$(TWO_ROW_SRC)/sources.done: $(TWO_ROW_SRC)/sources.sha
	rm -rf $(TWO_ROW_SRC)/rtl $(TWO_ROW_SRC)/tb
	cp -r rtl tb $(TWO_ROW_SRC)/
	for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(FIX_RTL_PATCHES) $(FIX_TB_PATCHES) \
	    $(GRADE_RTL_PATCHES) $(GRADE_TB_PATCHES) $(TWO_ROW_RTL_PATCHES); do \
	  patch -p1 -s -d $(TWO_ROW_SRC) < $$patch || exit 1; \
	done
	touch $@

2row-sources: $(TWO_ROW_SRC)/sources.done
