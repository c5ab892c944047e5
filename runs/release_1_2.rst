Release 1.2
===========

The release runs used the same clean checkout of commit 5be3e9f as ``make signoff`` (run record signoff_make_4),
with its databases, after that run, and with the limits folder beside it. They ran one after the other,
``signoff run signoff/spmv_lane_eco2.toml --release -j 8`` in 437 s and ``signoff run signoff/spmv_eco2.toml
--release -j 8`` in 1,519 s::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 58 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS spmv_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 81 s
    PASS  drc          3 of 3 items passed, 1392 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       5 of 5 items passed, 119 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS spmv_eco2: 32 passed; not applicable: antenna, rebuilt

Each report marks its run as a release run with nothing left unrun. The lock was compared, and each record check
found every figure within 2% of runs/signoff.csv. The strip's ``levels`` check read the lane's release run of the
same checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.0
     - lane 1.2
     - strip 1.1
     - strip 1.2
   * - setup slack, SS
     - +38.5 ps
     - +38.5 ps
     - +59.3 ps
     - +61.0 ps
   * - hold slack, FF
     - +8.0 ps
     - +8.0 ps
     - +9.7 ps
     - +10.2 ps
   * - static IR drop
     - 0.23%
     - 0.23%
     - 1.51%
     - 1.51%
   * - power of the workload
     - 26.3 mW
     - 26.4 mW
     - 215.9 mW
     - 216.2 mW
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 225, 0, 0, 0; 71
     -
     - 468, 0, 0, 0; 112

Release 1.2's layout digests (runs/release_1_2_hashes.csv, 28 files: each level's final DEF, netlist and GDS and
its hand-off views) were written after the recorded runs of eco2_02, and this checkout rebuilt to all of them.
A later metal-only fix starts from that database (Metal-only changes).

Chip integration takes the strip's and the lane's GDS, netlists, SPEF, Liberty and SDC of release 1.2 (``make
spare-views``, build/eco2/views). Neither LEF changes.

What these runs did not cover: DRC outside the windows drawn (36 of the lane's 130, 236 of the strip's 1,176),
the 26 and 53 rtl compare points that rest on random cycles, and the kit memories beyond their typical-only
views. The project's leaf hold bound is open (signoff/pending, run record eco2_01), so ``make signoff`` exits
non-zero although every sign-off run passes.
