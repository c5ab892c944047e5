make signoff from a clean checkout, with the bench additions
============================================================

A clean clone of commit 83daf02 beside the limits folder, with build/ a link to an empty folder, ran ``make
signoff THREADS=8``, as in run record signoff_make_4, now with the bench of run record bench_01 in all design
files. It took 2,880 s (48 minutes) and exited with 2, again only because the leaf hold check failed its 2 ps
loss bound at both levels (signoff/pending). Both sign-off runs compared the lock, and each record check found 18
of 18 figures within 2% of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/spmv_lane_eco2.toml -j 8``
     - SIGNOFF PASS spmv_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``signoff run signoff/spmv_eco2.toml -j 8``
     - SIGNOFF PASS spmv_eco2: 32 passed; not applicable: antenna, rebuilt
   * - ``check-release-1-0``, ``check-release-1-1``, ``check-release-1-2``
     - DIGEST PASS 30, 15 and 28 files
   * - ``spare-check-xprop``, scan of both levels, targets of both levels, ``spare-clock-levels``,
       ``spare-flat-sim``, ``spare-views``
     - pass, as in signoff_make_4
   * - ``spare-flat``
     - setup +27.5 ps at SS, hold +8.3 ps at FF, in both modes
   * - ``spare-leaf-hold-lane``, ``spare-leaf-hold-spmv``
     - fail: lane 9 leaves over 2 ps at SS (6.9 ps), 1 at FF (2.1 ps); strip 1 leaf at SS (2.2 ps)
   * - ``check-scan-faults``
     - the skip and load copies of both levels each fail with the expected reason

The whole runs are the first with the new bench: 12 runs, gatesim on both netlists of each level, mutants, and in
the strip's run the five planted faults. No layout changed, since all three releases rebuilt to their digests.
