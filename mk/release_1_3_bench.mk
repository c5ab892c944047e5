# OLD RESPONSE ENABLE
# Release 1.3's testbench on its own sources with the response gate's enable of releases 1.0 to 1.2. The
# crossing check must fail and nothing else may. Port-level checks cannot see this fault, since the simulation
# has no delays.
OLD_ENABLE_BUILD := $(FIX_BUILD)/old_enable
OLD_ENABLE_PATCH := eco/release_1_3/faults/old_response_enable.patch
OLD_ENABLE_DESIGN := designs/spmv_eco3.json
OLD_ENABLE_MESSAGE := response_data changed between the acknowledge and the capture

.PHONY: check-old-response-enable

$(OLD_ENABLE_BUILD)/sources.sha: $(FIX_BUILD)/sources.done FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FIX_BUILD)/sources.sha $(OLD_ENABLE_PATCH)

$(OLD_ENABLE_BUILD)/sources.done: $(OLD_ENABLE_BUILD)/sources.sha
	rm -rf $(@D)/rtl $(@D)/tb
	cp -r $(FIX_BUILD)/rtl $(FIX_BUILD)/tb $(@D)/
	patch -p1 -s -d $(@D) < $(OLD_ENABLE_PATCH)
	touch $@

old_enable_design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(OLD_ENABLE_DESIGN)'))['files']))")

# The runs are those of sign-off's bench check, where the first crossing failure ends a run. Every failed run
# must end on the crossing check's message, and no run may print BENCH FAIL.
check-old-response-enable: $(OLD_ENABLE_BUILD)/sources.done
	@test -z "$(filter-out build/eco3/%,$(old_enable_design_files))" || \
	  (echo "design files outside build/eco3: $(filter-out build/eco3/%,$(old_enable_design_files))"; exit 1)
	rm -rf $(OLD_ENABLE_BUILD)/bench
	@if $(MAKE) --no-print-directory bench BENCH_DESIGN=$(OLD_ENABLE_DESIGN) BENCH_DIR=$(OLD_ENABLE_BUILD)/bench \
	    BENCH_JOBS=$(BENCH_JOBS) \
	    BENCH_DESIGN_FILES="$(patsubst build/eco3/%,$(OLD_ENABLE_BUILD)/%,$(old_enable_design_files))"; then \
	  echo "FAIL the bench passes with the old response enable"; exit 1; \
	fi
	@failed=0; \
	for log in $(OLD_ENABLE_BUILD)/bench/*/logs/*.log; do \
	  if grep -q 'BENCH FAIL' $$log; then echo "FAIL $$log: $$(grep -m1 'BENCH FAIL' $$log)"; exit 1; fi; \
	  if grep -q '^BENCH PASS$$' $$log; then continue; fi; \
	  grep -q "$(OLD_ENABLE_MESSAGE)" $$log || (echo "FAIL $$log: failed without the crossing check's message"; exit 1) \
	    || exit 1; \
	  failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "FAIL no run failed on the crossing check"; exit 1; fi; \
	echo "PASS old response enable: $$failed failed runs, each on the crossing check, and the others pass"
