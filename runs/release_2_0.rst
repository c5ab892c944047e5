Release 2.0: the 900 MHz grade signed off
=========================================

Whole recorded sign-off runs of both grade levels, in the release's order: ``signoff run
signoff/spmv_lane_900.toml --record -j 4`` on commit 11d5606, then ``signoff run signoff/spmv_900.toml --record
-j 8`` on commit 4eed40e, both on the layouts that ``make grade-lane-final`` and ``make grade-top-final`` built
at ab187a7 (run records grade_01 and grade_02). The layouts did not change between the two runs::

    SIGNOFF PASS spmv_lane_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spmv_900: 31 passed; not applicable: antenna, rebuilt, record

``record`` had no earlier row to compare with, and wrote each level's figures to runs/signoff.csv. The lane has
no planted fault (Design review, finding 56) and no hardened block below it, so ``faults`` and ``levels`` have
nothing to judge there. At the strip ``levels`` took the lane's run.

Lines from the reports
~~~~~~~~~~~~~~~~~~~~~~

Lane::

    PASS  frozen       4 of 4 items passed
            ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    PASS  slack        42 of 42 items passed
            setup/func/SS 0.037521 ns, u_gather_queue.mac_value[3] to u_mac.u_multiplier.stage1_fraction[18]
            hold/func/FF  0.008885 ns
    PASS  clocks       10 of 10 items passed
            port_skew/func/SS/clk 0.014507 ns (at most 0.05555)
    PASS  ir           drop/VDD 0.276 % (at most 1)
    PASS  mutants      all 90 % (27 of 30), control 100 % (20 of 20)

Strip::

    PASS  frozen       4 of 4 items passed
            ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    PASS  slack        42 of 42 items passed
            setup/func/SS 0.031616 ns, u_hub.u_control.u_check.abs_tolerance[25] to u_check.u_add.stage1_sum[22]
            hold/func/SS 0.027088 ns, scan_in[3] to u_west.beat_data[89]/SI; hold at FF 0.009712 ns
    PASS  clocks       port_skew/func/SS/clk 0.038293 ns (at most 0.05555)
    PASS  ir           drop/VDD 1.6947 % (at most 2)
    PASS  faults       7 of 7 items passed
            failed_late caught by bench:run/test=iterate (end of check, CHECKS read 13, offset -3)
            old_response_enable caught by bench:run/test=core_reset (the crossing check)
            old_response_enable_rtl caught by rtl:registers (32 of 7018 registers differ from the RTL)
    PASS  goals        bench_block_cycles 1763, bench_xload_cycles 512, bench_round_trip_cycles 8,
                       die_area_um2 1.1267e+05

The frozen tables measure the whole layout against the start as well. Every other figure there changes, as a
new layout must (lane 13,295 cells moved and 16,556 nets rerouted, strip 28,454 and 40,518), and the grade's
configurations set no goal on them.

Power
~~~~~

Sign-off's workload power at TT, from the same runs and from the 800 MHz runs of release 1.3 (lane
``spmv_lane_eco2``, strip ``spmv_eco3``):

.. list-table::
   :header-rows: 1

   * - level
     - 800 MHz (mW)
     - 900 MHz (mW)
     - leakage at 800 and 900 MHz (mW)
   * - lane
     - 26.36
     - 29.55
     - 0.935 and 0.944
   * - strip, with its eight lanes
     - 216.18
     - 242.20
     - 0.058 and 0.065 of its own cells

The memories' figures (1.35 and 0.79 mW a macro at 900 MHz) are the specification's placeholders, so the totals
are estimates. The lanes stand in the strip's figure as macros, through their Liberty.

Digests
~~~~~~~

``make release-2-0-hashes`` wrote the digests of both levels' final DEF, netlist and GDS and hand-off views
(28 files) to runs/release_2_0_hashes.csv, and ``make check-release-2-0`` matched them on the same build.

CI on the grade
~~~~~~~~~~~~~~~

A clean clone of 21db77a ran ``.ci/run`` in 18 minutes beside the strip's sign-off run: 12 steps passed and the
grade lane's flow (``ci-lane-flow-900``) failed, and with it its early sign-off. The floorplan check read
``MAX_ROUTING_LAYER`` from the grade's configuration, which takes it from the lane's by ``include``, and counted
the unused spare flops as flops off the chains. Commit ffb5b72 reads the included file and leaves unused spares
out, and both steps then passed on the clone. The whole CI is run again on the release's commit.

To see that CI's early sign-off of the grade strip catches an 800 MHz bound, a copy of the strip's constraints
with ``set_max_delay 1250`` on the resets ran ``--early`` on the grade's synthesized netlist (outside the
project's files, in build/probe)::

    FAIL  sdc          21 of 23 items passed
            fail limits/func: set_max_delay: 1.25 (at most 1.111)
            fail limits/shift: set_max_delay: 1.25 (at most 1.111)

Clean checkout and release runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean checkout of 7bf6d6c beside the limits folder rebuilt releases 1.0 to 2.0 to their
digests and signed off all four configurations (run record signoff_make_7). On that checkout, the release runs
followed, each with an output folder of its own, the lane's beside the strip's sign-off of ``make signoff`` and the
strip's after it::

    signoff run signoff/spmv_lane_900.toml --release -j 4 --out build/signoff/release_spmv_lane_900
    SIGNOFF PASS spmv_lane_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/spmv_900.toml --release -j 8 --out build/signoff/release_spmv_900
    SIGNOFF PASS spmv_900: 32 passed; not applicable: antenna, rebuilt

Both compared the lock (3 of 3) and found the record's 18 figures within 2%. The strip's ``levels`` took the
lane's whole run on the same GDS and RTL, and its faults were 7 of 7 again. Nothing was left open in either run.

CI passed all 14 steps on a clean clone of 09a5013 with no limits folder beside it, in 983 s, while ``make
signoff`` ran beside it, and again on a clean clone of 307e72b, alone, in 1,009 s.
