make signoff from a clean checkout, release 1.2
================================================

A clean clone of commit 5be3e9f beside the limits folder, with build/ a link to an empty folder, ran ``make
signoff THREADS=8``: releases 1.0 and 1.1 from synthesis to GDS and views, release 1.2's spare groups on both
levels with their views, the whole sign-off run of the 1.2 lane and then of the 1.2 strip, the project's checks on
1.2, the scan faults and the digests of all three releases. It took 3,189 s (53 minutes) and exited with 2,
because the leaf hold check failed its 2 ps loss bound at both levels, as in run record eco2_01. Every other step
passed. Both sign-off runs compared the lock, and each record check found 18 of 18 figures within 2% of
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``lane-final top-gds views eco-final eco-views spares``
     - releases 1.0 and 1.1 as recorded; release 1.2's 15 lane groups (225 cells) and 32 strip groups (468
       cells), both LEFs equal to release 1.0's, every view read back
   * - ``signoff run signoff/spmv_lane_eco2.toml -j 8``
     - SIGNOFF PASS spmv_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``signoff run signoff/spmv_eco2.toml -j 8``
     - SIGNOFF PASS spmv_eco2: 32 passed; not applicable: antenna, rebuilt
   * - ``check-release-1-0``, ``check-release-1-1``, ``check-release-1-2``
     - DIGEST PASS 30, 15 and 28 files
   * - ``spare-check-xprop``
     - 6 passed, 0 failed
   * - ``spare-check-scan-lane``, ``spare-check-scan-spmv``
     - 4 passed at each level: chains of 602, 603, 603 and 603, and of 6,559, 6,569, 6,568 and 6,602 flops;
       15 and 35 unused spare flops exempted
   * - ``check-scan-faults``
     - each of the four bad copies fails on exactly its expected line
   * - ``spare-targets-lane``, ``spare-targets-spmv``
     - 5 and 4 passed: routed lane 52.3%, SLVT 7.1%; widest plain channel 2.160 um, SLVT 1.6% of the strip's own
       cells and 5.9% overall
   * - ``spare-flat``
     - every session passes. func: setup +27.5 ps (SS), hold +8.3 ps (FF). shift: setup +347.5 ps (SS), hold
       +8.3 ps (FF)
   * - ``spare-clock-levels``
     - lanes' flops -7.8 to +13.0 ps from the top's registers at SS, -2.0 to +12.8 ps at FF; 15 and 20 registers
       more than in 1.1, one for each spare flop
   * - ``spare-flat-sim``
     - roundtrip and workload pass (round trip 8 cycles)
   * - ``spare-views``
     - every view reads back; both LEFs equal release 1.0's
   * - ``spare-leaf-hold-lane``, ``spare-leaf-hold-spmv``
     - fail: at SS 9 of the lane's 15 leaves and 1 of the strip's 20 lose more than 2 ps (worst
       ``clknet_leaf_37_clk`` 36.4 to 29.5 ps), at FF one lane leaf (12.2 to 10.1 ps); the worst 1.2 hold on
       the leaves is 26.5 ps at SS and 9.7 ps at FF in the lane

The 1.2 layouts, netlists and views came out equal to those of the recorded runs (eco2_02), so the digests of
runs/release_1_2_hashes.csv hold for this checkout. The first clean run (signoff_make_3) had given the scan fault
check empty paths, and this run is its repeat after the fix.
