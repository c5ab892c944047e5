Project checks
==============

Sign-off does not trace scan chains, does not simulate from an unknown state, does not time both levels flat,
and does not judge the Vt mix, the routed lane's utilization, the channels between partitions or the clock
across the levels. We cover these with short checks of our own. Each prints one line per item and closes with an ``N passed, N failed`` line, and each exits non-zero on any
failure or when its input is missing. The simulator and its options are kept in ``tools/checks.mk``.

.. list-table::
   :header-rows: 1

   * - target
     - script or testbench
     - reads
   * - ``check-scan-lane``, ``check-scan-spmv``
     - ``flow/scripts/check_scan.py``
     - the stitched netlists (``LANE_SCAN_NETLISTS``, ``TOP_SCAN_NETLISTS``), the kit's Liberty files and the
       models in ``tb/models``
   * - ``check-xprop``
     - ``tests/xcheck/xcheck_tb.sv``
     - the RTL of the top, as the testbench runs it, and the models in ``tb/models``
   * - ``check-shift-entry``, ``check-shift-entry-900``, ``check-shift-entry-2row``
     - ``tests/shift/shift_entry_tb.sv``
     - the RTL of the top from release 1.0's, the grade's and the derivative's sources, the stored cases and the
       models in ``tb/models``
   * - ``check-targets-lane``, ``check-targets-spmv``
     - ``flow/scripts/check_targets.py``
     - the DEF of each stage, the kit's LEFs and the lane's LEF
   * - ``top-flat``
     - ``flow/spmv/flat_timing.tcl``
     - both levels' final netlists and SPEF, in both modes at SS and FF (:doc:`clocking`)
   * - ``check-clock-levels``
     - ``flow/spmv/clock_levels.tcl``
     - the same, in the functional mode (:doc:`clocking`, Clock across the levels)
   * - ``flat-sim``
     - ``flow/scripts/flat_sim.py`` with ``tb/spmv_tb.sv``
     - the top's final netlist with the lane's in all eight places
   * - ``lane-final-equiv``, ``top-final-equiv``
     - the equivalence job of the placed netlists' proof in CI
     - a level's final netlist and the RTL reference that its synthesis wrote, with scan held off; in the
       grade's and the derivative's check groups as ``grade-check-final-equiv`` and ``2row-check-final-equiv``
   * - ``views-check``
     - ``flow/scripts/check_views.tcl``, ``flow/scripts/check_gds.py``
     - the hand-off views (:doc:`integration`)

Scan shift
----------

The script follows every chain from its ``scan_in`` bit through the scan flops' SI and QN pins, passing through
buffers and inverters, to a ``scan_out`` bit. At the top, a lane instance is passed through by the lane's own
chains. Every scan flop of the level must lie on exactly one chain, and chain ``k`` must end at ``scan_out[k]``.

The netlist is then simulated in four states with ``scan_en`` high and the clock at the shift period of 10 ns.
Each chain is given 0011 repeated eight times and then a single one between 16 zeros, chain ``k`` starting
``5 k`` cycles late so that data leaking into another chain arrives at the wrong time. The check passes when every
bit comes out of the matching ``scan_out`` exactly the chain's length later, inverted when the chain has an odd
number of inversions. The script also reports the delay and polarity at which the pattern was seen, found from
the simulation alone.

The kit has no Verilog of its cells, so the cells are modelled from their Liberty functions at run time (in
``build/checks``). The clock gate and the memories use the testbench models, and fillers and decaps, which have
no pins, take empty modules.

Four-state reset
----------------

The testbench starts the top with every register and both resets unknown. Both resets are asserted before the
first rising edge of ``clk``, held for six ``pclk`` cycles, and released apart. Three APB transfers follow (a write
of ABS_TOL, a read of STATUS and a write of COUNT 0 above its limit), and the run goes on for 400 ``clk`` cycles.
Every control output is sampled at each falling edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - output
     - judged from
     - must also be seen high
   * - ``ld_ready``, ``res_valid``, ``chk_done``, ``chk_pass``
     - 3 ``clk`` cycles after assertion
     - ``ld_ready``
   * - ``apb_pready``, ``apb_pslverr``
     - 3 ``pclk`` cycles after assertion
     - both

The data outputs (``res_data``, ``apb_prdata``) are not judged.

Shift entry
-----------

Shift may begin at any time, and the RTL's assertions must not judge the states that it leaves. The testbench
loads a block of 300 words in every lane with every column in bank 0, so that the gather queues fill, and enters
shift in one of two places: 20 ``clk`` cycles after the last x beat, while the compute runs, or during READ_Y,
after 40 beats have been taken and with ``res_ready`` held low so that beats wait in the result station. Both
clocks stop low and restart together from one 10 ns source, and ``scan_en`` rises 20 ns later for 400 cycles with
``scan_in`` at 0 and the load stream and the APB idle. The run then restores the clocks, asserts and releases
both resets, judges the reset state, and runs a whole block of a stored case (``small`` after the compute entry,
``onebank`` after the READ_Y entry) with its check, its registers and all 512 result beats.

A run passes only when the simulator exits 0, which a failed assertion prevents, and the summary shows passes and
no failure. In RTL, ``scan_en`` only opens the clock gates, since the chains are stitched in layout, so the runs
exercise registers that load in every cycle of shift, not shifted data. The blocks that shift interrupts are not
judged.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - measured as
     - limit
   * - SLVT share
     - standard cells whose name ends in ``_SL`` over all standard cells, without taps, fillers and decaps. At
       the top, once for its own cells and once with eight times the lane's routed cells.
     - 35%
   * - lane utilization
     - standard cells with taps and the memories over the core, the box around the rows, not over the box
       around the cells. Reported at every stage and judged after routing.
     - 51% to 53%, the specification's 52% within a point
   * - plain channels
     - gaps between neighbouring lane instances. A gap that holds rows is the hub's and is not judged.
     - 12 um

Last results
------------

Run by ``make signoff`` on a clean checkout of commit ``08a7f0f`` (run record signoff_make_1), on the final
layouts of both levels.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``check-scan-lane``
     - routed lane, 2,411 scan flops
     - 4 passed, 0 failed. Chains of 602, 603, 603 and 603 flops, each seen after exactly its length.
   * - ``check-scan-spmv``
     - routed strip with the lane's netlist in all eight places, 26,265 scan flops
     - 4 passed, 0 failed. Chains of 6,559, 6,569, 6,568 and 6,569 flops.
   * - ``check-xprop``
     - RTL top
     - 6 passed, 0 failed. No unknown in 608 ``clk`` samples and 587 APB samples.
   * - ``check-targets-lane``
     - floorplan, placement, clock tree, routing
     - 5 passed, 0 failed. SLVT 7.2% after routing. Utilization 49.5%, 49.7%, 51.8% and 52.1% by stage, of a
       90.94 x 127.71 um core.
   * - ``check-targets-spmv``
     - routed strip
     - 4 passed, 0 failed. Plain channels 2.160 um, SLVT 1.7% of the top's own cells, 6.0% overall.
   * - ``top-flat``, ``check-clock-levels``
     - final layouts of both levels
     - every session passes (:doc:`clocking`)

Each check was also seen to fail on a damaged input in ``build/checks``:

* Scan: a netlist with one SI pin left open fails chain 3 (it reaches nothing after 475 flops, nothing is seen
  at ``scan_out[3]``, 128 flops are on no chain). Two SI nets swapped within one chain leave 226 flops on no
  chain. Two SI nets swapped between chains 1 and 3 end each chain at the other's output, and the pattern is seen
  513 and 693 cycles late.
* Reset: an RTL copy whose ``spmv_apb`` drops the reset of the PSLVERR register fails ``apb_pslverr`` (unknown in
  92 samples, first at 31.25 ns).
* Targets: every LVT cell swapped for its SLVT twin gives 100% SLVT. The northern 40% of the rows removed give a
  utilization of 78.1%. Lanes 5 to 7 moved 15 um east give a plain channel of 17.16 um. The lane's placement
  (49.7%) given as the final stage fails the routed utilization band of 51% to 53%.


Flat netlist simulation
-----------------------

Sign-off simulates each level's own netlist with the levels below it as RTL. The flat netlist is the top's
netlist with every lane instance taken as the lane's final netlist, and we run the top-level testbench on it
ourselves. The run passes when the testbench closes with BENCH PASS and the gather round trip
(``FIGURE round_trip_cycles``) is at most the specification's 9 cycles.

The check reads:

* the lane's final netlist (``build/spmv_lane/final/spmv_lane.v``, from ``make lane-final``),
* the top's netlist of the latest stage that has one, in the order final, route, cts and place
  (``FLAT_TOP_NETLIST``),
* the kit's Liberty files, from which the cells are modelled at run time as for the scan check,
* the memory and clock gate models in ``tb/models`` and the testbench ``tb/spmv_tb.sv``.

Both netlists are copied into ``build/flat_sim`` before the build, because the back end may rewrite them
during a run. The testbench holds ``scan_en`` and ``scan_in`` at 0. The simulator builds the design in its
Verilator mode on four threads, in two states, with every register and memory word starting at a random value
(``--x-initial unique``, ``+verilator+rand+reset+2``). The runs are ``+test=roundtrip`` and ``+test=workload`` at
1.25 ns. A missing netlist, a failed build or a run longer than 900 s fails the check.

.. code-block:: sh

   make lane-final top-place
   make flat-sim
   make flat-sim FLAT_TOP_NETLIST=build/spmv/route/spmv.v FLAT_SIM_SEED=2

The simulator command and its options are kept in ``tools/flat_sim.mk``.

The last run was made by ``make signoff`` on a clean checkout of commit ``08a7f0f``, with the lane's final
netlist (SHA-256 ``037ccf8f94ec``, first 12 digits) and the top's final netlist (``3b47f84b2a68``). The build
took 14 s. The figures match the RTL testbench cycle for cycle.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``+test=roundtrip``
     - BENCH PASS, round trip 8 cycles (limit 9) with every lane's monitor word as expected
     - 37 s
   * - ``+test=workload``
     - BENCH PASS, the results match the reference model's, block 1,763 cycles, x load 512 cycles, largest
       gather latency 41 cycles
     - 53 s

Earlier placed, clock tree and routed netlists of the top gave the same round trip of 8 cycles. The routed netlist keeps
its filler cells, which take empty modules.

The check was seen to fail on bad inputs in ``build/flat_sim/bad``:

* A lane netlist with one inverter in the monitor's latency logic replaced by a buffer reads a round trip of
  0 cycles, and every lane's monitor word mismatches (10 failed checks).
* A lane netlist with one comma removed fails the build with a syntax error.
* A missing top netlist, and a build folder with no top stage at all, fail before the build.
* A run limit of 20 s stops the round trip run and fails it.

Not run: the other testbench runs on the flat netlist, other seeds, and a four-state run.

Release 1.1
-----------

Release 1.1 runs the same checks on the ECO's layout, the patched RTL and the patched testbench, each through a
target of ``mk/eco.mk`` with a folder of its own under ``build/eco``, and adds the counter's wrap, the frozen
table and release 1.0's layout digests. ``make signoff`` runs them all.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - result at commit ca9d9b0
   * - ``check-release-1-0``
     - release 1.0's built layouts, netlists and views against ``runs/release_1_0_hashes.csv``
     - 30 files match (GDS digests leave out the stream dates only)
   * - ``eco-frozen-check``
     - the ECO's change list against ``signoff/spmv_eco1.frozen.toml``
     - equal
   * - ``eco-check-scan``
     - ECO'd strip with the lane's netlist in all eight places, 26,298 scan flops
     - 4 passed, 0 failed. Chains of 6,559, 6,569, 6,568 and 6,602 flops, chain 3 now true.
   * - ``eco-check-xprop``
     - patched RTL top
     - 6 passed, 0 failed
   * - ``eco-check-wrap`` (``check-checks-wrap``)
     - patched ``spmv_apb`` alone, 90,000 checks, three quarters failing, seeds 1 and 2
     - both seeds pass, 25 CHECKS reads each, through both halves' wrap at 65,536
   * - ``eco-flat``
     - ECO'd strip and the lane, both modes, SS and FF
     - every session passes. func: setup +32.2 ps (SS), hold +8.3 ps (FF). shift: hold +24.7 ps (SS),
       +8.3 ps (FF)
   * - ``eco-clock-levels``
     - the same, functional mode
     - lanes' flops -8.1 to +12.7 ps from the top's 6,809 registers at SS, -2.1 to +12.6 ps at FF (limit 50)
   * - ``eco-flat-sim``
     - ECO'd strip's netlist (``46aab8485bb1``) with the lane's (``037ccf8f94ec``), patched testbench
     - roundtrip: round trip 8 cycles (limit 9). workload: results match the reference model, and CHECKS
       reads 0x0000_0001 after it
   * - ``eco-views``
     - the ECO's database, release 1.0's lane views
     - every view reads back. The strip's LEF equals release 1.0's byte for byte.

The counter's wrap needs more checks than the testbench can run, so the unit bench
``tests/unit/checks`` drives the patched ``spmv_apb`` directly, with STATUS bits 8 and 9 as the sequencer drives
them, and reads CHECKS through APB around both wraps. With the counter cut to 15 bits in a scratch copy it fails
from check 40,001. ``eco-frozen-check`` fails on a change list with one removed cell more, and
``check-release-1-0`` fails on a layout with one coordinate moved, a missing view and a cut GDS. The flat
simulation, scan and view checks keep the failing inputs of release 1.0's section above.

Release 1.2
-----------

Release 1.2 changes no RTL and no testbench, so its checks read release 1.1's patched sources and both 1.2
layouts. Each is a target of ``mk/spare_checks.mk`` with a folder of its own under ``build/eco2/checks``, and
``make spare-checks`` runs them all. ``make signoff`` adds the scan faults and the three releases' digests.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - result (run record signoff_make_4)
   * - ``check-release-1-0``, ``check-release-1-1``, ``check-release-1-2``
     - each release's layouts, netlists and views against its recorded digests
     - 30, 15 and 28 files match
   * - ``spare-check-xprop``
     - patched RTL top
     - 6 passed, 0 failed
   * - ``spare-check-scan-lane``, ``spare-check-scan-spmv``
     - 1.2 lane alone, and the 1.2 strip with the 1.2 lane in all eight places
     - 4 passed at each level. Chains of 602, 603, 603 and 603 flops in the lane and 6,559, 6,569, 6,568 and
       6,602 in the strip, as in 1.1. 15 and 20 unused spare flops exempted, 2 and 8 reset synchronizer stages
   * - ``check-scan-faults``
     - a copy of each 1.2 netlist with a released flop off its chain, and one with a spare flop's output on
       another spare's input
     - each of the four copies fails on exactly its expected line
   * - ``spare-targets-lane``, ``spare-targets-spmv``
     - the 1.2 lane's final DEF as its routed stage, the 1.2 strip with the 1.2 lane
     - lane 52.3% and SLVT 7.1%. Strip SLVT 1.6% of its own cells and 5.9% overall, widest plain channel
       2.160 um
   * - ``spare-flat``
     - 1.2 strip and lane, both modes, SS and FF
     - every session passes. func: setup +27.5 ps (SS), hold +8.3 ps (FF). shift: setup +347.5 ps (SS), hold
       +8.3 ps (FF)
   * - ``spare-clock-levels``
     - release 1.1's pair, then release 1.2's, functional mode
     - lanes' flops -7.8 to +13.0 ps from the top's registers at SS and -2.0 to +12.8 ps at FF (limit 50). Every
       lane has 15 registers more than in 1.1 and the top 20, one for each spare flop
   * - ``spare-flat-sim``
     - both 1.2 netlists, patched testbench
     - round trip 8 cycles (limit 9), workload results match the reference model
   * - ``spare-views``
     - both levels' views from the 1.2 databases
     - every view reads back, both GDS match their LEFs, both LEFs equal release 1.0's
   * - ``spare-leaf-hold-lane``, ``spare-leaf-hold-spmv``
     - each leaf that took a spare flop, on the start and on 1.2, both modes, SS and FF
     - fails. Every hold slack is positive (9.7 ps in the lane, 10.5 ps in the strip at FF), but nine lane
       leaves and one strip leaf lose more than 2 ps at SS, and one lane leaf 2.1 ps at FF (run record eco2_01)

The flat setup slack fell from +32.2 to +27.5 ps. The path lies inside ``u_lane2``, from the gather queue to the
multiplier, and the lane's own sign-off gives +41.4 ps for its worst register path at SS. We have not traced
how much of the 4.7 ps comes from the spare flops' stubs on the lane's leaves.

The scan check fails on the copies that ``flow/scripts/scan_faults.py`` writes, as above. The leaf hold check
fails on a leaf name that is not in the database, an unparsed change list line, a leaf whose buffer differs, a
spare flop that is not on its leaf, a loss bound of -1 ps, and an SDC with 50 ps of hold uncertainty. The
clock level comparison fails when a spare flop is not counted.

Release 1.3
-----------

Release 1.3 changes one connection of the 1.2 strip, so its checks read release 1.3's patched sources, the fixed
strip and the 1.2 lane. Each is a target of ``mk/release_1_3.mk``, ``mk/metal_fix.mk`` or
``mk/release_1_3_bench.mk`` with a folder of its own under ``build/eco3``, and ``make fix-checks`` runs them all.
The lane's own checks are release 1.2's targets, since the lane does not change.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - result (run record release_1_3)
   * - ``fix-changes``
     - 1.2 and 1.3 final DEF and GDS of the strip
     - two nets changed, both named by the fix. Shapes differ on M1, V1, M2, V2 and M3 in the DEF and in the
       merged geometry of V1, M2, V2 and M3. No other cell of the GDS differs
   * - ``fix-timing``
     - the enable path into the response clock gate, on 1.2 and 1.3, each with its own extraction
     - setup +765.0 to +960.3 ps at SS, hold +92.1 to +82.7 ps at FF
   * - ``check-old-response-enable``
     - 1.3's sources with the old enable, the 1.3 testbench
     - the bench fails in ``core_reset`` on the crossing check and nowhere else
   * - ``fix-check-xprop``
     - 1.3 RTL top
     - 6 passed, 0 failed
   * - ``fix-check-scan-spmv``, ``fix-check-scan-faults``
     - the 1.3 strip with the 1.2 lane in all eight places, and the bad copies of both levels
     - 4 passed, chains as in 1.2. Each bad copy fails on exactly its expected line
   * - ``fix-targets-spmv``
     - the 1.3 strip with the 1.2 lane
     - SLVT 1.6% of its own cells and 5.9% overall, widest plain channel 2.160 um
   * - ``fix-flat``
     - 1.3 strip and 1.2 lane, both modes, SS and FF
     - every session passes, with release 1.2's figures
   * - ``fix-clock-levels``
     - release 1.2's pair, then release 1.3's, functional mode
     - every level has exactly release 1.2's registers, lanes within -7.8 to +13.0 ps at SS
   * - ``fix-flat-sim``
     - the 1.3 strip's and the 1.2 lane's netlists, 1.3 testbench, with ``core_reset``
     - round trip 8 cycles, workload matches the reference model, the sweep gives 114 reads as on RTL
   * - ``fix-views``
     - the strip's views from the 1.3 database beside the 1.2 lane's
     - every view reads back. LEF equals 1.0's, Liberty and SDC equal 1.2's
   * - ``fix-leaf-hold-spmv``
     - the strip's spare-flop leaves, release 1.1 against 1.3
     - fails as for 1.2: one leaf loses 2.2 ps at SS, every slack positive

``def_changes.py`` fails on a component moved by one site, on a segment of another net shifted, and when the
fix's own nets are not allowed. ``gds_changes.py`` fails on a shape added to the lane's cell.
``check-old-response-enable`` fails when the patch changes only a comment (the bench passes), on a fault that
prints BENCH FAIL, and on the old enable together with another fault.

Release 2.0, the 900 MHz grade
------------------------------

The grade is a new layout of both levels, so every check that release 1.3 passed runs again on the grade's final
layouts, its patched sources and its testbench at 1.111 ns. Each is a target of ``mk/grade_900.mk`` or
``mk/grade_900_bench.mk``, runs the level's own target in the grade's build folder (``build/grade_900``), and
``make grade-checks`` runs them all. The results below are from commit 4eed40e's layouts.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - result
   * - ``grade-check-scan``
     - both levels' final netlists
     - 4 passed at each level. Lane chains of 602 and 603 flops, strip chains of 6,567 to 6,578, 35 unused spare
       flops exempted
   * - ``grade-check-scan-faults``
     - the bad copies of both levels' final netlists
     - each bad copy fails on exactly its expected line
   * - ``grade-check-xprop``
     - the grade's RTL top
     - 6 passed, 0 failed
   * - ``grade-check-targets``
     - the lane's stages and the strip's final DEF
     - lane 52.5% after routing (band 51% to 53%), SLVT 13.9%; strip SLVT 3.8% of its own cells and 11.8%
       overall, widest plain channel 2.160 um
   * - ``grade-check-flat``
     - both levels' routed netlists and parasitics, both modes, SS and FF, at 1.111 ns
     - every session passes: setup +23.7 ps at SS, hold +3.0 ps at SS and +9.2 ps at FF
   * - ``grade-check-clock-levels``
     - the final strip with the grade lane's netlist and SPEF, functional mode
     - lanes within -0.7 to +9.9 ps of the top's 6,832 registers at SS, +3.2 to +8.7 ps at FF
   * - ``grade-check-flat-sim``
     - both levels' final netlists, the grade's testbench at 1.111 ns, with ``core_reset``
     - round trip 8 cycles, the workload matches the reference model, the reset sweep passes
   * - ``grade-views``
     - both levels' views from the final databases, read back
     - every view reads back. Both LEFs equal release 1.0's byte for byte
   * - ``check-grade-faults``
     - the grade's sources with each of the six planted faults, the grade's testbench at 1.111 ns
     - each fault fails the bench with its expected message

Release 1.2's leaf hold bound is not run on the grade. It measures the hold lost on the leaves to which an ECO
added a spare flop, against the layout before the ECO, and the grade's spare flops are placed and clocked with the
logic, so there is no such layout to compare with.

Release 3.0, the two-row derivative
-----------------------------------

The derivative is a new layout of the top around the grade's lane, so every check that release 2.0 passed runs
again on the derivative's final top with the grade's final lane, its patched sources and its testbench at
1.111 ns. Each is a target of ``mk/spmv_2row.mk`` or ``mk/spmv_2row_bench.mk`` that runs the level's own target in
the derivative's build folder (``build/spmv_2row``), and ``make 2row-checks`` runs them all. The results below are
from commit 0469a4e's layouts. The floorplan check is new with the derivative.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - result
   * - ``2row-check-scan``
     - the final top with the grade's final lane
     - 4 passed. Chains of 6,567 to 6,578 flops through both stations, the hub and all eight lanes, 40 unused
       spare flops exempted
   * - ``2row-check-scan-faults``
     - the bad copies of the final top
     - each bad copy fails on exactly its expected line
   * - ``2row-check-xprop``
     - the derivative's RTL top
     - 6 passed, 0 failed
   * - ``2row-check-targets``
     - the final DEF with the grade's lane
     - outline 419.904 x 270.000 um within 440 x 270 um, SLVT 2.6% of the top's own cells and 11.4% overall,
       widest of four plain channels 2.160 um, spare cells 1.26% of the top's cells. It fails on the strip's
       outline and on release 1.0's strip, which has no spares
   * - ``2row-check-floorplan``, ``2row-check-final-floorplan``
     - the placed and the final DEF, with the geometry and the lane's LEF
     - 6 passed: lanes at their origins and orientations, all 15,544 lane pins on the top's tracks, four plain
       channels with no cell, port sides, fences, routing layers. With L0 and L1 mirrored at 135.0 um it fails
       on 3,858 pins 14 nm off their tracks
   * - ``2row-check-flat``
     - both levels' routed netlists and parasitics, both modes, SS and FF, at 1.111 ns
     - every session passes: setup +27.1 ps at SS, hold +17.4 ps at SS and +6.4 ps at FF
   * - ``2row-check-clock-levels``
     - the final top with the grade lane's netlist and SPEF, functional mode
     - lanes within -9.4 to +4.7 ps of the top's 6,837 registers at SS, +1.4 to +8.6 ps at FF
   * - ``2row-check-flat-sim``
     - both levels' final netlists, the testbench at 1.111 ns, with ``core_reset``
     - round trip 8 cycles, the workload matches the reference model, the reset sweep passes
   * - ``2row-views``
     - the derivative's views from its final database, read back
     - every view reads back, and the lane's 11 hand-off files equal release 2.0's digests
   * - ``check-2row-faults``
     - the derivative's sources with each of the eight planted faults, the testbench at 1.111 ns
     - each fault fails the bench with its expected messages
