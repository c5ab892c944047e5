make signoff from a clean checkout, release 2.0
===============================================

A clean clone of commit 7bf6d6c beside the limits folder, with build/ a link to an empty folder, ran ``make
signoff THREADS=8``. It built releases 1.0 to 1.3 and the 900 MHz grade of both levels from the checkout, signed
off the 1.2 lane, the 1.3 strip and the grade's lane and strip, checked the digests of all five releases, and ran
the project's checks on 1.3 and on the grade. It took 112 minutes and exited with 2, only because the leaf hold
check of releases 1.2 and 1.3 failed its 2 ps loss bound at both levels, as listed in signoff/pending. Every
sign-off run compared the lock, and each record check found 18 of 18 figures within 2% of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/spmv_lane_eco2.toml -j 8``
     - SIGNOFF PASS spmv_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``signoff run signoff/spmv_eco3.toml -j 8``
     - SIGNOFF PASS spmv_eco3: 32 passed; not applicable: antenna, rebuilt
   * - ``signoff run signoff/spmv_lane_900.toml -j 8``
     - SIGNOFF PASS spmv_lane_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``signoff run signoff/spmv_900.toml -j 8``
     - SIGNOFF PASS spmv_900: 32 passed; not applicable: antenna, rebuilt
   * - ``check-release-1-0`` to ``check-release-2-0``
     - DIGEST PASS 30, 15, 28, 14 and 28 files
   * - ``fix-checks``
     - as in run record signoff_make_6: every check passes but ``spare-leaf-hold-lane`` and
       ``fix-leaf-hold-spmv``, with the same figures
   * - ``grade-checks``
     - every check passes: scan and scan faults, four-state, targets, flat timing (+23.7 ps setup at SS, +3.0 ps
       hold at SS and +9.2 ps at FF, both modes), clock across the levels, flat simulation with the reset sweep,
       views with their read-back, and the six planted faults on the grade's testbench

Lines of the grade strip's run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 84 s
    PASS  drc          3 of 3 items passed, 1571 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       7 of 7 items passed, 260 s
    PASS  record       18 of 18 items passed, 0 s

The grade rebuilt from the checkout to the digests recorded from the working build, so its synthesis, both
levels' layouts, the pin map, the spare groups and the views repeat exactly. Releases 1.0 to 1.3 rebuilt to their
own digests beside it, so the changes that the grade made to the shared makefiles and the spare plan left them as
they were.
