Release 1.1 strip sign-off, recorded whole run: SIGNOFF PASS
==========================================================

Commit ca9d9b0, with the ECO of run record eco1_01 on release 1.0's strip and lane, ``signoff run
signoff/spmv_eco1.toml -j 8 --record``, 55 minutes (the DRC sample took 50 of them). The lock was compared:
the checkout sits beside the limits folder. The verdict::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 181 s
            note: placement: frozen.except allows 538 changes
            note: clock_tree: frozen.except allows 33 changes
    PASS  equiv        6 of 6 items passed, 203 s
    PASS  rtl          7 of 7 items passed, 595 s
            note: not a full proof: 26 of 28892 compare points rest on 20000 random cycles (u_hub.u_control.u_check.u_mul.stage1_fraction[0], ...)
    PASS  mutants      2 of 2 items passed, 1371 s
    PASS  drc          3 of 3 items passed, 3010 s
            note: the deck ran on 236 of the die's 1176 windows; --seed draws others
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       5 of 5 items passed, 261 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spmv_eco1: 31 passed; not applicable: antenna, rebuilt, record

The first whole run of the configuration (commit ff675b5, before the fixes of eco1_01) failed parasitics,
power, ir and shift-mode hold, and passed the other 23 checks, drc among them. Its figures were not kept.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (top_07)
     - this run
     - limit
   * - setup slack, SS
     - 59.5 ps
     - 59.3 ps
     - 0
   * - hold slack, FF
     - 11.8 ps
     - 9.7 ps
     - 0
   * - static IR drop, with the lanes
     - 1.51%
     - 1.51%
     - 2.0%
   * - power of the workload
     - 215.8 mW
     - 215.9 mW
     -
   * - port register skew
     - 16.5 ps
     - 16.9 ps
     - 62.5 ps
   * - top's own cells (synthesis)
     - 18,779
     - 18,993
     - 28,000
   * - cells added, removed, moved, resized
     - 
     - 880, 538, 0, 0
     - 960, 560, 0, 0
   * - nets rerouted
     -
     - 2,194
     - 2,600
   * - mutants caught (all, control)
     - 96.7%, 90%
     - 96.7%, 90%
     - 85%, 70%
   * - coverage of lines, branches
     - 99.5%, 98.9%
     - 99.6%, 98.9%
     - 90%
   * - planted faults caught by the bench
     -
     - 5 of 5
     - every one

The three surviving mutants are release 1.0's (the reset synchronizers, L7's checksum sum select). The mutant
draw holds no mutant of the new logic, which is why the five planted faults stand beside it.
