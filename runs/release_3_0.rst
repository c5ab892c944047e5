Release 3.0: the two-row derivative signed off
==============================================

Whole recorded sign-off runs in the release's order: ``signoff run signoff/spmv_lane_900.toml --record -j 6`` on
the grade lane's layouts (built at ab187a7 and unchanged, run record release_2_0), then ``signoff run
signoff/spmv_2row.toml --record -j 8`` on the layouts that ``make 2row-top-gds`` built at commit 0469a4e (run
records 2row_01 and 2row_02)::

    SIGNOFF PASS spmv_lane_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spmv_2row: 31 passed; not applicable: antenna, rebuilt, record

The lane's figures equalled its rows in runs/signoff.csv, so that file did not change for it. The derivative's
``record`` had no earlier row to compare with and wrote its figures there. Its ``levels`` check took the lane's
run. A first whole run of the derivative on the layout before the station taps were fixed failed on the port
register skew alone (run record 2row_02).

Lines from the derivative's report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  frozen       ports 0 changes (against release 2.0's strip)
    PASS  slack        42 of 42 items passed
            setup/func/SS 0.050345 ns, u_hub.u_control.u_check.u_mul.stage1_fraction[0] to stage2_exponent[9]
            hold/func/SS 0.022786 ns; hold/func/FF 0.003507 ns, u_hub.u_merge.gen_lane[4].command_kind[1] to
            u_lane4/rb_cmd[1]
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk 0.007691 ns (at most 0.05555), 0 of 655 port registers over
    PASS  ir           drop/VDD 1.6624 % (at most 2), 11.6 mV at u_lane7
    PASS  drc          0 violations in 236 of the die's 1,176 windows
    PASS  mutants      all 100 % (30 of 30), control 95 % (19 of 20)
    PASS  coverage     lines 99.558 % (900 of 904), branches 98.942 % (374 of 378)
    PASS  faults       9 of 9 items passed (eight faults, the old enable for the bench and the RTL)
    PASS  power        242.7 mW on the run test=workload, mode func, corner TT
    PASS  levels       build/signoff/spmv_lane_900/report.json says PASS

Against the grade strip
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``spmv_900`` (release 2.0)
     - ``spmv_2row``
   * - outline
     - 834.624 x 135.000 um, 112,674 um2
     - 419.904 x 270.000 um, 113,374 um2
   * - setup at SS, hold at FF (sign-off)
     - +31.6 ps, +9.7 ps
     - +50.3 ps, +3.5 ps
   * - port register skew, ``clk``, SS
     - 38.3 ps
     - 7.7 ps
   * - static IR drop with the lanes
     - 1.69%
     - 1.66%
   * - workload power at TT
     - 242.2 mW
     - 242.7 mW (the top's own cells 6.3 mW, the lanes 236.4 mW)
   * - wire length of the top
     - 314,584 um
     - 361,450 um

The derivative's power is the strip's within 0.2%. Its top spends less on clock and wires between lanes, and
the lanes, which take 97% of it, are the same.

Digests
~~~~~~~

``make release-3-0-hashes`` wrote runs/release_3_0_hashes.csv from the built derivative (final DEF, netlist and
GDS, and its eleven hand-off views), and ``make check-release-3-0`` passes on it. That target first holds the
derivative's copies of the lane's hand-off files to release 2.0's digests (11 of 11), so the lane is release
2.0's byte for byte. Releases 1.0 to 2.0 still match their tables in this build (30, 15, 28, 14 and 28 files).

Clean checkout and release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` on a clean clone of 0e0edda (ee21a45 with README changes only) beside the limits
folder, with build/ a link to an empty folder, rebuilt releases 1.0 to 3.0 to their digests, signed off the 1.2
lane, the 1.3 strip, both grade levels and the derivative with the lock and the record compared (30, 32, 30, 32
and 32 checks), and ran the project's checks on 1.3, the grade and the derivative. All of them pass on the grade
and the derivative, and on 1.3 all but release 1.2's leaf hold bound, which signoff/pending lists (run record
signoff_make_8, 149 minutes). The derivative's release run followed on that checkout, in an output folder of its
own, after the grade lane's whole run of ``make signoff``::

    signoff run signoff/spmv_2row.toml --release -j 8 --out build/signoff/release_spmv_2row
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       1 of 1 items passed, 76 s
    PASS  drc          3 of 3 items passed, 1545 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 278 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS spmv_2row: 32 passed; not applicable: antenna, rebuilt

It compared the lock (3 of 3) and found the record's 18 figures within 2%: setup +50.3 ps, hold +3.5 ps,
113,374 um2, 242.67 mW, as in the recorded run. ``levels`` took the grade lane's whole run of the same checkout,
and the faults were 9 of 9 again. Nothing was left open in the run.
