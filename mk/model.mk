# MODEL CHECKING
# Run by hand before gather RTL changes, never in CI.

MODEL_DIR := $(BUILD)/murphi
MODEL_NAMES := $(basename $(notdir $(wildcard model/murphi/*.m)))
MODEL_THREADS ?= 2
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_TIME_LIMIT ?= 300

.PHONY: model model-tool
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c) $(MODEL_NAMES:%=$(MODEL_DIR)/%.run)

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }

$(MODEL_DIR)/%.c: model/murphi/%.m | model-tool
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.run: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run past the time limit counts as a failure, because the model is then
# too large and must be cut down.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.run
	@timeout $(MODEL_TIME_LIMIT) $< > $@.part 2>&1; status=$$?; \
	grep -E 'error|cover|No error|states, ' $@.part | grep -v 'further liveness' | sed 's/^/$*: /'; \
	if [ $$status -ne 0 ]; then echo "$*: FAILED (exit $$status), see $@.part" >&2; exit 1; fi
	@mv $@.part $@
