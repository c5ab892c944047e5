Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was
shown with a failing case. The fixes are in the specification (:doc:`plan`,
:doc:`interface`, :doc:`lane`). The last column names the testbench run
(``+test=NAME``) or flow run that covers the finding; the verdicts of those
runs are in the README and in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A reset of one domain alone left the command and status crossings
       half reset: ``rst_n`` pulsed just after an APB write of LOAD_X started
       LOAD_X after release with no command, and ``presetn`` alone invented a
       completion.
     - high
     - Either reset clears both halves of every crossing. A command caught in
       the crossing is dropped and STATUS says so. Leaving ``shift`` needs
       both resets.
     - ``core_reset``, ``apb_reset``
   * - 2
     - The load stream has no end marker: 511 x beats left LOAD_X waiting
       forever, and 513 beats shifted the next LOAD_X by four elements with a
       checksum that still passed.
     - high
     - A command during an incomplete load ends it with the COUNT flag.
       Outside a load phase beats are taken and dropped with the COUNT flag.
     - ``load_errors``
   * - 3
     - ``presetn`` alone in mid-block reset the tolerances and word counts,
       so a correct block failed its check or LOAD_A sent beats to the wrong
       lanes; the 32-bit values crossed unsynchronized.
     - medium
     - The sequencer copies counts and tolerances into ``clk`` registers when
       it accepts a command and uses only the copies.
     - ``apb_reset``
   * - 4
     - ``GATHER_DEPTH`` above 16 does not fit the 4-bit tag; at depth 8 16 of
       60 random blocks missed 1,821 cycles.
     - medium
     - Depth 12 to 16 in ``spmv_pkg``, shared by both levels, with an
       elaboration check in the lane.
     - elaboration check; cycle model figures in :doc:`model`
   * - 5
     - With 4 credits at the hub at most 10 reads were outstanding, so 16
       tagged reads could never occur.
     - low
     - Ingress buffers of ``GATHER_DEPTH`` - 6 = 10 entries per lane; the
       monitor records the largest outstanding count. Superseded by finding
       17.
     - ``onebank`` (monitor must read 16)
   * - 6
     - The round-trip figure came from a max-since-clear monitor that read 21
       after the contended workload.
     - low
     - A directed run without contention gives the figure; only that run
       prints ``round_trip_cycles``.
     - ``roundtrip`` on RTL; the same run on the flat netlist
   * - 7
     - A fallback that granted a lane's second ingress entry could grant one
       lane twice in a cycle and drop a response.
     - low
     - Any fallback must keep one grant per lane per cycle.
     - assertion in the response crossbar, live in every run
   * - 8
     - The lane core sized at 52% from synthesis came to 57 to 62% after
       layout growth.
     - high
     - Core sized for 52% after routing, derived again from the first
       synthesis.
     - utilization check on the placed and routed lane
   * - 9
     - About 1,086 hub-side pins in a 46 um band took 69% of every track.
     - medium
     - Pins spread over the full east and west edges with a pin-layer table
       per bundle; logic band about 60 um.
     - global route of the lane without overflow
   * - 10
     - Budgets derived at L3/L4 gave away about 250 ps at L0/L7, whose own
       ports sit behind three crossings.
     - low
     - Own-port and ``bc`` budgets derived at L0/L7, 120 ps per crossing.
     - flat timing across both levels, reported per bus in the bus plan
   * - 11
     - A word count above 1,024 wrapped onto word 0, and a row closing after
       the 256th row end wrote y[0].
     - low
     - Counts above 1,024 end with PSLVERR; words after the 256th row end
       write no y and set ROWS.
     - ``load_errors``

Second review
-------------

A second reading of the plan and the requirements gave five more cases.
Nothing was run for them; each was settled in the specification before the
RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - The result stream and ``ld_ready`` crossed four lanes between the hub
       registers and the ports. With the clock entering on the west edge and
       the hub balanced to L0 and L7, clock insertion alone used up the 170
       to 230 ps left by the locked port budgets.
     - high
     - Register stations at the strip's ends, beyond L0 (load stream) and L7
       (result stream with a credit-controlled FIFO, check status), so that
       the port paths hold only a port buffer, a short wire and a station
       register. The port budgets count from the mean clock arrival of the
       top's registers, so the stations are balanced with the hub rather
       than put on short branches, which would leave them outside sign-off's
       window around that mean.
     - port budgets at sign-off of the top; this change to the plan went
       through the same review (below)
   * - 13
     - An asynchronous clear from the other domain's reset could reach some
       crossing flops before a clock edge and others after it, making a false
       command in the live domain.
     - high
     - Each domain captures the other's reset in a synchronizer and uses it
       as a synchronous clear and a mask on the crossing's valid. Only a
       domain's own reset asserts asynchronously.
     - ``core_reset``, ``apb_reset``
   * - 14
     - LOAD_A packing was undefined for an odd word count: a packed stream
       and a padded one take the same number of beats.
     - medium
     - Each lane starts on a new beat; the upper word of a lane's last beat
       is ignored when its count is odd.
     - ``rows`` (odd counts, empty lanes)
   * - 15
     - LOAD_X copied the word counts again, so counts changed by ``presetn``
       or rewritten for the next matrix were applied to the loaded one.
     - medium
     - Counts are copied only at LOAD_A and stay with the loaded matrix; the
       lanes count the words they store and stream that count.
     - ``apb_reset`` (``presetn`` during LOAD_A, then LOAD_X)
   * - 16
     - With c.x infinite, \|0 - Inf\| <= Inf passed a wrong result and the
       correct one failed.
     - medium
     - The check fails whenever SUM_Y, SUM_CX, their difference or the
       tolerance is infinite or NaN.
     - ``verdict`` (``infinite`` case)

Cycle model
-----------

The cycle model of the gather path (:doc:`model`) was run before the RTL
and found one more case in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The fix of finding 5 holds only while a lane is granted in every
       cycle. With every column in one bank a lane is granted once in eight
       cycles, its credits run out at ten buffered requests, and at most 11
       gathers were ever outstanding (14 in the uniform workload).
     - medium
     - Ingress buffers of ``GATHER_DEPTH`` entries per lane. A lane can then
       never overrun its buffer, so the credits were removed. The cycle
       counts did not change.
     - ``onebank`` (monitor must read 16); buffer overflow assertion in the
       request crossbar

Review of the register stations
-------------------------------

Finding 12 changed the architecture, so the stations were reviewed the same
way. Cases worked on paper:

* The load stream is never back-pressured by the hub, so the west station
  needs no skid buffer: ``ld_ready`` is a register that is high out of reset
  and is gated by the synchronized reset.
* The east station's FIFO holds four beats. Its credit loop (hub register,
  four lane crossings, station, credit back through four crossings) is three
  cycles, so four credits sustain one beat per cycle.
* The stations move the port registers but add one cycle to the load and
  result paths. Neither is part of the gather round trip, and the block cycle
  count starts at the last x beat taken at the port.

Later findings
--------------

These came from the first whole sign-off runs and from reading their reports.
Each was worked to its cause before a fix.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - The routed lane filled 47.5% of its core against the
       specification's 52%, because its outline came from allowances made
       at the first synthesis.
     - medium
     - Outline derived again from the routed lane's own cells, 92.016 x
       128.790 um (:doc:`floorplan`, Core size).
     - ``check-targets-lane`` holds the routed lane between 51% and 53%;
       die_area_um2 goal of both levels; run record lane_07
   * - 19
     - The lane's sign-off passed with 16 M4 spacing markers in its layout.
       Sign-off's DRC checks a sample of the die's 10 um windows (36 of
       150), and the markers lay in windows it had not drawn. The top's
       sample found them in every lane.
     - high
     - M5 straps kept 0.3 um clear of every memory pin edge, checked when
       the plan is written (:doc:`floorplan`, Power grid). DRC verdicts
       state how many windows they checked; more windows are drawn with
       other seeds.
     - the floorplan generator fails on the old strap settings; run records
       lane_07 and top_07
   * - 20
     - The top's sign-off configuration listed the checksum compare under
       ``[[retimed]]``, while the report said 28 of its registers were
       undecided. Nothing was retimed: synthesis keeps every register of
       the compare. It builds the 24 x 24 significand product in radix-4
       digits at every clock tried, while the rtl check's reference has
       rows of AND gates, and the check's SAT prover cannot match the two
       forms. The lane's two multipliers stop the same way.
     - low
     - Entry removed. The stage-1 registers fed by the product
       (``u_mul.stage1_fraction``, ``stage1_guard``, ``stage1_sticky``,
       ``stage1_top``) rest on the rtl check's 64 random runs of 20,000
       cycles, as the check's notes say: 28 of 28,793 compare points at
       the top in the recorded whole run (26 in partial runs, whose prover
       settles two more adder and sequencer points) and 53 of 8,648 in the
       lane.
     - sign-off rtl check of both levels, with and without the entry;
       run records lane_07 and top_07
   * - 21
     - The flat timing counted port budgets from the mean arrival of both
       levels' registers, three quarters of them lane registers, while the
       strip's sign-off and its Liberty view count from the top's own. It
       reported -6.6 ps of hold at FF on ``scan_in`` that neither saw.
     - medium
     - The flat timing counts from the top's registers, as the chip sees
       the strip's ports (:doc:`clocking`). Hold at FF is +8.3 ps.
     - ``make top-flat``; run record top_06
   * - 22
     - The lanes' flops sat 20 to 72 ps ahead of the top's registers at SS,
       against 50 ps allowed between hub and lane, because the tree builder
       balances to the late end of the lane view's tree.
     - medium
     - Repeaters ahead of each lane's ``clk`` pin until its flops are within
       10 ps of the top's registers, from the mean insertion that the lane's
       views carry.
     - ``make check-clock-levels``; run record top_06
   * - 23
     - The lane's M5 pitch was chosen on the flow's drop of 0.82%, while
       sign-off measured 0.12%. The two differ in the standard cells' power
       (default activity at SS against the workload at TT), not in the grid.
     - low
     - Pitch widened from 1.35 to 2.688 um on sign-off's figure
       (:doc:`floorplan`, Power grid).
     - sign-off ir check, 0.23% on the redrawn lane; run record lane_07

Release 1.1 change
------------------

The CHECKS register of release 1.1 (:doc:`interface`) was reviewed by one
reviewer who had no part in it, given the requirements, the Interface and
the change. The review ran while the RTL patch was in draft, and the
reviewer read the draft and ran it in a unit bench of ``spmv_apb`` alone.
Findings 24 to 35 are that review's, and findings 36 to 40 were known
before it. The reviewer found the decode (no alias of word 18 among the
other addresses), the count on the rise, the FAILED rule, the wrap and
both resets correct in the unit bench.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 24
     - A driver that takes only the FAILED difference sees no failure on a
       release 1.0 block, where 0x048 reads zero, or after a ``rst_n`` it
       did not see (old 0x0005_0120, new 0x0000_0003).
     - medium
     - The Interface tells the driver to compare the DONE difference with
       the blocks it ran to the end and to take a new baseline after a
       core reset.
     - ``+test=iterate``, ``+test=core_reset``
   * - 25
     - The Interface gave no shortest time between two checks, so the
       driver's read interval had no basis.
     - medium
     - Every check needs its own LOAD_X of 512 beats, so two rises of
       ``chk_done`` are at least 512 cycles apart and DONE cannot wrap in
       less than 41.9 ms at 800 MHz (:doc:`interface`, Check counts).
     - counter unit bench across the wrap (``make check-checks-wrap``)
   * - 26
     - CHECKS changes one core cycle after STATUS.CHK_DONE, at the edge at
       which the ``chk_done`` port rises. A cycle-exact reading of "the
       event that sets STATUS.CHK_DONE" would expect the same edge.
     - low
     - The Interface states the edge. Software cannot see the cycle, since
       two reads are at least four ``pclk`` cycles apart.
     - ``+test=iterate`` sweep of reads across the rise
   * - 27
     - A core read that the core has served when ``rst_n`` asserts can
       reach ``apb_prdata`` partly cleared and without PSLVERR, since the
       response register clears in reset. This is release 1.0 behaviour
       for every core register.
     - medium
     - Fixed in release 1.3: the response register's clock gate opens only
       when the core serves an access (worked through below). Release 1.1
       left it, since it changes no other register, and releases 1.0 to 1.2
       keep it (:doc:`interface`, Resets).
     - the crossing check bound to the APB block in every testbench run of
       release 1.3, with the sweep of ``rst_n`` across a COMMAND read at the
       end of ``+test=core_reset``; the sign-off ``faults`` item
       ``old_response_enable`` of ``spmv_eco3``
   * - 28
     - A CHECKS read while the core is in reset ends with PSLVERR but
       carries the last value read.
     - low
     - The Interface says that data is void with PSLVERR, as for every core
       register.
     - ``+test=core_reset``
   * - 29
     - Synthesis of the patched RTL gives plain flops, and a plain flop on
       no chain would not show in the scan check.
     - high
     - The ECO stage places the new registers as scan flops and joins them
       to a hub chain.
     - ``make eco-check-scan`` (chain lengths); frozen clock_tree
   * - 30
     - The new flops join one chain, whose length and output polarity then
       differ from the Integration notes' table.
     - medium
     - The table gives release 1.1's lengths from the scan check.
     - ``make eco-check-scan``
   * - 31
     - Cells that repair adds join no fence, and legalization pushes them
       into the north channel.
     - high
     - Every new cell joins the fence it stands in before each
       legalization, and the fillers beside it give way.
     - sign-off placement and frozen checks of ``spmv_eco1``
   * - 32
     - The new sinks load the ``chk_done`` and ``chk_pass`` nets, which
       already run to the east station in one cycle.
     - medium
     - Repair buffers only what the ECO changed, and the slack of the
       routed ECO is compared with release 1.0's.
     - sign-off slack check of ``spmv_eco1``; ``make eco-flat``
   * - 33
     - Hanging all new flops on one or two leaves of the ``clk`` tree
       would raise slew and skew on released paths.
     - medium
     - At most six new flops on a leaf, each on the nearest leaf that is
       not gated.
     - sign-off clocks and slack checks; ``make eco-clock-levels``
   * - 34
     - Reconnecting a fresh synthesis onto the released netlist by hand
       could swap bits unseen by an RTL bench.
     - high
     - The plan is computed, not hand-made, and the routed netlist is
       proved equal to the patched synthesis.
     - sign-off equiv and rtl checks of ``spmv_eco1``
   * - 35
     - Release 1.0's bench never reads 0x048, so every fault in the new
       logic would survive it.
     - high
     - New cases in the existing runs, and five planted faults.
     - sign-off bench and faults checks of ``spmv_eco1``
   * - 36
     - The bench is at sign-off's limit of twelve runs.
     - medium
     - The new cases go into existing runs (verdict, iterate, core_reset,
       apb_reset, load_errors, workload).
     - sign-off design and bench checks of ``spmv_eco1``
   * - 37
     - Deleting fillers and adding cells conflicts with frozen placement,
       and new cells could stand outside the hub's fence.
     - medium
     - Only fillers are deleted under the new cells, released cells are
       locked while new cells are legalized, and the cells of the replaced
       cones are listed with their reason.
     - sign-off frozen and placement checks of ``spmv_eco1``
   * - 38
     - A clear written after a read would lose a check that ended between
       the two.
     - medium
     - The counters run free and the driver takes differences.
     - ``+test=iterate``
   * - 39
     - The record check needs a recorded run before the clean-checkout run.
     - low
     - Release order: recorded whole run, then ``make signoff`` from a
       clean checkout, then the release run.
     - run records of release 1.1
   * - 40
     - The mutant draw may hold no mutant of the new logic.
     - medium
     - Five planted faults on the new logic, each of which must fail the
       bench.
     - sign-off faults check of ``spmv_eco1``

Release 1.2 change
------------------

Release 1.2 adds spare cell groups to both levels as an ECO on the released routed databases (:doc:`integration`,
Release 1.2). It changes no function, but it adds cells and clock sinks to both layouts and sets the rules for
later fixes (:doc:`metal_only`). Findings 41 to 46 were raised against the spare cell plan, each with its failing
case. Finding 47 came later, from the survey of the ECO's leaves in the third attempt on the leaf hold bound
(run record eco2_01), and is recorded against release 1.2 as built. Findings 48 and 49 came from the bench work on the mutants
that survived sign-off's draws (run record bench_01); they concern release 1.0's design and documents.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 41
     - Exempting the spare flops from the scan check by name would pass a spare flop that a fix gives a load
       but leaves off the chains, so a used register would never be tested.
     - high
     - A flop off the chains passes only as an unused spare, with ``QN`` open and ``D``, ``SI`` and ``SE`` on its
       own group's tie-low net, driven by that group's tie-low cell. Any other flop off the chains fails, with its
       reason.
     - ``make check-scan-faults``, in which a copy of each level's netlist with a released flop off its chain and
       one with a spare flop given a load must each fail on exactly the expected line
   * - 42
     - A spare flop on the clock leaf of a memory or of a port register would change the clock arrival there.
       The memory inputs carry repaired hold, and the port registers' paths are held to the port budgets, so
       released margins would move.
     - high
     - A spare flop hangs only on a leaf of ``clk`` that no clock gate feeds and that clocks no memory, lane or
       port register, one to a leaf, within the 65 um reach. The station groups have no flop.
     - ``make spare-leaf-hold-lane`` and ``make spare-leaf-hold-spmv`` (hold into and out of each such leaf, on
       the start and on release 1.2, in both modes at SS and FF); sign-off slack and clocks checks of
       ``spmv_lane_eco2`` and ``spmv_eco2``. Hold stays positive on every leaf, but the check's own 2 ps loss
       bound fails on ten leaves and stays open (run record eco2_01)
   * - 43
     - Release 1.1 told chip integration that the lane's views were release 1.0's. In release 1.2 the lane's GDS,
       netlist, SPEF, Liberty and SDC all change, and a chip that kept the old lane views would time and verify
       another lane than the one in the strip's GDS.
     - medium
     - The Integration notes list the views of both levels to take again, and that neither LEF changes.
     - read-back of release 1.2's views and the byte comparison of both LEFs with release 1.0's in
       ``make spare-views``
   * - 44
     - A metal-only fix keeps ``base_layers`` against its start database. A start rebuilt from another checkout
       or tool version could differ from release 1.2, and the frozen check would then hold the fix to a layout
       that was never released.
     - medium
     - Release 1.2's layouts and views of both levels are recorded as digests, and a clean build must reproduce
       them before a fix starts.
     - ``check-release-1-2`` in ``make signoff``
   * - 45
     - After an ECO the router can stop on nets that the ECO did not touch, where new cells stand under their
       wires. Freeing those nets by hand would change released wires that no check names.
     - low
     - Only the tie nets and the leaves that took a spare flop are rerouted. Any further net that the router
       needs freed is listed in the ECO's run record. None was needed, and both routes ended with no violation.
     - ``nets_rerouted`` goal of both configurations (120 in the lane, 200 in the strip, against 45 and 84 nets
       freed by the ECO); the ECO's DRC report
   * - 46
     - The spare plan rests on fixes being possible near the likeliest faults, and finding 27 (release 1.1) has
       a fix waiting. A plan that left no spare or no usable net near the APB response register would fail its
       first use.
     - medium
     - The expected fix was worked from the RTL and the routed netlist of release 1.2 (below). It needs one pin
       moved and no spare cell, and the dense group ``h26`` stands 3.0 um from the clock gate.
     - the trace below, on the netlist and DEF of ``make spares``
   * - 47
     - One spare flop a leaf, with the groups choosing in their order, can leave a flop's nearest leaf to a group
       that stands farther from it, and the flop then loads a far leaf. In release 1.2 six of the lane's 15 flops
       and two of the strip's 20 hang on a farther leaf than their nearest; ``spare_g12_flop`` takes a leaf
       45.3 um away where the nearest lies 9.5 um away, and that leaf loses the most hold.
     - low
     - Recorded, and release 1.2 is kept. Choosing nearest first, with up to three flops a leaf, puts 14 of the
       lane's flops and all of the strip's on their nearest leaf, but it did not close the leaf hold bound and
       would change a released layout.
     - survey and leaf hold checks of the third attempt in run record eco2_01
   * - 48
     - A ``rst_n`` pulse that begins and ends between two ``pclk`` edges never reaches the APB block, so a core
       access that meets it cannot end "at once" with PSLVERR, as the Interface document's Resets section
       said. Before release 1.2's bench additions no run checked what the access did.
     - low
     - The Resets section now says that such an access ends with PSLVERR when the core answers and has no
       effect. The bench checks both, not the cycle.
     - ``short_core_reset`` at the end of ``+test=core_reset`` (run record bench_01)
   * - 49
     - The Lane partition document has START_X clear the sum of y, but the lane keeps the last check's sum in
       its report word until the next finish. A lane-level bench that reads the report word between START_X
       and the finish would see the old sum.
     - low
     - None in the released lane. The hub reads report words only once every lane is done, so no strip port
       shows it. The Lane partition document now says what the lane does.
     - reasoning in run record bench_01 (mutant 103 of the strip's draw)

Release 1.3 change
------------------

Release 1.3 fixes finding 27 in metal alone on release 1.2's strip (:doc:`metal_only`). The RTL changes only the
enable of the response register's clock gate, which becomes ``access_done``. Findings 50 to 54 were raised
against the fix, its specification and its tests, each with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 50
     - No simulation in the project has delays: the testbench, the gate simulation and the flat-netlist
       simulation. At the ports a read that meets ``rst_n`` then ends either with the served data and no
       PSLVERR or with PSLVERR, with release 1.2's enable as with 1.3's, so a port-level sweep cannot fail on
       the fault.
     - high
     - The crossing's hold rule (:doc:`clocking`, Crossings and resets) is asserted instead, by a check bound
       to the APB block in every run. With release 1.2's enable it fires in the sweep of ``+test=core_reset``
       at every ``rst_n`` that falls between the acknowledge and the last ``clk`` edge before the capture.
       The check's file is listed with the design files, because sign-off's design check refuses a bench file
       that binds into the design. Synthesis never reads it and netlist runs leave it out, so it judges RTL
       runs only.
     - the crossing check; the sign-off ``faults`` item ``old_response_enable`` of ``spmv_eco3``;
       ``make check-old-response-enable`` in CI, in which every failed run must end on the crossing check and
       no run may print BENCH FAIL
   * - 51
     - ``rst_n`` still clears ``response_data`` in release 1.3 when it asserts in the cycle that serves an
       access, since the clock gate is open in that cycle and the register's reset takes priority.
     - low
     - None in the RTL. That access ends with PSLVERR, whose data is void, and has no effect. The Interface
       document's Resets section states it.
     - the sweep's offsets in the serving cycle, which end with PSLVERR in ``+test=core_reset``
   * - 52
     - Release 1.1's five planted faults patch the copy in ``build/eco``. Named so in release 1.3's
       configuration, they would leave 1.3's own copy clean and count as not caught.
     - medium
     - Every ``[[fault]]`` of ``spmv_eco3`` patches 1.3's copy in ``build/eco3``.
     - the sign-off ``faults`` check of ``spmv_eco3``, in which each of the five must fail the bench
   * - 53
     - The Resets section said that an access waiting for the core when ``rst_n`` asserts ends with PSLVERR.
       That is false, in every release, for an access that the core has already served: a read served just
       before ``rst_n`` can end normally with its data, and a served command has already started.
     - medium
     - One rule for reads and writes: an access that the core has not served ends with PSLVERR and has no
       effect, and one that it has served ends normally or with PSLVERR (:doc:`interface`, Resets).
     - the sweep of ``rst_n`` across a read in ``+test=core_reset``, which counts the reads that end each way;
       ``core reset in the crossing`` and ``short core reset`` in the same run for COMMAND writes
   * - 54
     - The four-state run has one core access, and that access is served. It therefore shows nothing of
       ``apb_prdata`` after a core reset with no served access, which in release 1.3 carries whatever the
       response register held, or an unknown value in simulation from power-up.
     - low
     - None. That data comes with PSLVERR and is void, and the four-state run judges control outputs only. It
       is run on 1.3 as on 1.2, and nothing more is claimed from it.
     - ``make check-xprop`` on release 1.3's RTL

Finding 27 worked through
~~~~~~~~~~~~~~~~~~~~~~~~~

In the RTL of release 1.1 (``spmv_apb``, patched), the 32 bits of ``response_data`` are clocked through the
clock gate ``u_response_gate``, whose enable is ``access_done | !rst_n``. The register clears while ``rst_n`` is
asserted, which is how a served read can reach ``apb_prdata`` partly cleared. The fix makes the enable
``access_done`` alone, so that the register loads only when the core serves an access and a served read's data
survives ``rst_n``. Release 1.3 makes this change. Its register still clears when ``rst_n`` asserts in the cycle
that serves an access, and that access ends with PSLVERR (finding 51).

In release 1.2's routed netlist of the strip the enable is built as below. Every ``SDFHx1`` has only ``QN``, so
the NOR2 of the two ``QN`` outputs is ``access_valid & access_serve``, which is ``access_done``.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - pins and nets
   * - ``u_hub.u_control.u_apb.u_response_gate.u_icg``
     - ``ICGx1_ASAP7_75t_L``
     - ``ENA`` on ``_17521_``. ``GCLK`` drives ``_14820_``, which clocks the 32 ``response_data`` flops through
       ``clkbuf_0__14820_``.
   * - ``_29437_``
     - ``OR2x2_ASAP7_75t_L``
     - ``A`` on ``net11807`` (``!rst_n``), ``B`` on ``_17520_`` (``access_done``), ``Y`` drives ``_17521_``.
   * - ``_29436_``
     - ``NOR2x1_ASAP7_75t_L``
     - ``A`` on ``_06886_``, the ``QN`` of ``u_hub.u_control.u_apb.access_serve$_DFFE_PP_``. ``B`` on
       ``_06885_``, the ``QN`` of ``u_hub.u_control.u_apb.access_valid$_SDFF_PP0_``. ``Y`` drives ``_17520_``,
       which also feeds ``_29453_`` (AND3x1) and ``_38357_`` (AO32x1).
   * - ``load_slew11807``
     - ``BUFx5_ASAP7_75t_L``
     - drives ``net11807`` (44 loads). Its input comes from the ``QN`` of
       ``u_hub.u_reset_sync.second_stage$_DFF_PN0_`` through ``_29434_`` (INVx2), ``load_slew11790`` and
       ``_29435_`` (INVx4).

The fix moves the ``ENA`` pin of ``u_icg`` from ``_17521_`` to ``_17520_``. No spare cell is needed, since the
``access_done`` net exists. The OR2 ``_29437_`` stays in place with its output open. The new wire joins the NOR2
and the clock gate, whose centres are 1.9 um apart.

If the ``ENA`` wire cannot be routed, a spare serves instead. Pin ``A`` of ``_29437_`` moves from ``net11807`` to
``spare_h26_tie_low``, so that the OR2 passes ``access_done`` alone. That tie net then carries 16 pins, the plan's
limit. Had no ``access_done`` net existed, ``spare_h26_nor2`` on ``_06886_`` and ``_06885_`` would have formed
it.

The nearest group is ``h26``, the dense group of the APB response register. It holds all 15 cells of a group,
its flop on ``clknet_leaf_75_clock_branch_3_365_net1``. The sequencer's group ``h28`` comes next.

.. list-table::
   :header-rows: 1

   * - group
     - centre (um)
     - from the clock gate (um)
     - its nearest cell (um)
     - its tie-low cell (um)
   * - ``h26``
     - 398.6, 102.7
     - 3.0
     - 1.3 (``spare_h26_or2``)
     - 3.3
   * - ``h28``
     - 400.2, 99.3
     - 4.8
     - 2.5
     - 2.5
   * - ``h09``
     - 395.0, 90.8
     - 12.5
     - 11.3
     - 11.3

The names were read from ``build/eco2/strip/final/spmv.v`` and checked against the nets of
``build/eco2/strip/final/spmv.def``. Distances are Manhattan, between cell centres from the DEF's placements and
the kit's cell sizes, and a group's centre is the mean of its cells' centres. The clock gate's centre is at
397.3, 101.1 um.

A timing session on release 1.2's strip database with the SPEF of ``make spare-views`` (``func`` mode, SS and
FF, outside the recorded checks) gives the enable's present margins. Setup at SS has 765.0 ps of slack, on the path
from the reset synchronizer through the OR2. Hold at FF has 92.1 ps, on the path from ``access_serve`` through the
NOR2 and the OR2, of which the OR2 takes 12.0 ps. Moving ``ENA`` to ``_17520_`` takes the OR2 out of that path and
leaves about 80 ps. The fix's own sign-off measures it again.

Release 1.3 made the fix as planned (run record release_1_3). ``flow/scripts/metal_fix.tcl`` found the same
cells and nets by query, the ``ENA`` wire routed, and the fallback on ``spare_h26_tie_low`` was not needed. The
enable's hold slack at FF is 82.7 ps and its setup slack at SS 960.3 ps (``make fix-timing``).

Release 2.0 change
------------------

Release 2.0 is the 900 MHz grade of both levels (``clk`` at 1.111 ns) with release 1.3's RTL and testbench.
Findings 55 to 57 were raised against the grade's testbench, its sign-off configurations and CI, and 58 to 60
against its implementation plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 55
     - The testbench fails ``+test=iterate`` at 1.111 ns on release 1.3's sources and passes at 1.25 ns. Release
       1.1's end-of-check sweep moves the x load by one ``clk`` cycle per point and the read by eight cycles per
       group of eight points, which reads every ``clk`` cycle against ``pclk`` only at exactly eight ``clk``
       cycles per ``pclk`` cycle. At 9.0009 one offset is never read, and the reads do not bracket the change
       of STATUS.CHK_DONE. Taking the ratio rounded up alone still leaves offsets unread, since the phase of
       the two clocks drifts from point to point, and passes at only 3 of 49 ``pclk`` phases.
     - high
     - One bench patch of the grade's own, applied after the locked ones in the grade's copy. The sweep takes
       two ``pclk`` cycles of points at the ratio rounded up. Each point picks the load's delay and the read's
       lead from the last edges of both clocks, and the offset is counted at the ``pclk`` edge that first
       samples the access. No check is removed and no bound changes.
     - the failure and the sweep's offsets in run record release_2_0_bench; ``+test=iterate`` at 1.25 and
       1.111 ns in both simulators; mutants of ``spmv_900``; ``make check-grade-faults``
   * - 56
     - An old-enable fault in the lane's configuration could never fail, because the lane holds no APB block,
       so the patch would change nothing that the lane's bench reads.
     - low
     - The planted faults are in ``spmv_900`` alone, and ``spmv_lane_900`` has none.
     - the ``[[fault]]`` items of ``spmv_900``; ``make check-grade-faults``
   * - 57
     - CI checked neither the grade's testbench nor the grade strip's constraints, so a change that broke the
       grade alone would land unseen.
     - medium
     - A CI step runs the lock, design and bench checks of both grade levels, with mutants and coverage on the
       strip. The early sign-off of both grade levels joins CI with the grade's layout flow. A 1.25 ns bound left
       in the strip's constraints would fail the ``sdc`` check of ``--early``, which holds each bound to the
       locked 1.111 ns.
     - ``ci-function-900``, ``ci-lane-flow-900``, ``ci-early-lane-900``, ``ci-early-spmv-900``
   * - 58
     - The locked cases hold exact cycle figures (the round trip of 8 cycles, each lane's gather latency and
       outstanding count in the MONITOR words) and results from two partial sums, bit for bit. An RTL change
       for speed that kept only the goals would fail them, and the row accumulator's loop cannot take another
       stage without a third partial sum, which changes the rounding of y.
     - high
     - No RTL change unless a placed report at 1.111 ns shows a path that the implementation cannot close, and
       then one that the locked cases cannot see. The trial closed every path, the accumulator's loop by name
       (+28.7 ps after the tree, +63.3 ps routed), so the grade has no RTL patch.
     - run record grade_01 (the trial's paths by unit); the locked cases in every bench run of ``spmv_900``
   * - 59
     - Kept at 1.25 ns figures, the lane's port budgets leave the broadcast crossing 1,111 - 40 - 780 - 310 =
       -19 ps, so a trial would rank budget artefacts as its worst paths.
     - medium
     - The budgets are derived at 1.111 ns before the trial, from the 800 MHz flat slack and the 1.2 lane's
       inside delay by bus (:doc:`budgets`, 900 MHz grade). The outside stays at 780 ps, ``bc_f`` takes 171 ps,
       and the bounds take one period.
     - run record grade_01 (the ports at +31.2 ps at placement, behind ``u_mac``); ``make grade-budget-basis``
   * - 60
     - The unchanged outline leaves about 81 um2 for closure inside the band's 53%, since release 1.2's lane
       already holds 2,212 um2 of the 2,293 that it allows.
     - medium
     - Closure by the flow's repair, with SLVT swaps before upsizing, and utilization recorded after hold
       repair. The trial used 2,215 um2 (52.3%), the routed lane 2,240 um2 (52.5%) at 13.9% SLVT.
     - run record grade_01; ``make grade-check-targets``

Release 3.0 change
------------------

Release 3.0 is the two-row derivative ``spmv_2row``: release 2.0's function and lane in a top of two rows of four
lanes, for a slot of at most 440 x 270 um. Findings 61 to 63 were raised against the plan of the derivative before
its first layout, and 64 and 65 were found in its first placement and global route.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 61
     - A mirrored north row (MX west of the hub, R180 east), sharing one channel with the south row, puts a lane
       pin at height y at y0 + 128.79 - y. On-track M6 pins (0.016 + 0.064k um) then need y0 = 0.010 mod 0.064
       and M4 pins (0.012 + 0.048k um) y0 = 0.018 mod 0.048, which no origin meets. At y0 = 135.0 the first
       down-slot pin lands 14 nm off its M6 track, and so do about a thousand pins on each hub side.
     - high
     - Both rows are placed as the strip's lanes are (R0 west, MY east with the 0.024 um shift), each with its own
       channel along its north edge. The north row's origin, 135.168 um, is on the 0.192 um grid that the M4 and
       M6 tracks share.
     - ``make 2row-check-floorplan`` (every lane pin against the DEF's tracks; it fails with 3,858 pins off track
       when L0 and L1 are mirrored at 135.0 um); the routed DRC of ``spmv_2row``
   * - 62
     - Counted with six channels a row, or with the strip's 8.2 um end columns and the second channel of finding
       61, the die comes to 114,070 or 114,540 um2, over the 114,000 um2 goal.
     - medium
     - Two plain channels a row, the stations and the hub abutting their lanes with their 1 um clearance inside
       their own widths. The columns and the hub are sized again from the first placement (finding 64).
     - ``make 2row-check-targets`` (outline within 440 x 270 um); ``die_area_um2`` in sign-off
   * - 63
     - The plan had the result credit leave at L5's far side. The east station drives it into L5's ``xu_f``, and
       it reaches the hub from L4's ``xu_h``, so it enters there, and the ties and open outputs follow from each
       signal's direction.
     - low
     - The wiring names each external signal's direction: load beats and APB requests enter at L0's far side and
       APB responses leave there, results and check status leave at L5's far side and the credit enters there.
     - the bench of ``spmv_2row`` (every stream, APB read and result back-pressure); the planted faults
       ``west_heads_exchanged`` and ``head_without_broadcast``
   * - 64
     - With the stations spread over both rows of 4.3 um columns, as planned, the east station's logic sat in
       both halves while its lane pins and ports are all beside the north row. Global routing found 407 nets
       that had to cross the column's south half, where it counted 182 tracks, and overflowed on 9,414 tracks.
       No horizontal layer is free over a lane, so those nets cannot leave the column.
     - high
     - The station fences stand beside the north row and the channel between the rows, where their pins and
       ports are, and the ties of the south end lanes' far sides stand below them, one tie cell for each input.
       The east column grows to 7.776 um, so that the east station's 364 um2 take 38% of its rows there. The die
       is 419.904 x 270 um, 113,374 um2.
     - run record 2row_01 (the congestion before and after); the routed DRC and router markers of ``spmv_2row``
   * - 65
     - Spare groups on the strip's square grid (32.5 um) put one group every 32.5 um along each 270 um end column
       and the hub, 31 groups, 2.14% of the top's cells at placement, over the 2% allowed.
     - medium
     - The derivative's group script spaces groups along a narrow column as far apart as keeps every point within
       the reach that the square grid gives (half the column's width plus half the spacing within the pitch).
       28 groups take 1.94% of the placed cells and 1.26% of the final ones (420 of 33,432).
     - ``make 2row-check-targets`` (spare share of the top's final cells)
