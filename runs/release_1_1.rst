Release 1.1
===========

The release run used the same clean checkout of commit fa66f9f as ``make signoff`` (run record signoff_make_2),
with its databases, after that run had passed, and with the limits folder beside it. It ran ``signoff run
signoff/spmv_eco1.toml --release -j 8`` in 3,020 s::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       5 of 5 items passed, 153 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS spmv_eco1: 32 passed; not applicable: antenna, rebuilt

The report marks the run as a release run with nothing left unrun. The lock was compared, and the record check
found every figure within 2% of runs/signoff.csv. The lane keeps release 1.0's sign-off (lane_07 and the release
run of release_1_0), and ``make signoff`` signed it off again on this checkout (29 checks, lock and record
compared).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, SS
     - +59.5 ps
     - +59.3 ps
   * - hold slack, FF
     - +11.8 ps
     - +9.7 ps
   * - static IR drop (limit 2.0%)
     - 1.51%
     - 1.51%
   * - die area (goal 114,000 um2)
     - 112,674 um2
     - 112,674 um2
   * - power of the workload
     - 215.8 mW
     - 215.9 mW
   * - bench: block, x load, round trip (cycles)
     - 1,763, 512, 8
     - 1,763, 512, 8
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 880, 538, 0, 0; 2,194

Chip integration takes the strip's GDS, netlist, SPEF, Liberty and SDC of release 1.1 (``make eco-views``). The
strip's LEF and the lane's views are release 1.0's.

What this run did not cover: DRC outside the 236 windows it drew, the 26 rtl compare points that rest on random
cycles, and the kit memories beyond their typical-only views (README, Closed and open).
