# BENCH RUNS
# The runs are the plusargs entries of the bench in design.json, each with the clock period last,
# as sign-off runs them. A run passes when the last line that the bench prints is BENCH PASS.
# BENCH_DESIGN selects another design file, such as a later release's.

BUILD ?= build
PYTHON ?= python3
BENCH_DIR ?= $(BUILD)/bench
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 1.25
BENCH_EXTRA ?=
BENCH_SEED ?= 1
BENCH_DESIGN ?= design.json

design_key = $(shell $(PYTHON) -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print(' '.join($(1)))")

BENCH_TOP := $(call design_key,[d['bench']['top']])
BENCH_DESIGN_FILES ?= $(call design_key,d['files'])
BENCH_FILES := $(call design_key,d['bench']['files'])
BENCH_MODELS ?= $(wildcard tb/models/*.v)
BENCH_SOURCES = $(BENCH_MODELS) $(BENCH_DESIGN_FILES) $(BENCH_FILES)

VERILATOR ?= verilator
VERILATOR_DIR = $(BENCH_DIR)/verilator
VERILATOR_BIN = $(VERILATOR_DIR)/V$(BENCH_TOP)
POPPY ?= poppy
POPPY_DIR = $(BENCH_DIR)/poppy

.PHONY: bench bench-verilator bench-poppy bench-clean

bench: bench-verilator

$(BENCH_DIR)/runs.txt: $(BENCH_DESIGN)
	@mkdir -p $(@D)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))" > $@

$(VERILATOR_BIN): $(BENCH_SOURCES)
	@mkdir -p $(VERILATOR_DIR)
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(VERILATOR_DIR) \
	  $(BENCH_SOURCES) > $(VERILATOR_DIR)/build.log 2>&1 || (tail -30 $(VERILATOR_DIR)/build.log; exit 1)

# One run: $1 is the plusargs entry, $2 the command in front of it, $3 the log folder.
# Verilator's closing report lines start with "- " and are not the bench's own.
define bench_run_script
name=$$(echo "$$1" | sed 's/^+//; s/ +/,/g'); \
log="$$3/$$name.log"; \
start=$$(date +%s.%N); \
$$2 $$1 $(BENCH_EXTRA) +period_ns=$(BENCH_PERIOD_NS) > "$$log" 2>&1; \
status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep -v '^- ' "$$log" | grep -v '^\s*$$' | tail -1); \
if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$$log" && [ $$status -eq 0 ]; then \
  printf 'PASS %-28s %6.1f s\n' "$$name" "$$seconds"; \
else \
  printf 'FAIL %-28s %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 -E 'BENCH FAIL|ERROR|%Error|[Aa]ssertion' "$$log" || echo "exit $$status: $$last")"; \
fi
endef
export bench_run_script

define bench_summary
sort -k2 $1 | tee $1.sorted; \
echo "$$(grep -c '^PASS' $1) passed, $$(grep -c '^FAIL' $1) failed"; \
! grep -q '^FAIL' $1
endef

bench-verilator: $(VERILATOR_BIN) $(BENCH_DIR)/runs.txt
	@mkdir -p $(VERILATOR_DIR)/logs
	@rm -f $(VERILATOR_DIR)/logs/*.log $(VERILATOR_DIR)/results
	@tr '\n' '\0' < $(BENCH_DIR)/runs.txt | xargs -0 -P $(BENCH_JOBS) -I{} \
	  sh -c "$$bench_run_script" run {} "$(abspath $(VERILATOR_BIN))" "$(VERILATOR_DIR)/logs" >> $(VERILATOR_DIR)/results
	@$(call bench_summary,$(VERILATOR_DIR)/results)

# Four-state runs: every entry, or those matching BENCH_RUNS (a grep pattern).
BENCH_RUNS ?= .
bench-poppy: $(BENCH_DIR)/runs.txt
	@mkdir -p $(POPPY_DIR)/logs
	@rm -f $(POPPY_DIR)/logs/*.log $(POPPY_DIR)/results
	@grep -e '$(BENCH_RUNS)' $(BENCH_DIR)/runs.txt | tr '\n' '\0' | xargs -0 -P $(BENCH_JOBS) -I{} \
	  sh -c "$$bench_run_script" run {} "$(POPPY) sim --threads 1 --build-threads 1 --timescale 1ns/1ps --top $(BENCH_TOP) --seed $(BENCH_SEED) $(BENCH_SOURCES)" "$(POPPY_DIR)/logs" >> $(POPPY_DIR)/results
	@$(call bench_summary,$(POPPY_DIR)/results)

bench-clean:
	rm -rf $(VERILATOR_DIR) $(POPPY_DIR) $(BENCH_DIR)/runs.txt
