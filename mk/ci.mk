# CI: four chains of steps run side by side, each step after the one before it in its chain, and the run ends
# with one summary line. Each step records its verdict. The chains share no build folder: the function checks, the
# older releases' function checks, release 1.0's layout steps, and the grade's layout steps with the derivative's,
# which read the grade lane's views. The patched source copies are written first, since chains of both kinds read
# them.

CI_CHAIN_1 ?= ci-function-900 ci-function-2row
CI_CHAIN_2 ?= ci-model ci-shift-entry ci-function-spmv ci-function-eco1 ci-function-eco3 ci-function-lane ci-lock-eco2
CI_CHAIN_3 ?= ci-lane-flow ci-checks ci-early-lane ci-early-spmv
CI_CHAIN_4 ?= ci-lane-flow-900 ci-early-lane-900 ci-early-spmv-900 ci-floorplan-2row ci-early-2row
CI_STEPS = $(CI_CHAIN_1) $(CI_CHAIN_2) $(CI_CHAIN_3) $(CI_CHAIN_4)
CI_RESULTS = $(BUILD)/ci/results
CI_THREADS ?= 4

.PHONY: ci $(CI_STEPS)

ci:
	@rm -rf $(BUILD)/ci
	@mkdir -p $(BUILD)/ci
	$(MAKE) --no-print-directory eco-sources fix-sources grade-sources 2row-sources > $(BUILD)/ci/sources.log 2>&1 \
		|| (tail $(BUILD)/ci/sources.log; exit 1)
	@for chain in "$(CI_CHAIN_1)" "$(CI_CHAIN_2)" "$(CI_CHAIN_3)" "$(CI_CHAIN_4)"; do \
	  ( for step in $$chain; do \
	      start=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	      echo "$$verdict $$step $$(( $$(date +%s) - start )) s" >> $(CI_RESULTS); \
	    done ) & \
	done; \
	wait
	@for step in $(CI_STEPS); do \
	  grep -E "^(PASS|FAIL) $$step " $(CI_RESULTS) || echo "FAIL $$step did not report" | tee -a $(CI_RESULTS); \
	  grep -E "^(PASS|FAIL|SIGNOFF)|passed|failed|TIMING|error" $(BUILD)/ci/$$step.log | tail -12; \
	done
	@echo "$$(grep -c '^PASS' $(CI_RESULTS)) passed, $$(grep -c '^FAIL' $(CI_RESULTS)) failed"
	@! grep -q '^FAIL' $(CI_RESULTS)

# MODEL
ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# SHIFT ENTRY
ci-shift-entry: check-shift-entry check-shift-entry-900 check-shift-entry-2row

# FUNCTION
# Mutants run on every landing since the testbench first passed, coverage since RTL freeze.
ci-function-spmv:
	signoff run signoff/spmv.toml --only lock,design,bench,mutants,coverage -j $(CI_THREADS) --out $(BUILD)/signoff/ci_spmv

# Release 1.1's patched RTL and testbench, and the counter's wrap.
ci-function-eco1:
	$(MAKE) --no-print-directory eco-sources
	signoff run signoff/spmv_eco1.toml --only lock,design,bench -j $(CI_THREADS) --out $(BUILD)/signoff/ci_eco1
	$(MAKE) --no-print-directory check-checks-wrap

# Release 1.3's patched RTL and testbench, and the old response enable, which only the crossing check can catch.
ci-function-eco3:
	$(MAKE) --no-print-directory fix-sources
	signoff run signoff/spmv_eco3.toml --only lock,design,bench -j $(CI_THREADS) --out $(BUILD)/signoff/ci_eco3
	$(MAKE) --no-print-directory check-old-response-enable BENCH_JOBS=$(CI_THREADS)

ci-function-lane:
	signoff run signoff/spmv_lane.toml --only lock,design,bench -j $(CI_THREADS) --out $(BUILD)/signoff/ci_lane

# Release 1.2 changes no RTL and no bench, so its two configurations are held to the lock and to their design
# files. Where the checkout has no limits folder beside it, the lock has nothing to compare and is not applicable,
# and a run that judges nothing fails; the design check reads each configuration's design JSON and its sources.
ci-lock-eco2:
	signoff run signoff/spmv_lane_eco2.toml --only lock,design -j $(CI_THREADS) --out $(BUILD)/signoff/ci_lane_eco2
	signoff run signoff/spmv_eco2.toml --only lock,design -j $(CI_THREADS) --out $(BUILD)/signoff/ci_eco2

# LANE FLOW
# Through global placement, with the constraint, macro, supply and floorplan checks and the equivalence proof.
ci-lane-flow:
	$(MAKE) --no-print-directory lane-ci

# OWN CHECKS
# Scan shift through every chain of the placed lane, and no unknown control output after reset.
ci-checks: ci-lane-flow
	$(MAKE) --no-print-directory check-scan-lane check-xprop

# EARLY SIGN-OFF
ci-early-lane: ci-lane-flow
	signoff run signoff/spmv_lane.toml --early $(BUILD)/spmv_lane/place/spmv_lane.def -j $(CI_THREADS) \
		--out $(BUILD)/signoff/ci_lane_early

# The top's synthesis reads the lane's timing view, so the lane is taken to its views first.
ci-early-spmv:
	$(MAKE) --no-print-directory lane-views
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/spmv.toml --early $(BUILD)/spmv/synth/spmv.v -j $(CI_THREADS) --out $(BUILD)/signoff/ci_spmv_early

# 900 MHZ GRADE
# The grade's lane flow through global placement with its checks and equivalence proof, in the grade's build folder.
ci-lane-flow-900:
	$(MAKE) --no-print-directory grade-lane-ci

ci-early-lane-900: ci-lane-flow-900
	signoff run signoff/spmv_lane_900.toml --early $(BUILD)/grade_900/spmv_lane/place/spmv_lane.def -j $(CI_THREADS) \
		--out $(BUILD)/signoff/ci_lane_900_early

# The grade strip's synthesis reads the grade lane's timing view, so the grade lane is taken to its views first.
ci-early-spmv-900:
	$(MAKE) --no-print-directory grade-lane-views
	$(MAKE) --no-print-directory grade-top-synth
	signoff run signoff/spmv_900.toml --early $(BUILD)/grade_900/spmv/synth/spmv.v -j $(CI_THREADS) \
		--out $(BUILD)/signoff/ci_spmv_900_early

# TWO-ROW DERIVATIVE
# The derivative's synthesis, floorplan and placement with the grade lane's views, held to its floorplan, and its
# early sign-off on the synthesized netlist. ci-early-spmv-900 takes the grade lane to its views first.
.PHONY: ci-floorplan-2row ci-early-2row
ci-floorplan-2row:
	$(MAKE) --no-print-directory 2row-top-place
	$(MAKE) --no-print-directory 2row-check-floorplan

ci-early-2row:
	$(MAKE) --no-print-directory 2row-top-synth
	signoff run signoff/spmv_2row.toml --early $(BUILD)/spmv_2row/spmv/synth/spmv.v -j $(CI_THREADS) \
		--out $(BUILD)/signoff/ci_spmv_2row_early
