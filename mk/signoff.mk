# SIGN-OFF
# Release 1.0's levels from the checkout to GDS and views, the ECO of release 1.1 on the strip, the sign-off of the
# lane and then of the 1.1 strip, and the project's own checks on 1.1. Each step runs even if one before it failed,
# and the target fails if any did. Release 1.0's layouts must rebuild to their recorded digests.
SIGNOFF_CHECKS := check-release-1-0 check-scan-lane check-targets-lane check-targets-spmv $(ECO_CHECKS)

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory lane-final top-gds views eco-final
	status=0; \
	signoff run signoff/spmv_lane.toml -j $(THREADS) || status=1; \
	signoff run signoff/spmv_eco1.toml -j $(THREADS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check LANE_SCAN_NETLISTS=$(BUILD)/spmv_lane/final/spmv_lane.v \
	    TOP_TARGET_DEF=$(BUILD)/eco/final/spmv.def || status=1; \
	done; \
	exit $$status
