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

# Release 1.2's lane and strip with the spare groups, from the 1.2 build folder. A metal-only fix starts from the
# database that rebuilds to these. release-1-2-hashes writes the table once, after the recorded sign-off runs.
RELEASE_1_2_HASHES = runs/release_1_2_hashes.csv
RELEASE_1_2_LANE := eco2/lane/final/spmv_lane.def eco2/lane/final/spmv_lane.v eco2/lane/final/spmv_lane.gds \
	$(addprefix eco2/views/spmv_lane/spmv_lane,.gds .lef .v _slow.lib _typical.lib _fast.lib _slow.spef \
	_typical.spef _fast.spef _func.sdc _shift.sdc)
RELEASE_1_2_STRIP := eco2/strip/final/spmv.def eco2/strip/final/spmv.v eco2/strip/final/spmv.gds \
	$(addprefix eco2/views/spmv,.gds .lef .v _slow.lib _typical.lib _fast.lib _slow.spef _typical.spef \
	_fast.spef _func.sdc _shift.sdc)

.PHONY: check-release-1-2 release-1-2-hashes
check-release-1-2:
	$(PYTHON) flow/scripts/layout_digest.py --check $(RELEASE_1_2_HASHES) --build $(BUILD)

release-1-2-hashes:
	$(PYTHON) flow/scripts/layout_digest.py --build $(BUILD) --write $(RELEASE_1_2_HASHES) \
		--level spmv_lane_eco2 $(RELEASE_1_2_LANE) --level spmv_eco2 $(RELEASE_1_2_STRIP)

# Release 1.3's strip, from the fix's build folder. The lane is release 1.2's, which check-release-1-2 covers.
RELEASE_1_3_HASHES = runs/release_1_3_hashes.csv
RELEASE_1_3_STRIP := eco3/strip/final/spmv.def eco3/strip/final/spmv.v eco3/strip/final/spmv.gds \
	$(addprefix eco3/views/spmv,.gds .lef .v _slow.lib _typical.lib _fast.lib _slow.spef _typical.spef \
	_fast.spef _func.sdc _shift.sdc)

.PHONY: check-release-1-3 release-1-3-hashes
check-release-1-3:
	$(PYTHON) flow/scripts/layout_digest.py --check $(RELEASE_1_3_HASHES) --build $(BUILD)

release-1-3-hashes:
	$(PYTHON) flow/scripts/layout_digest.py --build $(BUILD) --write $(RELEASE_1_3_HASHES) \
		--level spmv_eco3 $(RELEASE_1_3_STRIP)

# Release 2.0, the 900 MHz grade of both levels, from the grade's build folder. release-2-0-hashes writes the table
# once, after the recorded sign-off runs.
RELEASE_2_0_HASHES = runs/release_2_0_hashes.csv
RELEASE_2_0_LANE := grade_900/spmv_lane/final/spmv_lane.def grade_900/spmv_lane/final/spmv_lane.v \
	grade_900/spmv_lane/final/spmv_lane.gds \
	$(addprefix grade_900/views/spmv_lane/spmv_lane,.gds .lef .v _slow.lib _typical.lib _fast.lib _slow.spef \
	_typical.spef _fast.spef _func.sdc _shift.sdc)
RELEASE_2_0_STRIP := grade_900/spmv/final/spmv.def grade_900/spmv/final/spmv.v grade_900/spmv/final/spmv.gds \
	$(addprefix grade_900/views/spmv,.gds .lef .v _slow.lib _typical.lib _fast.lib _slow.spef _typical.spef \
	_fast.spef _func.sdc _shift.sdc)

.PHONY: check-release-2-0 release-2-0-hashes
check-release-2-0:
	$(PYTHON) flow/scripts/layout_digest.py --check $(RELEASE_2_0_HASHES) --build $(BUILD)

release-2-0-hashes:
	$(PYTHON) flow/scripts/layout_digest.py --build $(BUILD) --write $(RELEASE_2_0_HASHES) \
		--level spmv_lane_900 $(RELEASE_2_0_LANE) --level spmv_900 $(RELEASE_2_0_STRIP)
