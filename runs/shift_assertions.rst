Inline assertions in shift mode
===============================

Shift may begin at any time, and shifting leaves every register in an arbitrary state (Interface, Modes; Plan,
Modes and scan). Every inline assertion of the RTL was disabled by the core reset alone. In RTL, ``scan_en`` opens
every clock gate through its test enable, so gated registers load in every cycle of shift, the queues'
bookkeeping stops matching their entries, and an invariant can fail while nothing is wrong with the block. Shift
entered during a compute stopped an RTL simulation on the gather queue's ``fill |-> waiting[fill_tag]``.

Cause and fix
-------------

The 21 inline assertions (gather queue, streamer, lane load, MAC, checksum unit, readback port and bank server
of the lane; request and response crossbars, merge and east station of the hub) now hold off from the rise of
``scan_en`` until the core reset that follows shift has acted. Each unit keeps a simulation-only flag beside its
assertions, under ```ifndef SYNTHESIS``, set while ``scan_en`` is high and cleared by the core reset once
``scan_en`` is low. An assertion is disabled while the core reset is asserted, while ``scan_en`` is high and while
the flag is set. In functional mode the flag stays clear, so every assertion judges as before. The MAC, checksum
unit, lane load, streamer, bank server, readback port and response crossbar gained a ``scan_en`` input for this
(commit 7ee59d1).

The first form kept the hub units' flag in a region of its own after the port list. Sign-off's design check
allows simulation-only code where it serves assertions, and failed the 1.3 strip's run of the first clean
build on that form::

    FAIL  design  rtl/tool_switches: 4 places where one tool reads other code than another, assertions aside:
          .../spmv_hub_request_xbar.sv:12 `ifndef SYNTHESIS, .../spmv_hub_response_xbar.sv:12 `ifndef SYNTHESIS,
          .../spmv_hub_merge.sv:23 `ifndef SYNTHESIS, .../spmv_east_station.sv:34 `ifndef SYNTHESIS

Each hub region that holds an immediate assertion now holds its own flag, as the lane's units did from the
start (commit 45b8fb3). ``signoff run --only design`` then passed on the 1.3 strip, both grade levels and the
derivative.

Shift entry check
-----------------

``tests/shift/shift_entry_tb.sv`` (Project checks, Shift entry) loads a block of 300 words in every lane with
every column in bank 0 and enters shift during the compute or during READ_Y, then leaves it through both resets
and runs a whole stored case. The runs on the RTL before the mend (d465c3a, its ``rtl/`` taken file by file with
``git show`` into build/checks/shift_entry_old, with the grade's and the derivative's patches applied as the make
rules do) and on the mended RTL:

.. list-table::
   :header-rows: 1

   * - sources
     - run
     - before the mend (d465c3a)
     - after (45b8fb3)
   * - release 1.0, 1.25 ns
     - compute
     - fail: ``spmv_lane_gather_queue.sv:163`` (``fill |-> waiting[fill_tag]``) in all eight lanes, first at
       4,127.8 ns, 237.5 ns after ``scan_en`` rose, 120 times
     - pass, 551 items
   * - release 1.0, 1.25 ns
     - read_y
     - pass, 598 items
     - pass, 598 items
   * - grade and derivative, 1.111 ns
     - compute
     - fail: the same assertion, first 247.5 ns after ``scan_en`` rose, 119 times
     - pass, 551 items
   * - grade and derivative, 1.111 ns
     - read_y
     - pass, 598 items
     - pass, 598 items

The simulator reports each failed assertion and goes on, so the bench's own items still pass and the run fails
on its exit status. The READ_Y entry passes on the old RTL too, also with ``res_ready`` held high during shift:
no assertion there judged a state that shift corrupted, so only the compute entry tells the mend apart. A copy
that switched the clocks but never raised ``scan_en`` passed on the old RTL, which places the cause in shift.

The check was also seen to fail on a changed expected word of ``small`` and a changed SUM_Y of ``onebank``
(exactly those two items), a missing case, an unknown entry, a file list without the package (compile error) and
a simulator that writes no log.

Netlists
--------

Synthesis defines ``SYNTHESIS`` and never read the flag. A flat synthesis of ``spmv_lane``, ``spmv_hub`` and
``spmv_east_station`` from the mended sources gave the netlists of the old sources byte for byte, for both forms
of the mend. Verilator's lint of the top with every warning on gives the same warnings as before.

On the clean build of 7ee59d1 (the first form; its lane and hub netlists are those of 45b8fb3, as above), the
final netlists of the grade's lane and strip and of the derivative's top were each proved EQUIVALENT to the RTL
references that their synthesis wrote from the mended sources, in 6 to 10 s, with the job that CI runs on the
placed netlists (``lane-final-equiv``, ``top-final-equiv``). A copy of the grade lane's final netlist with one
AND2 made an OR2 gave NOT-EQUIVALENT.

Sign-off again
--------------

``make signoff`` on a clean checkout of 45b8fb3 beside the limits folder rebuilt releases 1.0 to 3.0 from the
mended sources to the digests recorded before the mend, so no released netlist or layout changed. It signed off
the 1.2 lane, the 1.3 strip, both grade levels and the derivative (30, 32, 30, 32 and 32 checks, the function,
``rtl`` and ``design`` checks among them), with figures equal to run record signoff_make_8's. The final netlists
of the grade's lane and strip and of the derivative's top were EQUIVALENT to the mended RTL, and the shift entry
check passed on release 1.0's, the grade's and the derivative's sources. Only release 1.2's leaf hold bound
failed, as before (run record signoff_make_9).
