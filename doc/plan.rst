Specification
=============

Halloysite-SPMV multiplies a 2,048 x 2,048 sparse block A by a vector x and
checks the result y against a column-sum checksum, in ASAP7 at 800 MHz. The
block is split by rows over eight copies of one hardened lane partition
(``spmv_lane``), each holding 256 rows and up to 1,024 nonzeros in
compressed-row form. Column j of x and of the checksum vector c lives in lane
j mod 8, so every lane has to fetch most of its x values from other lanes.

A hub in the middle of the strip joins the lanes. It carries their gather
requests to the banks that hold the columns and brings the answers back,
broadcasts the load stream, merges the result stream and runs the checksum
compare and the APB registers. Two register stations at the ends of the strip
hold the port registers of the load stream (west) and of the result stream
and check status (east).

What is seen at the ports, the data formats, the commands, the registers and
the resets are specified in :doc:`interface`. The lane's ports, broadcast
operations, readback and gather round trip are in :doc:`lane`. Widths and
field positions are in ``spmv_pkg``. This page covers how the block is built.

Data flow
---------

Software starts every step with an APB command and then supplies or takes
128-bit beats at one per cycle. A and c stay loaded across solves, so an
iteration of the solver is LOAD_X followed by READ_Y.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - step
     - beats
     - what happens
   * - LOAD_A
     - sum of ceil(COUNT_L / 2)
     - The hub copies the eight word counts and broadcasts each beat with
       the number of the lane it belongs to. The addressed lane writes its
       two words into two of its four matrix memories at once.
   * - LOAD_C
     - 512
     - Each beat carries four elements. A lane takes one element every
       second beat and writes it into its c-bank.
   * - LOAD_X
     - 512
     - As LOAD_C into the x-bank. Each lane also reads c at the same address
       and forms its part of c.x, and clears its y-bank over the first 256
       cycles.
   * - compute
     - none
     - After the last x beat the hub broadcasts GO. Every lane streams its
       words, gathers x for each, multiplies, accumulates rows and writes y.
       The lane sums y as rows close and raises its done level.
   * - check
     - none
     - Once all lanes are done the hub reads their sum of y, c.x, monitor
       and flag words, adds them in lane order, compares and raises
       ``chk_done``.
   * - READ_Y
     - 512
     - The hub reads y from the lanes' y-banks and sends each beat to the
       east station, which holds the result port.

Lane units
----------

Each unit but the feedthroughs is one module. Edges in the last column count
from the lane request register, as in the round-trip table of :doc:`lane`.

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 28

   * - unit
     - module (instance)
     - job
     - pipeline
   * - load port
     - ``spmv_lane_load`` (``u_load``)
     - Taps the broadcast, decodes the op and writes the matrix memories,
       the c-bank (inside it) and the x-bank. Feeds c and x to the checksum
       unit during LOAD_X and runs the y-bank clear.
     - tap register, then the memory write. c is read and registered
       before it meets x at the checksum multiplier.
   * - matrix streamer
     - ``spmv_lane_streamer`` (``u_streamer``)
     - Holds the four matrix memories. Reads the words in order, one per
       cycle while a queue entry is free, and issues one gather per word.
     - reserve and memory read, then the request register ``gq_req``
       (edge 0), loaded on the same edge as the queue entry
   * - gather queue
     - ``spmv_lane_gather_queue`` (``u_gather_queue``)
     - ``GATHER_DEPTH`` entries, tag = entry index, allocated and retired in
       order, filled out of order by tag.
     - response register (edge 7), entry write (edge 8), retire register
       toward the multiplier
   * - multiplier and row accumulator
     - ``spmv_lane_mac`` (``u_mac``) with ``spmv_fp_mul`` and two
       ``spmv_fp_add``
     - Multiplies value by x, accumulates each row in two partials and
       closes the row into a y write. Counts row ends and drops words after
       the 256th.
     - multiplier 3 stages, accumulator 2, row-close adder 2
   * - bank server
     - ``spmv_lane_bank_server`` (``u_bank_server``)
     - Answers gathers from any lane out of its own x-bank, at a fixed
       latency and with no stall.
     - request register (edge 3), x-bank (edge 4), response register
       ``bs_rsp`` (edge 5)
   * - checksum unit
     - ``spmv_lane_checksum`` (``u_checksum``)
     - Forms c.x during LOAD_X and the sum of y as rows close, on its own
       multiplier and one shared adder.
     - multiplier 3 stages, adder 2
   * - readback port
     - ``spmv_lane_readback`` (``u_readback``)
     - Holds the y-bank. Returns the next y word or report word for each
       hub command, and the lane's done level in every cycle.
     - command register, second stage, y-bank read, data register: four
       cycles
   * - gather monitor
     - ``spmv_lane_monitor`` (``u_monitor``)
     - Largest latency from request register to queue write, and largest
       number of gathers in flight, since the last MON_CLEAR.
     - an age counter per queue entry
   * - feedthroughs
     - ``spmv_lane``
     - Pass the three slots of the lanes beyond, the broadcast and the
       external traffic from one side of the lane to the other.
     - combinational, buffers only

The streamer reserves a queue entry in the cycle in which it reads the word.
The word then always finds its entry when it reaches the request register, so
a memory read never has to be cancelled.

The multiplier and the row accumulator run at one product per cycle. The
adder takes two cycles, so consecutive products of a row go to alternating
partials, and each partial is written back in time for its next product. The
accumulator forwards its own output when that is the latest value of the
partial. When a row ends, the row-close adder adds the other partial, which is
ready at least one cycle earlier. Back-to-back rows of one, two or three
words never close two rows in one cycle.

The checksum unit has one adder for three kinds of work: c.x products during
LOAD_X, y words as rows close during compute, and the final partial 0 +
partial 1 of the sum of y. They never meet in one cycle, because c.x runs
during LOAD_X, the y words come during compute, and the final sum waits until
the multiplier and the row accumulator are empty. The lane raises done only
after that sum has left the adder.

The four matrix memories, the x-, c- and y-banks and every clock gate sit
behind wrappers (``spmv_sram_256x64``, ``spmv_sram_256x32``,
``spmv_clock_gate``). The gather queue gates the clock of each entry's value
and x registers.

Hub units
---------

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 28

   * - unit
     - module
     - job
     - pipeline
   * - request crossbar
     - ``spmv_hub_request_xbar``
     - One ingress buffer of ``GATHER_DEPTH`` entries per requesting lane,
       a head register in front of a FIFO. One round-robin arbiter per bank
       over the buffer heads, with the pointer placed after the lane granted
       last.
     - head register (edge 1), arbitration, egress register ``bs_req``
       (edge 2)
   * - response crossbar
     - ``spmv_hub_response_xbar``
     - Steers each bank's answer to its requester, with no arbitration.
     - bank response register (edge 6), steering into the lane's response
       register (edge 7)
   * - load distribution
     - ``spmv_hub_load``
     - Registers each beat from the west station and broadcasts it with the
       sequencer's op to all lanes.
     - beat register, broadcast register
   * - result merge
     - ``spmv_hub_merge``
     - Sends readback commands to the lanes, collects report words and y
       words in a return FIFO of two beats per lane, and sends result beats
       to the east station against credits.
     - four-cycle readback, return FIFO, beat register
   * - checksum compare
     - ``spmv_hub_check``
     - Adds the lanes' sums of y and c.x in lane order, forms D and T and
       gives the verdict.
     - one two-stage adder and one three-stage multiplier, scheduled over
       25 steps
   * - sequencer
     - ``spmv_hub_sequencer``
     - Accepts commands, keeps the phase, the valid bits and the STATUS
       flags, drives the broadcast ops and copies the word counts at
       LOAD_A.
     - op register, then the broadcast register
   * - APB registers and crossing
     - ``spmv_apb``
     - APB slave in ``pclk`` with ABS_TOL, REL_TOL and COUNT. Core registers
       are reached through a toggle handshake into ``clk``.
     - about six ``pclk`` cycles for a core access
   * - control
     - ``spmv_hub_control``
     - Joins the APB block, the sequencer and the checksum compare.
     -

Every bank answers after the same number of cycles and a lane is granted at
most once per cycle, so two banks never answer one lane in the same cycle.
The response crossbar relies on this and asserts it. The request crossbar
asserts that no ingress buffer overflows.

The lanes' done levels reach the hub several cycles after GO has left it, and
until then they still show the previous block. The sequencer therefore waits
to see a done level low after GO before it takes all eight high as the end of
compute.

The stations are small:

* ``spmv_west_station`` holds ``ld_ready`` and the beat register. The hub
  never back-pressures the load stream, so no skid buffer is needed.
* ``spmv_east_station`` holds a FIFO of ``RES_STATION_DEPTH`` result beats,
  returns one credit per beat taken by the receiver, and registers
  ``chk_done`` and ``chk_pass``.

Gather round trip
-----------------

The limit is 9 cycles from the lane request register to the gather queue
write, without contention. We use 8 and keep one cycle in reserve. The edges
and their registers are tabled in :doc:`lane`, section "Gather round trip".

The worst pair is L0 reading the bank of L7 (or the mirror case), where the
request and the answer each cross the full strip. The wire is split over the
four flight cycles (edges 0 to 1, 2 to 3, 5 to 6 and 6 to 7), each of which
crosses at most three lanes and a part of the hub. Every crossing of a lane
is budgeted at 120 ps at the slow corner. A flight cycle carries about 180 ps
of wire over 330 um, and the SRAM cycle takes about 240 ps with its derate,
both well inside 1,250 ps. The split of the period between hub, crossings,
channels and lane is derived in :doc:`budgets`.

The testbench measures the round trip in a directed run with no contention:
lane L's k-th word reads bank (L + k) mod 8, so the eight lanes meet eight
different banks in every cycle and all 64 pairs are covered. Only that run
prints ``round_trip_cycles``, because the monitor's maximum under contention
is much larger.

Order of additions
------------------

The order of additions for y, for each lane's sum of y and c.x, and for SUM_Y
and SUM_CX is specified in :doc:`interface`, sections "The result" and "The
checksum", and the reference model follows it bit for bit. The hardware keeps
to it as follows:

* A row has two partials because the accumulator loop is two cycles long.
  Product i of a row goes to partial i mod 2.
* The lane's sum of y uses two partials by row parity for the same reason.
* c.x needs only one partial, since a lane gets an x element every second
  cycle.
* The hub interleaves the SUM_Y and SUM_CX chains on its one adder, lane 0
  first.

Throughput and gather depth
---------------------------

With uniformly spread columns the crossbar behaves as an input-queued 8 x 8
switch with head-of-line blocking. The cycle model predicts about 4.85
nonzeros per cycle, against the required 4.5, and a margin to the block cycle
limit in every seed (see :doc:`model`). The arbiter therefore has a single
matching round. A second round over the lanes and banks left unmatched
would stay possible, provided it keeps one grant per lane per cycle.

``GATHER_DEPTH`` is 16 and may be set from 12 to 16 in ``spmv_pkg``, which both
levels import. The tag is the entry index and is 4 bits wide, fixed by the
16-bit request and 40-bit response buses, so depths above 16 are not possible
without changing the buses and the lane view. At depth 8, 16 of 60 random
blocks missed the block cycle limit in the design review's cycle models,
hence the lower bound. The cycle model gives the same block cycles at 12 and
16, but only depth 16 lets the 16 tagged reads of the requirements be
outstanding at once. The gather queue asserts the range.

Clocks, resets and crossings
----------------------------

``clk`` (1.25 ns) runs the lanes, the hub and the stations. ``pclk`` (10 ns)
is asynchronous to it and runs only the APB half of the hub. Both enter on the
west edge. The clock trees, their balancing across the two levels and the
timing of the crossings are in :doc:`clocking`.

Each reset asserts asynchronously and is released through a synchronizer
(``spmv_reset_sync``) in its own domain: one in each lane, in the hub, in each
station, and one for ``presetn`` in the APB block. What a reset of one domain
alone does at the ports is specified in :doc:`interface`, section "Resets".
Inside, it works like this:

* Commands and register accesses cross from ``pclk`` to ``clk`` by a toggle
  request and a toggle acknowledge, each through a two-flop synchronizer
  (``spmv_sync``). The address and write data are held in ``pclk`` registers
  while the request is open.
* Each domain sees the other's reset only through such a synchronizer and
  uses it as a synchronous clear of its half of the crossing.
* The core side takes a request only after it has seen the APB side out of
  reset for two cycles. A request left over from before either reset is
  therefore dropped, and a command dropped by ``presetn`` sets
  STATUS.DROPPED.
* The APB side ends a waiting access with PSLVERR once it has seen the core
  in reset for two cycles. A single low sample is not enough, because the
  reset may have ended before the request arrived, and the core will then
  answer it.
* The core reads COUNT, ABS_TOL and REL_TOL only in the cycle in which it
  accepts a command. The APB side is then held in that same transfer, so
  these values are stable without a synchronizer. They are bounded to one
  core period like the other crossing paths.
* ``ld_ready``, ``res_valid``, ``chk_done`` and ``apb_pready`` are gated by
  the synchronized reset of their domain, so they fall as soon as the reset
  asserts.

Errors and mode changes
-----------------------

Errors never stop the block from taking the next command. The cases and their
outcomes are listed in :doc:`interface`, section "Commands". In short:

* A command during an incomplete load ends that load and sets STATUS.COUNT.
  Beats outside a load phase are taken and dropped with the same flag.
* A command in the wrong phase sets STATUS.PHASE_ERR and does nothing else.
* A COUNT write above 1,024 ends with PSLVERR.
* Words after a lane's 256th row end are multiplied but write no y, and set
  STATUS.ROWS after the check.

The word counts are copied at LOAD_A and belong to the loaded matrix. The
tolerances are copied at LOAD_X. A later APB write or ``presetn`` changes
neither for a matrix already loaded or a block in progress.

Modes and scan
--------------

There are two modes. In ``func`` the clocks run at their own periods and
``scan_en`` is low. In ``shift`` both clocks run at 10 ns with ``scan_en``
high.

* Every flop except those of the reset synchronizers is a scan flop (SDFH),
  swapped in after the floorplan at both levels. The RTL has no chains.
* Clock gates are ICG cells behind ``spmv_clock_gate``, with ``scan_en`` on
  their test enable, so every gated register shifts.
* Each lane has four chains, stitched by location after global placement.
* At the top, chain k runs from ``scan_in[k]`` through a quarter of the west
  station, chain k of L0 to L3, a quarter of the hub, chain k of L4 to L7 and
  a quarter of the east station to ``scan_out[k]``. The joins between lanes
  run in the north channel.
* No chain ends on the first stage of a synchronizer.

Leaving ``shift`` needs both resets before the next command, since shifting
leaves every register, the crossings included, in an arbitrary state.

Floorplan
---------

The strip is about six times as long as it is tall, set by the stack of 16
units in two columns. It was planned at about 900 x 156 um: eight lanes of
about 105 um, the hub, the channels and the end columns.

* From west to east: the west station, L0 to L3 placed R0 with the hub side
  east, the hub, L4 to L7 placed MY with the hub side west, and the east
  station.
* The plain channels between lanes are about 2 um wide, against a limit of
  12 um.
* A 6 um channel along the north edge carries the clock spines, the resets,
  ``scan_en`` and the scan joins. Nothing else runs east-west outside the
  lanes, so the east-west buses feed through the lanes.
* In the lane, the four matrix memories stand along the north edge and the
  x-, c- and y-banks along the south edge at the hub end, with a logic band
  at mid-height. Memories are placed R0 or MY only, since their pins are on
  a side edge.
* The lane's signal pins spread over its east and west edges, on M6 beside
  the memories and on M4 or M6 beside the band. Its clock, reset, scan and
  ``lane_id`` pins are on the north edge.
* The north and south edges of the strip carry no pins.

One lane view serves all eight positions, so its budgets hold at the worst
one. For timing that is L0 and L7, whose own ports and broadcast tap sit
behind three crossings. For pin and track counts it is L3 and L4, whose slots
carry four lanes.

The lane and the strip were sized again from the first syntheses, and both
came out smaller than planned. The current outlines, memory slots, pin plan
and fences are in :doc:`floorplan` and :doc:`floorplan_top`.

Power
-----

* The lane grid uses M1 and M2 rails and M5 and M6 straps. The M6 straps are
  its supply pins.
* The top adds M7 straps, which land on the lanes' M6 straps, and M8 and M9
  meshes fed from bumps on M9.
* Signal routing is held to M1 to M6 in the lane and M1 to M7 at the top.
  M8 and M9 carry power only.
* The static drop limit is 3% per rail. The drops of the two levels add, so
  we give 1.0% to the lane and 2.0% to the top.
* The memories are counted at 1.2 mW per 256x64 and 0.7 mW per 256x32 macro,
  6.9 mW per lane and 55.2 mW for the strip.

Sizes and margins
-----------------

The requirements estimate the lane at about 24,000 cells with 7 memories and
the top at about 14,000 cells of its own, about 206,000 cells and 56
memories for the strip. The queue depth moves the size most. The first
syntheses gave about half the lane estimate and more than the top estimate
(see :doc:`floorplan` and :doc:`floorplan_top`), and the planned sizes were
corrected rather than padded.

Lane core. The core is sized for 52% utilization after routing, not at
synthesis, because scan flops, port buffers, taps, memory hold buffers and
repair grow the cell area by 8 to 24% in layout. The plan took 24,000 cells
with 4,000 scan flops at about 3,300 um2 at synthesis and 4,100 um2 after
layout, beside 3,862 um2 of memories. (4,100 + 3,862) / 0.52 is about
15,300 um2, which the plan rounded to 15,400 um2, for example 105 x 146 um.
The same derivation is repeated from each first synthesis in
:doc:`floorplan`.

Ingress buffers. Each ingress buffer holds ``GATHER_DEPTH`` entries, and the
lanes get no credits from the hub. The streamer reserves a queue entry before
it reads a word, so a lane never has more requests between its request
register and its queue writes than it has entries, and its buffer can never
overflow. The first plan used ``GATHER_DEPTH`` - 6 entries with credits,
counting six reads between grant and queue write. That holds only while a
lane is granted in every cycle. Under contention its credits ran out at ten
buffered requests, and the cycle model never saw 16 reads outstanding (see
:doc:`model`, section "Outstanding gathers", and :doc:`design_review`,
finding 17). The ``onebank`` case expects all 16 entries in use.

Result station. The east station holds ``RES_STATION_DEPTH`` = 4 beats. The
hub decides to send in cycle t, its beat register loads at edge t + 1, and the
beat crosses four lanes into the station FIFO at edge t + 2. The receiver
takes it at edge t + 3 at the earliest, the credit register loads on the same
edge, and the credit reaches the hub's counter at edge t + 4. A credit spent
in cycle t can be spent again in cycle t + 4 at the earliest, so four credits
keep the stream at one beat per cycle.

Return FIFO. Each lane supplies four y words every eight cycles from a
single-ported y-bank. The hub holds two beats per lane, one filling while the
other waits for its turn, so that the readback commands can run ahead of the
beat order.

IR drop. A lane's drop is set mainly by the M1 and M2 rails on their way to
the nearest M5 strap, so the M5 pitch is chosen for the lane's 1.0%. The
figures and the choice are in :doc:`floorplan`.
