Reference model
===============

The reference model computes, bit for bit, everything that the block shows at
its ports for one block of work: y, the lanes' checksums, SUM_Y, SUM_CX, the
check verdict, STATUS.ROWS and the load and result beat streams. A second,
cycle-level model of the gather path predicts the figures that depend on
timing. Both are in Python and run in a few seconds.

* ``model/spmv_model.py`` holds the FP32 operations and the block model.
* ``model/crossbar_model.py`` holds the cycle model of the gather path.
* ``model/gen_cases.py`` writes the test cases of the testbench from fixed
  seeds into ``tests/cases``.

FP32 arithmetic
---------------

``fp_mul``, ``fp_add`` and ``fp_sub`` take and return 32-bit patterns. They
decode both operands into exact integers and round once, so no host float
ever takes part. The rules are those of the interface specification, section
"Data formats". Rounding is to nearest even with an unbounded exponent
range, and a rounded magnitude below 2^-126 then becomes zero of the same
sign.

Note that this differs from IEEE in one more place than the subnormals
themselves. An exact product such as (1 - 2^-24) x 2^-126 is a zero for the
block, while IEEE rounds it on the subnormal grid up to 2^-126. The tests
therefore leave numpy results of magnitude 2^-126 out of the comparison and
cover that corner with directed cases.

We test the operations against numpy float32 on 20,000 random operand pairs
per operation and range, including pairs that cancel and pairs whose product
lies near 2^-126. Directed cases cover zeros of both signs, subnormal inputs,
infinities, NaN inputs, results on either side of overflow and of 2^-126,
and ties.

Block model
-----------

``run_block`` takes the words of the eight lanes, c, x and both tolerances.
It follows the interface specification, sections "The result" and "The
checksum", in the order of additions given there:

* each row sums its rounded products in two partials by word parity, and y
  is partial 0 + partial 1;
* a lane's sum of y covers only the rows that closed, in two partials by row
  parity;
* a lane's c.x runs over its own columns in increasing order in one partial;
* the hub adds the lanes in lane order, from +0.0, and the check fails on
  any infinite or NaN value.

Words after a lane's 256th row end are multiplied and dropped, and they set
the ROWS flag. The beat functions pack LOAD_A, LOAD_C, LOAD_X and result
beats exactly as the interface specifies. An odd lane count pads the upper
word of its last LOAD_A beat with zero.

The cases use a c that is the exact sum of each column of A, rounded once.
Only words in closed rows below the 256th row end count toward it, so that
a block whose y is right passes its check.

Gather path model
-----------------

The cycle model steps clock edges. Edge 0 is the lane request register, as
in the round-trip table of the lane partition specification. Every lane has
its own streamer and gather queue, and the hub has one ingress buffer of
``GATHER_DEPTH`` entries per lane and one arbiter per bank.

* The streamer loads one request per edge while it holds a free queue entry.
  Entries are allocated and retired in order. A lane can never have more
  requests at the hub than it has queue entries, so the buffer cannot
  overflow and needs no credits.
* A request enters its ingress buffer one edge later. Only the head of each
  buffer competes.
* Each bank grants one head per cycle, round robin, with the pointer placed
  after the lane granted last. A head names one bank, so a lane is granted
  at most once per cycle.
* A granted gather is written into the gather queue six edges after the
  grant, which gives 8 edges without contention.
* The head entry retires one edge after its write, at one entry per cycle,
  and its slot can be allocated one edge after that.

The model checks on every edge that no ingress buffer overflows and that no
lane receives two responses in one cycle.

A block's ``block_cycles`` runs from the cycle in which the last x beat is
taken to ``chk_done`` at the port. We add three fixed segments to the
streaming time that the model measures. They are estimates from the plan's
pipeline and will be replaced by the testbench figure.

.. list-table::
   :header-rows: 1

   * - segment
     - cycles
     - assumed path
   * - fill
     - 6
     - west station register, hub load register, broadcast of the last
       BEAT_X, broadcast of GO, lane op register, first request register
       (the first word is read from the matrix macros before GO)
   * - streaming
     - measured
     - first request register to the last retire of any lane
   * - lane drain
     - 12
     - multiplier (3), row accumulator (2), row-close adder (2), sum-of-y
       adder (2), sum-of-y partial 0 + partial 1 (2), done register
   * - hub tail
     - 32
     - done seen at the hub, readback start, rewind and report commands
       with the four-cycle readback, eight dependent lane-order adds for
       SUM_Y and SUM_CX interleaved on one two-stage adder, D and
       REL_TOL * \|SUM_CX\|, T, compare, ``chk_done`` port register

The c.x of each lane completes about ten cycles after the last x beat,
long before streaming ends, so it adds nothing.

Results
-------

Full blocks have 1,024 words in every lane with uniformly random columns,
over seeds 1 to 20.

.. list-table::
   :header-rows: 1

   * - GATHER_DEPTH
     - block_cycles mean
     - min
     - max
     - streaming mean
     - nonzeros per cycle
     - largest latency
     - largest outstanding
   * - 12
     - 1,739.7
     - 1,723
     - 1,765
     - 1,689.7
     - 4.85
     - 40
     - 12
   * - 16
     - 1,739.7
     - 1,723
     - 1,765
     - 1,689.7
     - 4.85
     - 47
     - 16

The worst seed leaves 56 cycles against the specification's 1,821, and the
rate of 4.85 nonzeros per cycle is above the required 4.5, so the second
matching round in the arbiter is not needed.

Both depths give the same cycle count for every seed. Head-of-line blocking
at the ingress buffers sets the rate, and a queue of 12 already keeps every
buffer from running dry before its lane has issued its last word. A deeper
queue only lets more requests wait at the hub.

In the directed pattern (word k of lane L reads bank (L + k) mod 8) every
gather takes exactly 8 cycles, at both depths. The uniform workload reaches
47 cycles at depth 16, so only the directed run can give the round-trip
figure.

Outstanding gathers
-------------------

The monitor counts a gather as outstanding from its request register to its
queue write. In the ``onebank`` case each lane is granted once in eight
cycles, so its requests wait at the hub and all 16 queue entries are in use.
The case expects 16.

The plan first sized the ingress buffer at ``GATHER_DEPTH`` - 6 = 10 entries
with credits, on the reasoning that six reads sit between grant and queue
write. That holds only while a lane is granted in every cycle. Under
contention a lane is granted rarely, its credits run out at ten buffered
requests, and this model showed at most 11 outstanding in the ``onebank``
case and 14 in the workload, so the 16 outstanding tagged reads of the
requirements could never occur. With a buffer of ``GATHER_DEPTH`` entries the
queue alone bounds what a lane has at the hub, and the credits were removed.
The cycle counts did not change.

Running the model
-----------------

* ``make model-test`` runs the model's tests.
* ``make cases`` writes the cases again. The outputs are committed, and
  their test fails when they differ from what the generator writes.
* ``make crossbar-figures`` prints the table above and the directed and
  one-bank figures.
