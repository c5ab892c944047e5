make signoff from a clean checkout, release 1.3
===============================================

A clean clone of commit d464822 beside the limits folder, with build/ a link to an empty folder, ran ``make
signoff THREADS=8``. It built releases 1.0 to 1.3 from the checkout, signed off the 1.2 lane and the 1.3 strip,
checked the digests of all four releases and ran the project's checks on 1.3. It took 3,634 s (61 minutes) and
exited with 2, only because the leaf hold check failed its 2 ps loss bound at both levels, as listed in
signoff/pending. Both sign-off runs compared the lock, and each record check found 18 of 18 figures within 2% of
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/spmv_lane_eco2.toml -j 8``
     - SIGNOFF PASS spmv_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``signoff run signoff/spmv_eco3.toml -j 8``
     - SIGNOFF PASS spmv_eco3: 32 passed; not applicable: antenna, rebuilt
   * - ``check-release-1-0`` to ``check-release-1-3``
     - DIGEST PASS 30, 15, 28 and 14 files
   * - ``fix-changes``, ``fix-timing``
     - DEF and GDS changes pass (two nets, masks V1, M2, V2, M3). Enable path +960.3 ps setup at SS, +82.7 ps
       hold at FF
   * - ``fix-check-xprop``, scan of both levels, ``fix-check-scan-faults``, targets of both levels
     - pass, as in run record release_1_3. Lane utilization 52.3%
   * - ``fix-flat``
     - setup +27.5 ps at SS, hold +8.3 ps at FF, in both modes
   * - ``fix-clock-levels``
     - pass, each level with exactly release 1.2's registers
   * - ``fix-flat-sim``
     - roundtrip, workload and ``core_reset`` with the reset sweep pass on the flat 1.3 netlists
   * - ``fix-views``
     - every view reads back. LEF equals 1.0's, Liberty and SDC equal 1.2's
   * - ``spare-leaf-hold-lane``, ``fix-leaf-hold-spmv``
     - fail: lane 9 leaves over 2 ps at SS (6.9 ps), 1 at FF (2.1 ps); strip 1 leaf at SS (2.2 ps). Every hold
       slack positive

Lines of the strip's run::

    PASS  frozen       22 of 22 items passed, 120 s
    PASS  drc          3 of 3 items passed, 1664 s
    PASS  faults       7 of 7 items passed, 242 s
    PASS  record       18 of 18 items passed, 0 s

The rebuilt fix matched the digests recorded from the working build, so the metal-only change, its final report,
its GDS and its views repeat exactly from the checkout. Release 1.1's five faults and both old-enable faults were
caught in the copy that sign-off planted them in.
