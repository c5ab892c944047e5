# RELEASE DIGESTS
# Reads the built layouts and hand-off views only, so it names no build target as a prerequisite.
RELEASE_1_0_HASHES = runs/release_1_0_hashes.csv

.PHONY: check-release-1-0
check-release-1-0:
	$(PYTHON) flow/scripts/layout_digest.py --check $(RELEASE_1_0_HASHES) --build $(BUILD)

# Release 1.1's strip, from the ECO's build folder.
RELEASE_1_1_HASHES = runs/release_1_1_hashes.csv

.PHONY: check-release-1-1
check-release-1-1:
	$(PYTHON) flow/scripts/layout_digest.py --check $(RELEASE_1_1_HASHES) --build $(BUILD)
