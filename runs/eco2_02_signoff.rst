Release 1.2 sign-off, recorded whole runs: SIGNOFF PASS at both levels
=======================================================================

With the ECO of run record eco2_01 built from commit f867031, ``signoff run signoff/spmv_lane_eco2.toml -j 8
--record`` ran first (7 minutes), then ``signoff run signoff/spmv_eco2.toml -j 8 --record`` (24 minutes, DRC
22 of them), one after the other. The checkout sat beside the limits folder, so both runs compared the lock. The
lane's verdict::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 57 s
            note: clock_tree: frozen.except allows 15 changes
            note: logic: frozen.except allows 15 changes
    PASS  equiv        6 of 6 items passed, 60 s
    PASS  drc          3 of 3 items passed, 351 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spmv_lane_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the strip's::

    PASS  frozen       8 of 8 items passed, 77 s
            note: clock_tree: frozen.except allows 20 changes
            note: logic: frozen.except allows 20 changes
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  drc          3 of 3 items passed, 1332 s
            note: the deck ran on 236 of the die's 1176 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       5 of 5 items passed, 111 s
    SIGNOFF PASS spmv_eco2: 31 passed; not applicable: antenna, rebuilt, record

The frozen tables keep ports, pins, pin order, outline, placement, clock tree and logic against each level's
start, and every item printed 0 changes. The ``except`` entries name only the spare flops (``spare_g*_flop``,
``spare_h*_flop``), which join the clock tree. Sign-off's logic and clock tree comparison took the cells that
only tie nets reach without an entry: the spare gates, buffers and tie cells drive nothing, and none of them
was counted as a change. ``equiv`` compared each level with the synthesis of its start (release 1.0's lane
netlist, release 1.1's patched strip netlist) and proved every output, register and macro input. The strip's
``levels`` check read the lane's run of this commit (``spmv_lane : build/signoff/spmv_lane_eco2/report.json says
PASS``).

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - lane
     - strip
   * - cells added
     - 225 and 468 (the groups, no repair)
     - 225
     - 468
   * - cells removed, moved, resized
     - 0
     - 0, 0, 0
     - 0, 0, 0
   * - nets rerouted
     - 120 and 200
     - 71
     - 112

Slack, power and drop are in eco2_01's before-and-after table. The drop stays at 0.23% in the lane and 1.51% in
the strip, and the power rises by 0.03 mW and 0.3 mW.

What these runs do not cover: DRC outside the windows drawn (36 of 130 in the lane, 236 of 1,176 in the strip),
and the kit memories beyond their typical-only views. The project's own checks on 1.2 are in the clean-checkout
run (signoff_make_3), and the leaf hold bound that they leave open is in eco2_01.
