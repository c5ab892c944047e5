make signoff from a clean checkout, release 3.0
===============================================

A clean clone of commit 0e0edda beside the limits folder, with build/ a link to an empty folder, ran ``make
signoff THREADS=8`` from 14:51 to 17:21 (149 minutes). Commit 0e0edda differs from the release's commit ee21a45 in
the README alone. It built releases 1.0 to 2.0 and the two-row derivative from the checkout, signed off the 1.2
lane, the 1.3 strip, the grade's lane and strip and the derivative, checked the digests of all six releases, and
ran the project's checks on 1.3, on the grade and on the derivative. It exited with 2, only because the leaf hold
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
   * - ``signoff run signoff/spmv_2row.toml -j 8``
     - SIGNOFF PASS spmv_2row: 32 passed; not applicable: antenna, rebuilt
   * - ``check-release-1-0`` to ``check-release-2-0``
     - DIGEST PASS 30, 15, 28, 14 and 28 files
   * - ``check-release-3-0``
     - DIGEST PASS 11 files of the derivative's lane views against release 2.0's digests, then 14 files
       against runs/release_3_0_hashes.csv
   * - ``fix-checks``
     - as in run record signoff_make_7: every check passes but ``spare-leaf-hold-lane`` (9 of 15 leaves at SS,
       largest loss 6.9 ps; 1 leaf at FF, 2.1 ps) and ``fix-leaf-hold-spmv`` (1 of 20 leaves at SS, 2.2 ps),
       with the same figures
   * - ``grade-checks``
     - every check passes, with run record signoff_make_7's figures: flat timing +23.7 ps setup at SS, +3.0 ps
       hold at SS and +9.2 ps at FF; each lane's flops -0.7 to +9.9 ps from the top's mean at SS and +3.2 to
       +8.7 ps at FF
   * - ``2row-checks``
     - every check passes: scan and scan faults, four-state, targets (outline 419.904 x 270.000 um, channels
       2.160 um, SLVT 2.6% of the top's cells and 11.4% overall, spare cells 1.26%), floorplan (15,544 lane
       pins on track), flat timing (+27.1 ps setup at SS, +17.4 ps hold at SS and +6.4 ps at FF, both modes),
       clock across the levels (each lane's flops -9.4 to +4.7 ps from the top's mean at SS, +1.4 to +8.6 ps at
       FF), flat simulation with the reset sweep, views with their read-back, and the eight
       planted faults on the derivative's copy

Lines of the derivative's run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       1 of 1 items passed, 70 s
    PASS  slack        42 of 42 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 946 s
    PASS  drc          3 of 3 items passed, 1334 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       9 of 9 items passed, 240 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=1.1337e+05 ... power_mw=242.67 period_ns=1.111 setup_slack_ns=0.050345
             hold_slack_ns=0.003507 ...
    SIGNOFF PASS spmv_2row: 32 passed; not applicable: antenna, rebuilt

The derivative rebuilt from the checkout to the digests recorded from the working build (14 of 14), so its
synthesis, its floorplan, the spare groups, the tree and the routed layout repeat exactly, and its figures
equal those of the recorded run in run record release_3_0. Releases 1.0 to 2.0 rebuilt to their own digests
beside it, so the derivative's changes to the shared makefiles (top.mk and views.mk take their geometry and the
lane's views as settings) left them as they were.

A first clean run of ee21a45 was stopped with the session during the derivative's sign-off, after the four
earlier configurations had passed; it is not counted here, and this run began again from an empty folder.
