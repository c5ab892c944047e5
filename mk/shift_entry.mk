# SHIFT ENTRY
# A run passes only when the simulator exits 0 and the bench's last summary shows passes and no failure. An
# assertion in the RTL fails the run through the exit status alone, since the bench does not count it.
SHIFT_ENTRY_BUILD ?= $(CHECKS_BUILD)
SHIFT_ENTRY_BENCH := tests/shift/shift_entry_tb.sv
SHIFT_ENTRY_MODELS = $(wildcard tb/models/*.v)
SHIFT_ENTRY_RUNS ?= compute:small read_y:onebank
SHIFT_ENTRY_CASES ?= tests/cases

shift_entry_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
shift_entry_period = $(shell $(PYTHON) -c "import json; clocks = json.load(open('$(1)'))['clocks']; \
	print(next(c['period_ns'] for c in clocks if c['port'] == 'clk'))")

SHIFT_ENTRY_SOURCES ?= $(call shift_entry_files,design.json)
SHIFT_ENTRY_PERIOD_NS ?= $(call shift_entry_period,design.json)
SHIFT_ENTRY_900_SOURCES ?= $(call shift_entry_files,designs/spmv_900.json)
SHIFT_ENTRY_900_PERIOD_NS ?= $(call shift_entry_period,designs/spmv_900.json)
SHIFT_ENTRY_2ROW_SOURCES ?= $(call shift_entry_files,designs/spmv_2row.json)
SHIFT_ENTRY_2ROW_PERIOD_NS ?= $(call shift_entry_period,designs/spmv_2row.json)

.PHONY: check-shift-entry check-shift-entry-900 check-shift-entry-2row

# $(call shift_entry,FOLDER,SOURCES,PERIOD)
# Each run is an entry and a case. The simulator runs in the run's folder, so the paths that it gets are absolute.
define shift_entry
	@status=0; \
	test -n "$(3)" || { echo "FAIL shift entry: no clk period"; exit 1; }; \
	for file in $(SHIFT_ENTRY_MODELS) $(2) $(SHIFT_ENTRY_BENCH); do \
	  test -f $$file || { echo "FAIL shift entry: $$file is missing"; exit 1; }; \
	done; \
	for run in $(SHIFT_ENTRY_RUNS); do \
	  entry=$${run%%:*}; case=$${run#*:}; folder=$(1)/$$entry; log=$$folder/sim.log; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  start=$$(date +%s); \
	  (cd $$folder && $(CHECK_SIM) --top shift_entry_tb $(abspath $(SHIFT_ENTRY_MODELS) $(2) $(SHIFT_ENTRY_BENCH)) \
	    +entry=$$entry +case=$$case +case_root=$(abspath $(SHIFT_ENTRY_CASES)) +period_ns=$(3)) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  summary=$$(grep -xE '[0-9]+ passed, [0-9]+ failed' $$log | tail -1); \
	  if [ $$code -eq 0 ] && echo "$$summary" | grep -qxE '[1-9][0-9]* passed, 0 failed'; then \
	    printf 'PASS shift entry %-8s %-9s at %s ns: %s, %d s\n' $$entry $$case $(3) "$$summary" $$seconds; \
	  else \
	    printf 'FAIL shift entry %-8s %-9s at %s ns: exit %d, %s, %d s, see %s\n' $$entry $$case $(3) $$code \
	      "$${summary:-no summary line}" $$seconds $$log; \
	    grep -m5 -iE '^FAIL|assert|error|fatal' $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
endef

check-shift-entry:
	$(call shift_entry,$(SHIFT_ENTRY_BUILD)/shift_entry,$(SHIFT_ENTRY_SOURCES),$(SHIFT_ENTRY_PERIOD_NS))

check-shift-entry-900: grade-sources
	$(call shift_entry,$(SHIFT_ENTRY_BUILD)/shift_entry_900,$(SHIFT_ENTRY_900_SOURCES),$(SHIFT_ENTRY_900_PERIOD_NS))

check-shift-entry-2row: 2row-sources
	$(call shift_entry,$(SHIFT_ENTRY_BUILD)/shift_entry_2row,$(SHIFT_ENTRY_2ROW_SOURCES),$(SHIFT_ENTRY_2ROW_PERIOD_NS))
