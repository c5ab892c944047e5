Release 2.0 testbench
=====================

Release 2.0 is the 900 MHz grade of the strip and the lane (``clk`` at 1.111 ns). Its RTL and testbench are
release 1.3's, copied by ``make grade-sources`` into ``build/grade_900/src`` with the patches of releases 1.1 and
1.3. The APB clock stays at 10 ns.

Failure at 1.111 ns
-------------------

We ran the locked bench on the grade copy, before the grade had a patch of its own, with every run of
``designs/spmv_900.json``::

    make bench-verilator BENCH_DESIGN=designs/spmv_900.json BENCH_PERIOD_NS=1.111

Eleven of the twelve runs passed, and ``+test=iterate`` failed::

    BENCH FAIL iterate: end of check: the STATUS.CHK_DONE reads do not bracket the change (last before at -14, first after at -12) (at 61737.339 ns)

The four-state simulator gave the same line. The same copy passed all twelve runs at 1.25 ns.

Cause
-----

The end-of-check sweep of release 1.1's bench patch repeats a failing check with one read of STATUS or CHECKS
near its end. It delays the x load by ``point % 8`` ``clk`` cycles and moves the read eight cycles earlier for
each group of eight points. At exactly eight ``clk`` cycles per ``pclk`` cycle that reads 16 neighbouring
offsets. At 1.111 ns the simulator runs ``clk`` at 1.112 ns (half periods of 556 ps at 1 ps resolution), so
eight delays cover eight of nine phases, and offsets -13 and -6 went unread.

Taking the ratio rounded up, ``$ceil(10.0 / clk_period_ns)`` as ``core_reset`` does, is not enough on its own.
We tried it first: the runs of the design file passed, but the phase of the two clocks drifts by a part of a
``clk`` cycle from one point to the next, so a given delay does not give a given offset. Some offsets were read
twice and others not at all. Outside sign-off, ``+test=iterate`` at 1.111 ns with ``+pclk_phase_ps`` from 1001
to 8969 in steps of 166 passed at 3 of 49 phases. The same runs showed a second effect: the offset was counted at
the drive point 1 ns after the ``pclk`` edge, which holds one ``clk`` edge or none depending on the phase, so two
reads at one offset could see different results.

Fix
---

``eco/release_2_0/tb/spmv_tb.patch`` changes the sweep alone, and ``make grade-sources`` applies it after the
locked patches:

* The number of points is twice the ratio rounded up (16 at 1.25 ns, 20 at 1.111 ns).
* Each point picks the delay of the x load and the lead of its read from the last edges of both clocks, so that
  its offset is the next one down. The offsets run from three ratios less 20.
* The offset is counted at the ``pclk`` edge at which the APB block first samples the read's access phase. That
  is one ``pclk`` cycle later than before, so the figures move up by one ``pclk`` cycle.
* The latency block that starts the sweep runs in the main thread, so that the span from its start to the rise
  is known.

Every check of the sweep stays, with the same bounds. The reads must still change exactly once between
neighbouring offsets, and CHECKS must change at STATUS.CHK_DONE's offset or one later.

Results
-------

``+test=iterate`` on 1.3's sources in the grade copy, from the run logs:

.. list-table::
   :header-rows: 1

   * - bench, period
     - reads per register
     - offsets read (STATUS)
     - STATUS.CHK_DONE change
     - CHECKS change
     - verdict
   * - locked, 1.25 ns
     - 16
     - -19 to -4, each once
     - -12 / -11
     - -11 / -10
     - pass
   * - locked, 1.111 ns
     - 16
     - -18 to -2, without -13 and -6, -10 twice
     - -14 / -12
     - -12 / -11
     - fail
   * - patched, 1.25 ns
     - 16
     - -11 to 4, each once
     - -5 / -4
     - -4 / -3
     - pass
   * - patched, 1.111 ns
     - 20
     - -9 to 10, each once
     - -5 / -4
     - -4 / -3
     - pass

The change is given as the last offset that shows the check not ended and the first that shows it ended. With
the patch it lies at the same offsets at both periods, in both simulators. The last read of the run gives
``CHECKS 0x002a002f, 41 checks and 41 failed since the last read`` at 1.111 ns and ``0x00220027`` at 1.25 ns, the
count of the larger sweep.

The patched bench passed all twelve runs of ``designs/spmv_900.json`` at 1.25 ns and at 1.111 ns, in Verilator
(20 s and 23 s with 4 jobs) and in the four-state simulator (4 s and 3 s). Outside sign-off, at the same 49
phases at 1.111 ns every read landed on an offset of its own and every run passed, as did four phases at each
of 0.8, 0.9, 1.0, 1.05, 1.17, 1.2, 1.25, 1.3 and 1.5 ns.

Sign-off function checks
------------------------

After ``make grade-sources``, with 4 threads::

    signoff run signoff/spmv_lane_900.toml --only lock,design,bench -j 4 --out build/signoff/f_lane
    signoff run signoff/spmv_900.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/f_top

Both gave SIGNOFF FAIL on the design check alone. The flow settings and functional constraints of the grade
(``flow/spmv_lane_900/config.mk``, ``constraints/spmv_lane_900_func.sdc``, ``flow/spmv_900/config.mk`` and
``constraints/spmv_900_func.sdc``) are named by the design files and do not exist yet, since they come with the
grade's layout::

    FAIL  design       13 of 14 items passed, 4 s
            fail files: 2 named files do not exist: flow/spmv_lane_900/config.mk, constraints/spmv_lane_900_func.sdc
    PASS  bench        15 of 15 items passed, 18 s

    FAIL  design       13 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  mutants      2 of 2 items passed, 321 s
    figures: bench_block_cycles=1763 bench_xload_cycles=512 bench_round_trip_cycles=8

The lock passed in both runs. We compared the mutants with the locked bench on release 1.3 at 1.25 ns
(``signoff run signoff/spmv_eco3.toml --only mutants,coverage -j 4`` after ``make fix-sources``, 332 s):

.. list-table::
   :header-rows: 1

   * - run
     - mutants, all
     - mutants, control
     - lines
     - branches
   * - ``spmv_eco3``, locked bench, 1.25 ns
     - 30 of 30 (1 set aside)
     - 19 of 20
     - 900 of 904
     - 374 of 378
   * - ``spmv_900``, patched bench, 1.111 ns
     - 30 of 30 (1 set aside)
     - 19 of 20
     - 900 of 904
     - 374 of 378

Both draws hold the same 51 mutants with the same verdicts, so no mutant that the locked bench catches survives
the patched one. The one survivor in both is mutant 103 (``sum_valid & sum_is_finish[1]`` inverted in a lane's
checksum unit), the kept sum of y of finding 49.

Planted faults
--------------

``make check-grade-faults`` puts each of release 1.1's five faults and release 1.3's old response enable on a
copy of the grade's sources in ``build/grade_900/faults``, runs the patched bench at 1.111 ns on it, and fails
unless the bench fails and every failed run fails first on the fault's own message. It passed in 127 s with 4
jobs::

    PASS failed_counts_passes: 12 failed runs, each first on "CHECKS: register 0x048 reads"
    PASS count_while_high: 12 failed runs, each first on "CHECKS: register 0x048 reads"
    PASS presetn_clears: 1 failed runs, each first on "CHECKS after presetn"
    PASS not_decoded: 12 failed runs, each first on "CHECKS: register 0x048 reads"
    PASS failed_late: 1 failed runs, each first on "CHECKS"
    PASS old_response_enable: 1 failed runs, each first on "response_data changed between the acknowledge and the capture"

``failed_late`` is caught by the end-of-check sweep alone, with a torn CHECKS word at offset -3::

    BENCH FAIL iterate: end of check, CHECKS read 13: CHECKS 0x001d0023 at offset -3, expected 0x001d0022 before the check or 0x001e0023 after it (at 56457.339 ns)

Its message in the target was then narrowed to ``end of check, CHECKS read``, and ``make
check-grade-fault-failed_late`` passed again with it (21 s). The target was seen to fail on a bad input:
``failed_late`` given a patch that changes only the first comment of ``spmv_apb.sv``::

    FAIL failed_late: the bench passes with the fault

The ``[[fault]]`` items of ``spmv_900`` were not run, since sign-off's faults check needs the grade's layout.
They run in the strip's whole sign-off (run record release_2_0).

CI
--

``ci-function-900`` follows ``ci-function-eco3``. It writes the grade's copy and runs both configurations as
above, the strip even when the lane fails. With 4 threads it took 358 s and failed on the two design checks
alone (bench 15 of 15 and 16 of 16, coverage, and mutants in 336 s). It will fail in CI until the grade's flow
settings and functional constraints exist. CI took 599 s before this step, so with it CI stays inside 20
minutes, though the whole CI was not run again here.

Once the grade's flow settings and constraints were committed (ab187a7), the design check passed: 14 of 14 in the
whole run of ``spmv_lane_900`` (run record release_2_0).

Not run
-------

* The whole CI, and ``make signoff``.
* Sign-off's faults, gatesim and every check after synthesis, for lack of the grade's netlists and layout.
* The four-state simulator on the planted faults. ``make check-grade-faults`` uses the two-state simulator, as
  sign-off's bench check does.
* The phase sweeps above are outside sign-off and outside the project's targets. They used ``+pclk_phase_ps``
  on the two-state build of the grade copy, ``+test=iterate`` only.
