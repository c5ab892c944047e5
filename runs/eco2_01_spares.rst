Release 1.2 spare groups on both levels
=======================================

Commit f867031 added the spare cell ECO (``make spares``): ``flow/scripts/spare_plan.py`` sizes the groups from
each level's routed DEF, and ``flow/scripts/spares.tcl`` places them on the released routed database. The lane's
start is release 1.0's routed lane, and the strip's start is release 1.1's ECO'd strip with the 1.2 lane's views.
Both stages ran on 8 threads and took under a minute each. The final report, GDS and views followed through the
flow's eco2 variant.

.. image:: ../doc/images/spares_strip.png
   :width: 800

.. image:: ../doc/images/spares_lane.png
   :width: 300

Groups marked on the final layouts (``make spare-pictures``), regular groups orange, dense groups pink.

What the ECO did
----------------

From the change lists (build/eco2/lane/route/changes.txt and build/eco2/strip/route/changes.txt)::

    lane   pitch_um 28.0  regular_groups 11  groups 15  fillers_removed 212  usable_leaves 18  cells_added 225
           spares_moved 0  nets_rerouted 45  start_cells_changed 0  repairs 0
    strip  pitch_um 26.5  regular_groups 25  groups 32  fillers_removed 430  usable_leaves 116  cells_added 468
           spares_moved 0  nets_rerouted 84  start_cells_changed 0  repairs 0
    strip  flop_omitted spare_h00_flop nearest_usable_leaf_um 382.6   (and 11 more in the stations' groups)

The plan asked for 14 groups in the lane. At the largest pitch under the 32.5 um bound that gives at least the
ten regular groups, 28.0 um, eleven grid points fell on allowed ground, so the lane has 15 groups (1.57% of its
14,343 logic cells) and the strip 32 (1.46% of 31,961). Every spare flop's leaf is listed in the change list
(``leaf`` lines). In the lane the stubs run from 1.9 to 45.3 um, in the strip from 0.8 to 7.9 um. The twelve
station groups of the strip have no flop, since every leaf there clocks port registers and the nearest usable
leaf lies about 380 um away, beyond the 65 um reach.

The router freed only the tie nets and the leaves that took a flop (30 and 15 in the lane, 64 and 20 in the
strip), and ended with no violation at both levels. It stopped on no untouched net, so no further net was
destroyed. No cell needed repair, and the ECO's own timing did not move::

    lane   spares routed: setup 62.7 ps, hold 3.5 ps      (start the same)
    strip  spares start: setup 115.2 ps, hold 6.6 ps
    strip  spares routed: setup 115.2 ps, hold 6.6 ps

Both abstracts equal release 1.0's byte for byte (``cmp`` in ``make spare-views``). The hand-off SDCs of both
levels differ from the released ones only in the register that each port budget names as its reference, because
the spare flops join the clock's registers and move the lane's mean arrival from 159.3 to 159.7 ps at SS.

Before and after
----------------

Sign-off figures of the recorded whole runs (run record eco2_02) against release 1.0's lane (lane_07) and
release 1.1's strip (eco1_02).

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
   * - port register skew, worst corner
     - 13.5 ps
     - 13.1 ps
     - 16.9 ps
     - 16.9 ps
   * - power of the workload, TT
     - 26.33 mW
     - 26.36 mW
     - 215.9 mW
     - 216.2 mW
   * - static IR drop (limit 1.0% and 2.0%)
     - 0.23%
     - 0.23%
     - 1.51%
     - 1.51%
   * - cell area
     - 2,131 um2
     - 2,156 um2
     - 5,007 um2
     - 5,056 um2
   * - utilization
     - 52.1%
     - 52.3%
     -
     -
   * - wire length
     - 170,807 um
     - 171,265 um
     - 327,245 um
     - 327,620 um
   * - cells added, removed, moved, resized
     -
     - 225, 0, 0, 0
     -
     - 468, 0, 0, 0
   * - nets rerouted, as sign-off counts them
     -
     - 71
     -
     - 112

Sign-off counts more rerouted nets than the ECO freed (71 against 45, 112 against 84), because detailed routing
moved the wires of some neighbours. The goals allow as many again as the ECO frees, rounded up: 120 in the lane
and 200 in the strip.

Hold on the leaves
------------------

``make spare-leaf-hold-lane`` and ``make spare-leaf-hold-spmv`` compare hold into and out of every register on each
leaf that took a spare flop, on the start and on 1.2, each with its own extraction, in both modes at SS and FF.
No hold slack is negative, but the check also fails a leaf that lost more than 2 ps, and both levels fail it::

    lane   SS  9 of 15 leaves over 2 ps; worst clknet_leaf_37_clk into its registers 36.4 -> 29.5 ps
    lane   FF  1 leaf over 2 ps: clknet_leaf_37_clk 12.2 -> 10.1 ps; worst 1.2 hold on the leaves 9.7 ps
    strip  SS  1 leaf over 2 ps: clknet_leaf_41_clock_branch_3_469_net1 42.1 -> 39.9 ps
    strip  FF  largest loss 1.7 ps; worst 1.2 hold on the leaves 10.5 ps

The stub's wire loads the leaf. On ``clknet_leaf_37_clk`` the flop stands 45.3 um from the leaf, the load rises
from 17.5 to 23.8 fF, the clock reaches the leaf's registers 6.3 ps later at SS, and the slower edge adds 1.8 ps
of library hold time. The two modes give the same figures, since the worst path on every leaf is a scan step.

One attempt was run outside the repository (spares.tcl copied, its routed databases only): a flop was hung only
where its stub was within 6.3 um, the bound that the lane's losses at SS gave with the worst scatter taken off.
Both levels then passed the 2 ps bound (largest loss 1.57 ps in the lane and 1.98 ps in the strip), but the lane
kept 5 of its 15 spare flops and the strip 18 of 20. We kept the nearest-leaf rule and a flop in every group
that has a usable leaf.

A second attempt, run the same way, kept every flop and gave each leaf that took one a double-spacing routing
rule, so that its coupling would fall. It did not close the bound: the lane still failed at SS on 10 leaves
(worst loss 6.1 ps, leaf 37 36.4 to 30.3 ps) and at FF on 4 (2.1 ps), and the strip at SS on 3 (3.1 ps). The
leaves' total capacitance hardly moved (105.5 to 104.3 fF over the lane's 15), because the stub's length and the
flop's pin, not coupling, make the load, and the wider rule lengthened the routes. It also moved 136 untouched
nets in the lane and 402 in the strip, against 20 and 16 without it. Before the ECO only one of the lane's leaves,
and none of the strip's, carried a routing rule.

The check stays open in signoff/pending with these figures. Two other fixes were considered and not run: a clock
buffer ahead of each stub, which would change the clock tree that the frozen table keeps, and a leaf other than
the nearest, which the leaf rule excludes.

Not covered here
----------------

The flat timing of both levels (``spare-flat``) passes, but its setup slack fell from +32.2 ps in release 1.1
to +27.5 ps, on a path inside ``u_lane2`` from the gather queue to the multiplier. We have not traced how much of
that comes from the spare flops' stubs. Neither attempt was taken to final reports, GDS or views. The DRC sample of the recorded runs covers 36 of the
lane's 130 windows and 236 of the strip's 1,176.
