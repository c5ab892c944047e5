make signoff from a clean checkout, release 1.1
===============================================

A clean clone of commit fa66f9f beside the limits folder, with build/ a link to an empty folder, ran ``make
signoff THREADS=8``: release 1.0's lane and strip from synthesis to GDS and views, release 1.1's ECO on the
strip, the whole sign-off run of the lane and then of the 1.1 strip, and the project's checks on 1.1 with
release 1.0's layout digests. It took 5,419 s (90 minutes) and exited with 0. Nothing failed. Both sign-off runs
compared the lock, and each record check found its figures within 2% of runs/signoff.csv (18 of 18 items at
each level).

The ECO came out the same as in the recorded run (eco1_02): the ECO'd strip's DEF and netlist hash equal, and
``make check-release-1-1 BUILD=...`` on the clean build matched all 15 digests of runs/release_1_1_hashes.csv.
Release 1.0's layouts rebuilt to all 30 digests of runs/release_1_0_hashes.csv.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``lane-final top-gds views eco-final``
     - release 1.0's GDS and views, read back; the ECO's database, DEF, netlist and GDS. The ECO stage gave
       771 plan cells, 38 and 70 hold buffers in its two rounds, and no released cell changed
   * - ``signoff run signoff/spmv_lane.toml -j 8``
     - SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/spmv_eco1.toml -j 8``
     - SIGNOFF PASS spmv_eco1: 32 passed; not applicable: antenna, rebuilt
   * - ``check-release-1-0``
     - DIGEST PASS 30 files of build match runs/release_1_0_hashes.csv
   * - ``check-scan-lane``
     - 4 passed: chains of 602, 603, 603 and 603 flops
   * - ``check-targets-lane``, ``check-targets-spmv``
     - 5 and 4 passed: routed lane 52.1%, SLVT 7.2%; plain channels 2.160 um, SLVT 1.7% of the strip's own
       31,961 cells and 6.0% overall
   * - ``eco-frozen-check``
     - the committed frozen table equals the one the ECO gives
   * - ``eco-check-scan``
     - 4 passed: chains of 6,559, 6,569, 6,568 and 6,602 flops (26,298 scan flops)
   * - ``eco-check-xprop``, ``eco-check-wrap``
     - 6 passed; both seeds pass through the counter's wrap
   * - ``eco-flat``
     - all four sessions pass: func setup +32.2 ps (SS), hold +8.3 ps (FF); shift hold +24.7 ps (SS),
       +8.3 ps (FF)
   * - ``eco-clock-levels``
     - passes at SS and FF, limit 50 ps
   * - ``eco-flat-sim``
     - roundtrip: round trip 8 cycles (limit 9); workload: matches the reference model, CHECKS reads
       0x0000_0001 after it
   * - ``eco-views``
     - every view reads back; the strip's LEF equals release 1.0's byte for byte

The DRC verdicts cover the windows that each run drew (36 of the lane's 130, 236 of the strip's 1,176).
