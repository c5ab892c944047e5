# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Vt mix and utilization of the lane at every stage it has reached, judged after routing, where it must stand
# within a point of the specification's 52%. The top adds the lane instances' own cells to its Vt mix and
# measures the plain channels between them. A missing DEF fails.
TARGET_LEFS = $(filter-out %/fakeram_256x64.lef %/fakeram7_256x32.lef,$(LANE_CELL_LEFS)) \
	$(LANE_PLATFORM)/lef/fakeram_256x64.lef $(LANE_PLATFORM)/lef/fakeram7_256x32.lef
LANE_TARGET_STAGES := floorplan place cts
LANE_TARGET_ROUTE_DEF ?= $(BUILD)/spmv_lane/route/spmv_lane.def
TOP_TARGET_DEF ?= $(BUILD)/spmv/place/spmv.def
TOP_TARGET_LANE_DEF ?= $(BUILD)/spmv_lane/route/spmv_lane.def

.PHONY: check-targets-lane check-targets-spmv

check-targets-lane:
	$(PYTHON) flow/scripts/check_targets.py --level spmv_lane --final route --lef $(TARGET_LEFS) \
		$(foreach stage,$(LANE_TARGET_STAGES),--stage $(stage) $(BUILD)/spmv_lane/$(stage)/spmv_lane.def) \
		--stage route $(LANE_TARGET_ROUTE_DEF) \
		--slvt-limit 35 --utilization-floor 51 --utilization-limit 53

check-targets-spmv:
	$(PYTHON) flow/scripts/check_targets.py --level spmv --final top --stage top $(TOP_TARGET_DEF) \
		--lef $(TARGET_LEFS) $(TOP_LANE_LEF) --block spmv_lane $(TOP_TARGET_LANE_DEF) \
		--slvt-limit 35 --channel-limit 12
