# SIGN-OFF
# Release 1.0's levels from the checkout to GDS and views, release 1.1's ECO on the strip, release 1.2's spare
# groups on both levels and their views, release 1.3's metal-only fix on the strip with its patched sources and
# their synthesis, the 900 MHz grade of both levels (release 2.0), the two-row derivative of the grade (release
# 3.0), the sign-off of the 1.2 lane, the 1.3 strip, the grade's lane and strip and the derivative, and the
# project's own checks on 1.3, the grade and the derivative, with the shift entry check on release 1.0's sources.
# Each step runs even if one before it failed, and the target fails if any did. Every release must rebuild to its
# recorded digests.
SIGNOFF_CHECKS := check-release-1-0 check-release-1-1 check-release-1-2 check-release-1-3 check-release-2-0 \
	check-release-3-0 check-shift-entry fix-checks grade-checks 2row-checks

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory lane-final top-gds views eco-final eco-views spares fix-synth fix-final fix-views-write
	$(MAKE) --no-print-directory grade-lane-final grade-top-gds grade-views-write
	$(MAKE) --no-print-directory 2row-top-gds 2row-views-write
	status=0; \
	signoff run signoff/spmv_lane_eco2.toml -j $(THREADS) || status=1; \
	signoff run signoff/spmv_eco3.toml -j $(THREADS) || status=1; \
	signoff run signoff/spmv_lane_900.toml -j $(THREADS) || status=1; \
	signoff run signoff/spmv_900.toml -j $(THREADS) || status=1; \
	signoff run signoff/spmv_2row.toml -j $(THREADS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
