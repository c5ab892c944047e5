Bench additions for the surviving mutants
=========================================

Sign-off's mutant draws left seven survivors: three in the strip's draw (the same in release 1.0's and 1.1's
configurations) and four in the lane's. The bars were met, but each survivor called for a better test or a reason
why none can exist. We read each one against the Interface and Lane partition documents, added what the bench
could check, and ran sign-off's function checks of all five configurations on the result. No RTL and no layout
changed.

What was added
--------------

* Case ``largest`` (``model/gen_cases.py``, written by ``make cases``). Lane 0 gets one more word, 0x5F7FFFFF in a
  column of its own with x = 2^64, so its y word, its c.x product and both sums end at 0x7F7FFFFF, the largest
  finite value (biased exponent 254). The check must pass. The bench is at sign-off's limit of twelve runs, so the
  case replaces ``small`` in the seed 1 stall run (``+test=stalls +seed=1 +case=largest``) in all three design
  files; five other runs still take ``small``.
* A release monitor in the bench. After every rise of ``rst_n``, ``ld_ready`` must be low in every ``clk`` cycle
  that begins less than two cycles after it and high from three cycles on (Interface, Resets). Before, the bench
  only required ``ld_ready`` within five cycles.
* ``short_core_reset`` at the end of ``+test=core_reset``. A two-cycle ``rst_n`` pulse is placed inside the access
  phase of a COMMAND write of LOAD_A, between two ``pclk`` edges, and released less than two ``clk`` cycles before
  the access edge. The write must end with PSLVERR and start nothing. The release is placed from the ``pclk``
  phase at run time; a sweep over 51 phases outside sign-off passed on the design and failed on the mutant at
  every phase.

Mutants after the additions
---------------------------

``signoff run CONFIG --only design,bench,coverage,mutants,gatesim`` on each configuration, with its own
``--out`` (build/signoff/mut_*), on the bench of commit 83daf02 and release 1.2's layouts::

    spmv_eco2       mutants all 100 %, 30 of 30 caught (1 set aside)   control 95 %, 19 of 20
    spmv_lane_eco2  mutants all  90 %, 27 of 30 caught (2 set aside)   control 100 %, 20 of 20
    spmv, spmv_eco1 mutants all 100 %, 30 of 30 caught                 control 95 %, 19 of 20
    spmv_lane       mutants all  90 %, 27 of 30 caught (2 set aside)   control 100 %, 20 of 20

All five pass design, bench (12 runs), coverage and gatesim (24 of 24 items: synthesis and final netlists, three
random starts and all ones). Coverage is unchanged: lane 100 % of lines and branches, 1.2 strip 99.6 % and 98.9 %.
Before, the strip's draws caught 29 of 30 and 18 of 20 and the lane's 26 of 30 and 20 of 20 (run record
eco2_02).
The five planted faults of release 1.1 still each fail the bench (``--only faults`` of ``spmv_eco2``, 5 of 5).

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - change
     - before
     - after
   * - 22
     - strip
     - hub's reset synchronizer, first stage stuck at 1
     - survived
     - caught by ``core_reset`` (``short_core_reset``)
   * - 99
     - strip, control
     - west station's reset synchronizer, first stage never reset
     - survived
     - caught by ``rows`` (release monitor)
   * - 103
     - strip, control
     - lane 7's ``sum_y`` enable inverted
     - survived
     - survives, no port can show it
   * - 9
     - lane
     - checksum multiplier's overflow threshold 255 read as 254
     - survived
     - caught by ``stalls`` on ``largest``
   * - 8
     - lane
     - gather age counter no longer saturates at 255
     - survived
     - survives, no legal round trip reaches 255
   * - 11
     - lane
     - MAC cleared by GO only
     - survived
     - survives, no port can show it
   * - 23
     - lane
     - checksum adder forwards the final sum of y as c.x
     - survived
     - survives, no port can show it

With mutant 9 on, the seed 1 stall run ends::

    BENCH FAIL stalls: largest: chk_pass is 0, expected 1
    BENCH FAIL stalls: largest, SUM_CX: register 0x044 reads 0x7f800000, expected 0x7f7fffff

With mutant 99 on, ``rows`` ends with ``ld_ready is 1 in the cycle that starts 1.20 clk cycles after rst_n rose,
expected 0``, and with mutant 22 on, ``core_reset`` with ``write of 0x000 ended with PSLVERR 0, expected 1``.

Why four survive
----------------

* 8: the age differs only after 255 edges. A lane has at most 16 gathers in flight, in order, and each bank grants
  its waiting heads round robin with nothing stalling after the grant (Lane partition, Gather round trip; Plan,
  Hub units). The longest round trip is then 8 + 15 x 8 + 7 = 135 edges. ``onebank``, with every gather on one
  bank, measures 125.
* 11: GO clears everything that START_A and START_X clear in the MAC, and compute begins only with GO after a
  START_X (Interface, Commands). Nothing reads that state between a START and GO. The ROWS flag leaves the lane
  only in a report word, which the hub reads in the check phase.
* 23: the mutant needs a c.x product at the checksum adder in the cycle that holds the final sum of y. The lane
  raises done only after that sum has left the adder (Plan, Lane units), and a new BEAT_X comes only with a LOAD_X,
  which the hub accepts only when idle.
* 103: lane 7's ``sum_y`` takes the final sum one cycle late, from the idle adder that still holds it, and the lane
  raises done one cycle after that. The hub reads the report word only once every lane is done, and no LOAD_X is
  accepted before the report has been read. A copy of the RTL outside the project kept the original register
  beside the mutated one in every lane: over all 12 runs they never differed at a report read.

Only a bench of the lane alone could drive these sequences (a round trip held back at ``gq_rsp``, a readback
between START_X and GO); the hub never sends them.

Findings
--------

The work exposed two gaps in the documents (Design review, findings 48 and 49). A ``rst_n`` pulse that no ``pclk``
edge samples cannot make a core access end "at once" with PSLVERR: the access ends with PSLVERR when the core
answers, a few ``pclk`` cycles later, and the Resets section now says so. The bench checks PSLVERR and that nothing
started, not the cycle. The Lane partition document had START_X clear the sum of y, which the lane keeps until the
next finish. No strip port shows it, and the document now says what the lane does. The Resets section also now
states the release window in time, which both new reset checks read.

Whole runs
----------

``make signoff`` from a clean checkout of 83daf02 then signed off both 1.2 configurations whole with the new bench,
lock and record compared (run record signoff_make_5). No ``--release`` run took the new bench; those of release
1.2 used the bench before it. The figures in the record (block cycles, round trip, x load cycles, power) did not
move.
