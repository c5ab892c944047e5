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

A third attempt, run the same way, started from a survey of the 1.2 ECO (its group places and every allowed
leaf's registers, measured from the flops' origins). It showed that the longest stubs did not all come from
geometry. A leaf took one flop, and the groups chose in their own order, so a flop found its nearest leaves
taken: six of the lane's 15 flops and two of the strip's 20 do not hang on their nearest allowed leaf::

    lane   spare_g12_flop  took clknet_leaf_37_clk 45.3 um   nearest clknet_leaf_49_clk  9.5 um
           spare_g13_flop  took clknet_leaf_33_clk 32.9 um   nearest clknet_leaf_49_clk  2.2 um
           spare_g03_flop  took clknet_leaf_17_clk 37.7 um   nearest clknet_leaf_16_clk 24.9 um
           spare_g07_flop  took clknet_leaf_51_clk 25.8 um   nearest clknet_leaf_49_clk 24.2 um
           spare_g14_flop  took clknet_leaf_13_clk  8.0 um   nearest clknet_leaf_32_clk  3.6 um
           spare_g04_flop  took clknet_leaf_32_clk 13.8 um   nearest clknet_leaf_8_clk  13.2 um
    strip  spare_h25_flop  2.9 um against 1.2 um, spare_h28_flop 1.9 um against 1.0 um

The attempt let the flops choose nearest first, over the whole level, and let a leaf take up to three ("a few"
in the plan's rule). 14 of the lane's flops and all 20 of the strip's then hang on their nearest leaf, and the
longest lane stub falls from 45.3 to 26.9 um. The groups, their cells and the leaf rule were unchanged. Both
routes ended with no violation, 41 and 82 nets freed. Its leaf hold check, the same script and bound:

.. list-table::
   :header-rows: 1

   * - level and corner
     - released 1.2
     - third attempt
   * - lane, SS
     - 9 of 15 leaves over 2 ps, largest loss 6.9 ps (leaf 37)
     - 4 of 11 leaves over, largest loss 5.4 ps (leaf 49, three flops)
   * - lane, FF
     - 1 leaf over, 2.1 ps (leaf 37)
     - 1 leaf over, 2.2 ps (leaf 49)
   * - strip, SS
     - 1 of 20 leaves over, 2.2 ps (leaf 41)
     - 2 of 18 leaves over, 2.3 ps (leaf 80, two flops) and 2.2 ps (leaf 41)
   * - strip, FF
     - passes, largest loss 1.7 ps
     - passes, largest loss 1.7 ps

It did not close the bound. The lane's worst loss moved to the leaf that took three flops, and the strip's leaf
41 keeps its 7.9 um stub, which alone loses 2.2 ps at SS. The survey also shows why no assignment can close the
lane at SS: six lane groups (``g00``, ``g03``, ``g04``, ``g06``, ``g07``, ``g08``) stand 13 to 27 um from every
allowed leaf, and in the released ECO stubs of 13.8 to 37.7 um cost 2.7 to 4.6 ps at SS. Moving the groups
toward the leaves was measured on the survey only: shifting each group centre up to 4 um within its grid cell
already leaves a cell 36.4 um from its nearest group centre, beyond the 32.5 um bound of the Floorplan document, and still leaves stubs of 15 to 22 um.
The strip's hold check in this attempt read release 1.2's lane Liberty, not one written from the attempt's lane.

Release 1.2 keeps its ECO. The third attempt is not a clear gain (the lane's FF miss and the strip's SS misses
stay, one more leaf fails in the strip), and taking it would change a released layout. The check stays open in
signoff/pending with these figures, after three attempts. Two other fixes were considered and not run: a clock
buffer ahead of each stub, which would change the clock tree that the frozen table keeps, and a leaf other than
the nearest, which the leaf rule excludes. The Integration notes say which flops are off their nearest leaf.

Not covered here
----------------

The flat timing of both levels (``spare-flat``) passes, but its setup slack fell from +32.2 ps in release 1.1
to +27.5 ps. A session outside the repository timed both flat designs at SS in the functional mode (the flat
timing script up to its slack, then the eight worst endpoints). In release 1.1 the worst paths run inside each
lane from ``u_mac.sum_odd[1]`` to ``u_mac.u_accumulator.stage1_sum[27]`` (+32.2 ps); in 1.2 from
``u_gather_queue.mac_x[17]``, clocked by ``clknet_leaf_53_clk``, to ``u_mac.u_multiplier.stage1_fraction[8]``
(+27.5 ps), in all eight lanes alike. Leaf 53 took ``spare_g08_flop`` on a 26.9 um stub, and its registers' clock
arrives 4.6 ps later at SS (the hold loss above), which is the 4.7 ps lost on this path. None of the three
attempts was taken to final reports, GDS or views. The DRC sample of the recorded runs covers 36 of the
lane's 130 windows and 236 of the strip's 1,176.
