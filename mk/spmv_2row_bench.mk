# PLANTED FAULTS ON THE DERIVATIVE
# Release 1.1's five faults, release 1.3's old response enable and the two faults of the derivative's wiring, each
# on a copy of the derivative's sources, with the grade's bench at the grade's period. Each fault must fail the
# bench, and every failed run must fail first on the message that the fault calls for. A fault that the runs meet
# at different checks names each of those messages, separated by |.
TWO_ROW_FAULTS_BUILD = $(TWO_ROW_BUILD)/faults
TWO_ROW_FAULTS ?= failed_counts_passes count_while_high presetn_clears not_decoded failed_late old_response_enable \
	west_heads_exchanged head_without_broadcast
TWO_ROW_FAULTS_PERIOD_NS ?= 1.111
TWO_ROW_FAULTS_DESIGN := designs/spmv_2row.json

TWO_ROW_FAULT_PATCH_failed_counts_passes ?= eco/faults/failed_counts_passes.patch
TWO_ROW_FAULT_PATCH_count_while_high ?= eco/faults/count_while_high.patch
TWO_ROW_FAULT_PATCH_presetn_clears ?= eco/faults/presetn_clears.patch
TWO_ROW_FAULT_PATCH_not_decoded ?= eco/faults/not_decoded.patch
TWO_ROW_FAULT_PATCH_failed_late ?= eco/faults/failed_late.patch
TWO_ROW_FAULT_PATCH_old_response_enable ?= $(OLD_ENABLE_PATCH)
TWO_ROW_FAULT_PATCH_west_heads_exchanged ?= eco/release_3_0/faults/west_heads_exchanged.patch
TWO_ROW_FAULT_PATCH_head_without_broadcast ?= eco/release_3_0/faults/head_without_broadcast.patch

TWO_ROW_FAULT_REASON_failed_counts_passes = CHECKS: register 0x048 reads
TWO_ROW_FAULT_REASON_count_while_high = CHECKS: register 0x048 reads
TWO_ROW_FAULT_REASON_presetn_clears = CHECKS after presetn
TWO_ROW_FAULT_REASON_not_decoded = CHECKS: register 0x048 reads
TWO_ROW_FAULT_REASON_failed_late = end of check, CHECKS read
TWO_ROW_FAULT_REASON_old_response_enable = $(OLD_ENABLE_MESSAGE)
TWO_ROW_FAULT_REASON_west_heads_exchanged = chk_pass is 0, expected 1|SUM_Y: register 0x040 reads|result beat 0 (lane 0
TWO_ROW_FAULT_REASON_head_without_broadcast = chk_done did not rise within 40000 cycles of the last x beat

two_row_design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(TWO_ROW_FAULTS_DESIGN)'))['files']))")

.PHONY: check-2row-faults ci-function-2row

# A run that passes is allowed, since each fault touches only some runs.
check-2row-fault-%: $(TWO_ROW_SRC)/sources.done
	@test -n "$(TWO_ROW_FAULT_REASON_$*)" || (echo "FAIL $*: no such fault"; exit 1)
	@test -z "$(filter-out $(TWO_ROW_SRC)/%,$(two_row_design_files))" || \
	  (echo "FAIL design files outside $(TWO_ROW_SRC): $(filter-out $(TWO_ROW_SRC)/%,$(two_row_design_files))"; exit 1)
	rm -rf $(TWO_ROW_FAULTS_BUILD)/$*
	mkdir -p $(TWO_ROW_FAULTS_BUILD)/$*
	cp -r $(TWO_ROW_SRC)/rtl $(TWO_ROW_SRC)/tb $(TWO_ROW_FAULTS_BUILD)/$*/
	patch -p1 -s -d $(TWO_ROW_FAULTS_BUILD)/$* < $(TWO_ROW_FAULT_PATCH_$*)
	@if $(MAKE) --no-print-directory bench BENCH_DESIGN=$(TWO_ROW_FAULTS_DESIGN) \
	    BENCH_DIR=$(TWO_ROW_FAULTS_BUILD)/$*/bench BENCH_JOBS=$(BENCH_JOBS) BENCH_PERIOD_NS=$(TWO_ROW_FAULTS_PERIOD_NS) \
	    BENCH_DESIGN_FILES="$(patsubst $(TWO_ROW_SRC)/%,$(TWO_ROW_FAULTS_BUILD)/$*/%,$(two_row_design_files))" \
	    > $(TWO_ROW_FAULTS_BUILD)/$*/bench.log 2>&1; then \
	  echo "FAIL $*: the bench passes with the fault"; exit 1; \
	fi
	@failed=0; \
	for log in $(TWO_ROW_FAULTS_BUILD)/$*/bench/verilator/logs/*.log; do \
	  test -f "$$log" || continue; \
	  if grep -q '^BENCH PASS$$' "$$log" && ! grep -q 'BENCH FAIL' "$$log"; then continue; fi; \
	  first=$$(grep -m1 -E 'BENCH FAIL|%Error' "$$log"); \
	  matched=0; \
	  messages='$(TWO_ROW_FAULT_REASON_$*)'; \
	  while [ -n "$$messages" ]; do \
	    message=$${messages%%|*}; \
	    case "$$first" in *"$$message"*) matched=1;; esac; \
	    case "$$messages" in *"|"*) messages=$${messages#*|};; *) messages=;; esac; \
	  done; \
	  if [ $$matched -eq 0 ]; then echo "FAIL $*: $$log fails first on: $$first"; exit 1; fi; \
	  failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "FAIL $*: no run failed"; tail -5 $(TWO_ROW_FAULTS_BUILD)/$*/bench.log; exit 1; fi; \
	echo "PASS $*: $$failed failed runs, each first on \"$(TWO_ROW_FAULT_REASON_$*)\""

check-2row-faults:
	@status=0; \
	for fault in $(TWO_ROW_FAULTS); do \
	  $(MAKE) --no-print-directory check-2row-fault-$$fault || status=1; \
	done; \
	exit $$status

# CI
# The derivative's copy, then its bench, mutants and coverage. The lane is the grade's, which ci-function-900
# already runs.
ci-function-2row:
	$(MAKE) --no-print-directory 2row-sources
	signoff run signoff/spmv_2row.toml --only lock,design,bench,mutants,coverage -j $(CI_THREADS) \
		--out $(BUILD)/signoff/ci_spmv_2row
