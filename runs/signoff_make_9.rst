Make signoff from a clean checkout, after the assertions' hold-off in shift mode
===============================================================================

A clean clone of commit 45b8fb3 beside the limits folder, with build/ a link to an empty folder on a newly laid
machine, ran ``make signoff THREADS=8`` from 02:28 to 04:59 (151 minutes). Commit 45b8fb3 holds the RTL's
assertion hold-off in shift mode (run record shift_assertions), the shift entry check and the final netlists'
equivalence proofs in the grade's and the derivative's checks. It built releases 1.0 to 2.0 and the two-row
derivative from the checkout, signed off the 1.2 lane, the 1.3 strip, the grade's lane and strip and the
derivative, checked the digests of all six releases, and ran the shift entry check on release 1.0's sources and
the project's checks on 1.3, on the grade and on the derivative. It exited with 2, only because the leaf hold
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
   * - ``check-shift-entry``
     - compute entry (case small) and READ_Y entry (case onebank) at 1.25 ns: 551 and 598 items passed,
       none failed, no assertion fired
   * - ``fix-checks``
     - every check passes but ``spare-leaf-hold-lane`` (9 of 15 leaves at SS, largest loss 6.9 ps, worst hold
       26.5 ps; 1 leaf at FF, 2.1 ps, worst hold 9.7 ps) and ``fix-leaf-hold-spmv`` (1 of 20 leaves at SS,
       2.2 ps), the figures of run record signoff_make_8
   * - ``grade-checks``
     - every check passes, with run record signoff_make_8's figures: flat timing +23.7 ps setup at SS, +3.0 ps
       hold at SS and +9.2 ps at FF; each lane's flops -0.7 to +9.9 ps from the top's mean at SS and +3.2 to
       +8.7 ps at FF; the final netlists of the grade's lane and strip EQUIVALENT to the mended RTL; the shift
       entry check at 1.111 ns, 551 and 598 items passed
   * - ``2row-checks``
     - every check passes, with run record signoff_make_8's figures: flat timing +27.1 ps setup at SS,
       +17.4 ps hold at SS and +6.4 ps at FF, the floorplan check, the views, the digests of the lane's views
       and the planted faults; the derivative's final top netlist EQUIVALENT to the mended RTL; the shift entry
       check at 1.111 ns, 551 and 598 items passed

Sign-off's figures, each equal to those of run record signoff_make_8 (setup and hold slack from the
``figures`` line of each run):

.. list-table::
   :header-rows: 1

   * - configuration
     - period
     - setup slack
     - hold slack
     - power
   * - spmv_lane_eco2
     - 1.25 ns
     - 38.5 ps
     - 8.0 ps
     - 26.36 mW
   * - spmv_eco3
     - 1.25 ns
     - 61.0 ps
     - 10.2 ps
     - 216.18 mW
   * - spmv_lane_900
     - 1.111 ns
     - 37.5 ps
     - 8.9 ps
     - 29.55 mW
   * - spmv_900
     - 1.111 ns
     - 31.6 ps
     - 9.7 ps
     - 242.2 mW
   * - spmv_2row
     - 1.111 ns
     - 50.3 ps
     - 3.5 ps
     - 242.67 mW

Lines of the derivative's run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  frozen       1 of 1 items passed, 82 s
    PASS  slack        42 of 42 items passed, 118 s
    PASS  bench        16 of 16 items passed, 309 s
    PASS  coverage     3 of 3 items passed, 314 s
    PASS  rtl          7 of 7 items passed, 374 s
    PASS  gatesim      24 of 24 items passed, 397 s
    PASS  mutants      2 of 2 items passed, 978 s
    PASS  drc          3 of 3 items passed, 1420 s
    PASS  faults       9 of 9 items passed, 247 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS spmv_2row: 32 passed; not applicable: antenna, rebuilt

The equivalence checker's verdict lines for the grade's lane and strip and the derivative's top, each
EQUIVALENT with ``scan_en`` held at 0, are in tools/logs/final_equiv.txt.

Every release rebuilt from the mended sources to the digests that were recorded before the mend, so no cell,
placement or wire of any released layout changed, and no layout was made again. The design, function, bench,
coverage, rtl, gatesim and mutants checks of every configuration ran on the mended RTL and passed.

A first clean run, before commit 45b8fb3, failed the 1.3 strip's design check on the hub's first form of the
hold-off (run record shift_assertions), and a clean run of 45b8fb3 was stopped with its machine after the 1.2 lane
had passed; neither is counted here, and this run began again from an empty folder.
