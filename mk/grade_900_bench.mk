# PLANTED FAULTS ON THE GRADE
# Release 1.1's five faults and release 1.3's old response enable, each on a copy of the grade's sources, with
# the grade's bench at the grade's period. Each fault must fail the bench, and every failed run must fail first
# on the message that the fault calls for. The old enable shows only in the crossing check, as in release 1.3.
GRADE_FAULTS_BUILD = $(GRADE_BUILD)/faults
GRADE_FAULTS ?= failed_counts_passes count_while_high presetn_clears not_decoded failed_late old_response_enable
GRADE_FAULTS_PERIOD_NS ?= 1.111
GRADE_FAULTS_DESIGN := designs/spmv_900.json

GRADE_FAULT_PATCH_failed_counts_passes ?= eco/faults/failed_counts_passes.patch
GRADE_FAULT_PATCH_count_while_high ?= eco/faults/count_while_high.patch
GRADE_FAULT_PATCH_presetn_clears ?= eco/faults/presetn_clears.patch
GRADE_FAULT_PATCH_not_decoded ?= eco/faults/not_decoded.patch
GRADE_FAULT_PATCH_failed_late ?= eco/faults/failed_late.patch
GRADE_FAULT_PATCH_old_response_enable ?= $(OLD_ENABLE_PATCH)

GRADE_FAULT_REASON_failed_counts_passes = CHECKS: register 0x048 reads
GRADE_FAULT_REASON_count_while_high = CHECKS: register 0x048 reads
GRADE_FAULT_REASON_presetn_clears = CHECKS after presetn
GRADE_FAULT_REASON_not_decoded = CHECKS: register 0x048 reads
GRADE_FAULT_REASON_failed_late = end of check, CHECKS read
GRADE_FAULT_REASON_old_response_enable = $(OLD_ENABLE_MESSAGE)

grade_design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(GRADE_FAULTS_DESIGN)'))['files']))")

.PHONY: check-grade-faults

# A run that passes is allowed, since each fault touches only some runs.
check-grade-fault-%: $(GRADE_SRC)/sources.done
	@test -n "$(GRADE_FAULT_REASON_$*)" || (echo "FAIL $*: no such fault"; exit 1)
	@test -z "$(filter-out $(GRADE_SRC)/%,$(grade_design_files))" || \
	  (echo "FAIL design files outside $(GRADE_SRC): $(filter-out $(GRADE_SRC)/%,$(grade_design_files))"; exit 1)
	rm -rf $(GRADE_FAULTS_BUILD)/$*
	mkdir -p $(GRADE_FAULTS_BUILD)/$*
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_FAULTS_BUILD)/$*/
	patch -p1 -s -d $(GRADE_FAULTS_BUILD)/$* < $(GRADE_FAULT_PATCH_$*)
	@if $(MAKE) --no-print-directory bench BENCH_DESIGN=$(GRADE_FAULTS_DESIGN) BENCH_DIR=$(GRADE_FAULTS_BUILD)/$*/bench \
	    BENCH_JOBS=$(BENCH_JOBS) BENCH_PERIOD_NS=$(GRADE_FAULTS_PERIOD_NS) \
	    BENCH_DESIGN_FILES="$(patsubst $(GRADE_SRC)/%,$(GRADE_FAULTS_BUILD)/$*/%,$(grade_design_files))" \
	    > $(GRADE_FAULTS_BUILD)/$*/bench.log 2>&1; then \
	  echo "FAIL $*: the bench passes with the fault"; exit 1; \
	fi
	@failed=0; \
	for log in $(GRADE_FAULTS_BUILD)/$*/bench/verilator/logs/*.log; do \
	  test -f "$$log" || continue; \
	  if grep -q '^BENCH PASS$$' "$$log" && ! grep -q 'BENCH FAIL' "$$log"; then continue; fi; \
	  first=$$(grep -m1 -E 'BENCH FAIL|%Error' "$$log"); \
	  case "$$first" in \
	    *"$(GRADE_FAULT_REASON_$*)"*) failed=$$((failed + 1));; \
	    *) echo "FAIL $*: $$log fails first on: $$first"; exit 1;; \
	  esac; \
	done; \
	if [ $$failed -eq 0 ]; then echo "FAIL $*: no run failed"; tail -5 $(GRADE_FAULTS_BUILD)/$*/bench.log; exit 1; fi; \
	echo "PASS $*: $$failed failed runs, each first on \"$(GRADE_FAULT_REASON_$*)\""

check-grade-faults:
	@status=0; \
	for fault in $(GRADE_FAULTS); do \
	  $(MAKE) --no-print-directory check-grade-fault-$$fault || status=1; \
	done; \
	exit $$status

# CI
# The grade's copy, then the bench of both levels, and mutants and coverage on the strip. The strip runs even
# when the lane fails, so that one landing shows both.
.PHONY: ci-function-900
ci-function-900:
	$(MAKE) --no-print-directory grade-sources
	status=0; \
	signoff run signoff/spmv_lane_900.toml --only lock,design,bench -j $(CI_THREADS) \
		--out $(BUILD)/signoff/ci_lane_900 || status=1; \
	signoff run signoff/spmv_900.toml --only lock,design,bench,mutants,coverage -j $(CI_THREADS) \
		--out $(BUILD)/signoff/ci_spmv_900 || status=1; \
	exit $$status
