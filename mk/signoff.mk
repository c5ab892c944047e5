# SIGN-OFF
# Release 1.0's levels from the checkout to GDS and views, release 1.1's ECO on the strip, release 1.2's spare
# groups on both levels and their views, the sign-off of the 1.2 lane and then of the 1.2 strip, and the
# project's own checks on 1.2. Each step runs even if one before it failed, and the target fails if any did.
# Releases 1.0, 1.1 and 1.2 must rebuild to their recorded digests.
SPARE_SCAN_NETLISTS = LANE_SCAN_NETLISTS=$(SPARE_LANE)/final/spmv_lane.v \
	TOP_SCAN_NETLISTS="$(SPARE_LANE)/final/spmv_lane.v $(SPARE_STRIP)/final/spmv.v" CHECKS_BUILD=$(SPARE_BUILD)/checks
SIGNOFF_CHECKS := check-release-1-0 check-release-1-1 check-release-1-2 spare-checks

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory lane-final top-gds views eco-final eco-views spares
	status=0; \
	signoff run signoff/spmv_lane_eco2.toml -j $(THREADS) || status=1; \
	signoff run signoff/spmv_eco2.toml -j $(THREADS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory check-scan-faults $(SPARE_SCAN_NETLISTS) || status=1; \
	exit $$status
