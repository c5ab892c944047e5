Interface
=========

Halloysite-SPMV computes y = A x for a 2,048 x 2,048 sparse block held in
compressed-row form, and checks the result against a column-sum checksum.
Software loads A, c and x over a 128-bit load stream, starts each step with
an APB command, and reads y back over a 128-bit result stream. This page
specifies everything that is visible at the ports, completely enough to
verify the block from it. Internal structure is in the plan
(:doc:`plan`).

Ports
-----

All ports are on the west or east edge. Every output is driven from a
register, except where noted.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - west
     - 
     - core clock, 1.25 ns (1.111 ns in the 900 MHz grade and the two-row
       derivative)
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - west
     - 
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - west
     - async
     - APB reset, active low
   * - ``ld_data``
     - in
     - 128
     - west
     - clk
     - load beat
   * - ``ld_valid``
     - in
     - 1
     - west
     - clk
     - load beat valid
   * - ``ld_ready``
     - out
     - 1
     - west
     - clk
     - the block takes a beat in every cycle with ``ld_valid`` and
       ``ld_ready`` high
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - west
     - pclk
     - APB (AMBA APB3) control
   * - ``apb_paddr``
     - in
     - 12
     - west
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - west
     - pclk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - west
     - pclk
     - transfer end and error
   * - ``res_data``
     - out
     - 128
     - east
     - clk
     - result beat
   * - ``res_valid``
     - out
     - 1
     - east
     - clk
     - result beat valid
   * - ``res_ready``
     - in
     - 1
     - east
     - clk
     - the receiver takes a beat in every cycle with both high
   * - ``chk_done``
     - out
     - 1
     - east
     - clk
     - the checksum verdict of the last block is available
   * - ``chk_pass``
     - out
     - 1
     - east
     - clk
     - the verdict, meaningful while ``chk_done`` is high
   * - ``scan_en``
     - in
     - 1
     - west
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 4
     - west
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - east
     - clk
     - scan chain outputs

Both streams follow the valid/ready rule: ``valid`` never waits for
``ready``, and a beat is taken in a cycle in which both are high. The result
stream holds ``res_valid`` high and ``res_data`` stable until the beat is
taken.

Data formats
------------

Numbers are IEEE 754 binary32 with round to nearest even, with three
deviations that the checks and the reference model follow exactly:

* subnormal inputs are read as zero of the same sign;
* a result is first rounded as if the exponent range were unbounded, and is
  then replaced by zero of the same sign if its magnitude is below 2^-126;
* every NaN result is the quiet NaN 0x7FC00000.

A matrix word is 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - value (FP32)
   * - 42:32
     - column j, 0 to 2,047
   * - 43
     - row end: this word is the last of its row
   * - 63:44
     - zero

Each lane owns 256 consecutive rows: lane L holds global rows 256 L to
256 L + 255. Its words are stored in row order, and the row of a word is
the number of row-end words before it in the same lane. An empty row is
stored as one word with value zero and the row-end flag. Words after a row
end that never get a row end of their own are multiplied but leave y at
+0.0 for that row.

LOAD_A beats carry two matrix words each, the lower word in bits 63:0. The
words of lane 0 come first, then lane 1 and so on. Each lane's words start
on a new beat. When a lane's word count is odd, the upper half of its last
beat is ignored. The number of beats is therefore the sum over the lanes of
ceil(COUNT_L / 2).

LOAD_C and LOAD_X beats carry four FP32 elements each: beat n holds elements
4n to 4n + 3, element 4n in bits 31:0. Both loads are 512 beats.

Result beat k (k = 0 to 511) carries the four y words of lane k mod 8 at
local rows 4 (k div 8) to 4 (k div 8) + 3, the lowest row in bits 31:0. Beat
k therefore holds global rows 256 (k mod 8) + 4 (k div 8) onward.

The result
----------

For each row r of lane L, the products p_i = value_i * x[column_i] of the
row's words i = 0, 1, ... are each rounded to FP32 and summed in two
partials: partial 0 takes the products with even i and partial 1 those with
odd i, each in order of i and starting from +0.0. Then y[r] = partial 0 +
partial 1, rounded once more. This order defines the result bit for bit.

The checksum
------------

c is the column-sum vector, loaded by LOAD_C: c[j] is meant to be the sum of
column j of A. The block computes two totals and compares them.

* c.x: each lane sums c[j] * x[j] over its own columns (j mod 8 = L) in
  increasing j, each product rounded, in one partial from +0.0.
* sum of y: each lane sums y over the rows that closed, in two partials by
  row parity, each in row order from +0.0, then adds partial 0 + partial 1.
* The hub adds the eight lanes' values in lane order, from +0.0, giving
  SUM_Y and SUM_CX.

The check passes when all of the following hold:

* SUM_Y and SUM_CX are finite;
* D = SUM_Y - SUM_CX is finite;
* T = ABS_TOL + (REL_TOL * \|SUM_CX\|), each operation rounded, is finite;
* \|D\| <= T.

Any infinite or NaN value fails the check, so that an overflow can never
turn into a pass.

Commands
--------

Software writes a command code to COMMAND. The command crosses into the core
clock domain, and the APB transfer ends once the core has taken it.

.. list-table::
   :header-rows: 1

   * - code
     - command
     - accepted when
     - action
   * - 1
     - LOAD_A
     - idle, or during an incomplete load
     - copies COUNT0 to COUNT7, takes sum(ceil(COUNT_L / 2)) beats; A is
       valid once all have arrived
   * - 2
     - LOAD_C
     - idle, or during an incomplete load
     - takes 512 beats; c is valid once all have arrived
   * - 3
     - LOAD_X
     - idle or during an incomplete load, with A and c valid
     - copies ABS_TOL and REL_TOL, takes 512 beats, computes, checks and
       raises ``chk_done``
   * - 4
     - READ_Y
     - idle, with y valid
     - sends the 512 result beats
   * - 5
     - MON_CLEAR
     - always
     - clears the gather monitors of every lane

Codes 0, 6 and 7 are never accepted.

The word counts belong to the loaded matrix: they are copied when LOAD_A is
accepted and kept until the next LOAD_A or ``rst_n``. The tolerances are
copied when LOAD_X is accepted. Writes to COUNT, ABS_TOL and REL_TOL at other
times change nothing that is running.

Rules where requests meet:

* A command accepted during an incomplete load ends that load, sets
  STATUS.COUNT, marks what it was loading as not valid, and then starts.
* A command that is not accepted sets STATUS.PHASE_ERR and has no other
  effect.
* Outside a load phase, and out of reset, ``ld_ready`` is high and every
  beat is taken, dropped and counted in STATUS.COUNT. Software therefore
  writes the command before it starts the DMA.
* A load beat taken while a COMMAND write is under way belongs to the load
  before the command, or to the load that the command starts, or is dropped
  and counted in STATUS.COUNT.
* LOAD_A and LOAD_X mark y as not valid. LOAD_A, LOAD_C and LOAD_X lower
  ``chk_done``.
* READ_Y can be repeated; it does not change y.
* Words of a lane after its 256th row end change no y and set STATUS.ROWS.
* None of these cases can stop the block from accepting the next command.

Timing of a block
-----------------

The load stream is taken at one beat per cycle with no wait state in a load
phase, so LOAD_X takes 512 cycles when the DMA keeps ``ld_valid`` high.
Compute starts after the last x beat. With 1,024 words in every lane and
uniformly spread columns, whatever the rows, ``chk_done`` rises at most
1,821 cycles after the cycle in which the last x beat is taken. The result stream runs at one beat
per cycle while ``res_ready`` is high.

READ_Y's phase ends when its last beat leaves the hub for the result
station, which holds four beats. Beats waiting there are sent unchanged,
whatever command follows.

Registers
---------

Addresses are byte offsets on ``apb_paddr``. Registers marked core live in
the ``clk`` domain. An access to them waits in ``apb_pready`` low until the
core has answered, at most seven ``pclk`` cycles of access phase. APB
registers, and core registers while the core is in reset, answer with one
wait state. A core access starts at the ``pclk`` edge that samples its
access phase.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - contents
   * - 0x000
     - COMMAND
     - W, R
     - core
     - bits 2:0: command code. Reads give the code of the last command
       accepted.
   * - 0x004
     - STATUS
     - R, W1C
     - core
     - see below
   * - 0x008
     - ABS_TOL
     - RW
     - APB
     - FP32 absolute tolerance, reset 0
   * - 0x00C
     - REL_TOL
     - RW
     - APB
     - FP32 relative tolerance, reset 0
   * - 0x020 + 4 L
     - COUNT L
     - RW
     - APB
     - bits 10:0: words of lane L, 0 to 1,024, reset 0. A write whose 32-bit
       value is above 1,024 ends with PSLVERR and changes nothing.
   * - 0x040
     - SUM_Y
     - R
     - core
     - FP32 sum of y of the last check
   * - 0x044
     - SUM_CX
     - R
     - core
     - FP32 c.x of the last check
   * - 0x048
     - CHECKS
     - R
     - core
     - from release 1.1. Bits 15:0 DONE: checks that have ended since
       ``rst_n``, modulo 65,536. Bits 31:16 FAILED: those of them that ended
       with ``chk_pass`` low, modulo 65,536. Writes are ignored.
   * - 0x080 + 4 L
     - MONITOR L
     - R
     - core
     - bits 7:0: largest gather latency of lane L in cycles (saturates at
       255), bits 12:8: largest number of outstanding gathers, as read from
       the lane at the last check

STATUS:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 2:0
     - PHASE
     - 0 idle, 1 LOAD_A, 2 LOAD_C, 3 LOAD_X, 4 compute, 5 check, 6 READ_Y
   * - 4
     - A_VALID
     - the last LOAD_A accepted has taken all its beats
   * - 5
     - C_VALID
     - the last LOAD_C accepted has taken all its beats
   * - 6
     - Y_VALID
     - y of the current A and x has been computed
   * - 8
     - CHK_DONE
     - as ``chk_done``
   * - 9
     - CHK_PASS
     - as ``chk_pass``
   * - 16
     - COUNT
     - sticky, W1C: a load ended early, or a beat came outside a load
   * - 17
     - PHASE_ERR
     - sticky, W1C: a command was not accepted
   * - 18
     - ROWS
     - sticky, W1C: a lane had words after its 256th row end
   * - 19
     - DROPPED
     - sticky, W1C: a command was lost in the crossing by a reset

Other addresses read as zero, and writes to them are ignored. Bits that the
tables do not name read as zero, and writes to them are ignored. Every
transfer ends with PSLVERR low except those stated here.

Check counts
------------

From release 1.1, the driver learns the verdicts of many blocks from one
read of CHECKS instead of a STATUS read after every block. A check is
counted once, in the core cycle in which ``chk_done`` rises, and both halves
of a read are taken in the same core cycle, so a read never shows DONE after
a check together with FAILED from before it. The count changes at the clock edge at
which the ``chk_done`` port rises, one core cycle after STATUS.CHK_DONE is
set. A read served in that cycle shows the count from before the check, but
a CHECKS read that starts after a STATUS read showing CHK_DONE includes it.

The counters run free and are never cleared by software. The driver keeps
its last read and takes the difference of two reads, each half modulo
65,536, as the number of checks and of failed checks in between. No check
can therefore fall between a read and a clear.

The difference is exact while fewer than 65,536 checks end between two
reads. Every check needs its own LOAD_X, whose 512 beats take at least 512
cycles, and compute and check follow the last beat, so two checks end at
least 512 cycles apart. 65,536 checks take at least 65,536 x 512 =
33,554,432 cycles, which is 41.9 ms at 800 MHz and 37.3 ms at 900 MHz. The
driver must read CHECKS more often than that. With full blocks of 1,024
words in every lane, each block takes up to 512 + 1,821 = 2,333 cycles from
the first x beat, and the interval is longer in proportion, but the driver
cannot rely on it for smaller blocks.

The driver compares the DONE difference with the number of LOAD_X commands
that it ran to the end since its last read. A mismatch means a check that
the driver did not expect, or one that ``rst_n`` cut short, and is handled
as a failed iteration. After a core reset, and on a block whose CHECKS reads
zero after a completed check (release 1.0, where 0x048 reads zero), the
driver takes a new baseline. As for every core register, the data of a read
that ends with PSLVERR is void.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
synchronizer, so that each domain leaves reset two or three of its cycles
after the release. A pulse of either reset, of any length, resets its whole
domain.

Counted in time from the release of ``rst_n``, ``ld_ready`` stays low in
every ``clk`` cycle that begins less than two cycles after it, and is high in
every cycle that begins three or more cycles after it.

``rst_n`` alone:

* resets every ``clk`` register: A, c and y become not valid, the phase is
  idle, the STATUS flags clear, ``chk_done`` falls, and CHECKS (from release
  1.1) reads zero;
* drops ``ld_ready`` and ``res_valid`` as soon as it asserts;
* leaves the APB registers (ABS_TOL, REL_TOL, COUNT) as they are;
* a core access (COMMAND, STATUS and the other core registers) while the
  core is in reset ends with PSLVERR and has no effect.

The core serves a core access in one ``clk`` cycle, in which it reads the
register or takes the write. A core access that is in progress when
``rst_n`` asserts ends by one rule, for reads and writes alike:

* An access that the core has not served ends with PSLVERR and has no
  effect. A command in it is dropped.
* An access that the core has served ends either normally or with PSLVERR.
  A read that ends normally returns the data that the core served. A write
  has taken effect before the reset, and the reset then clears the core
  registers as usual. A served COMMAND write has had its command accepted or
  refused, and the reset ends whatever the command started, so after the
  reset the phase is idle and COMMAND reads 0, whichever way the write ends.
* If ``rst_n`` asserts in the cycle that serves the access, the access ends
  with PSLVERR and has no effect.

The data of a read that ends with PSLVERR is void, as for every core
register.

From release 1.3 the response register, which carries a read's data to the
APB side, keeps its value across ``rst_n``. It loads only in the cycle that
serves an access, and it clears only when ``rst_n`` asserts in that cycle,
whose access then ends with PSLVERR. In releases 1.0 to 1.2 ``rst_n`` clears
the response register in every cycle of the reset, while the APB side may be
taking it. A read that the core has served can then return a partly cleared
word without PSLVERR (:doc:`design_review`, finding 27), so with those
releases the data of every core read that overlaps a core reset must be
taken as void.

A ``rst_n`` pulse that begins and ends between two ``pclk`` edges is never
seen by the APB block. A pulse that ends before an access starts comes before
it: the access then ends normally, served after the reset, or with PSLVERR and
no effect. Any other core access that meets such a pulse ends with PSLVERR
when the core answers, a few ``pclk`` cycles after the access begins, and has
no effect.

``presetn`` alone:

* resets the APB registers and leaves CHECKS (from release 1.1) as it is;
* holds ``apb_pready`` low while it is asserted;
* a block in progress completes with the counts and tolerances that were
  copied at its command, and a matrix already loaded keeps its counts;
* a command that the core has not yet taken is dropped, and STATUS.DROPPED
  is set;
* a COMMAND write that ``presetn`` cuts before the ``pclk`` edge that samples
  its access phase never reaches the core and sets no flag.

Each domain sees the other's reset only through a synchronizer and uses it as
a synchronous clear of its half of the crossing, so that the live logic of
the other domain is never disturbed.

The first access after either reset ends is served normally: the first load
beat after ``ld_ready`` rises is taken, and the first APB transfer after
``presetn`` rises completes.

Modes
-----

In ``shift`` mode (``scan_en`` high, both clocks at 10 ns) the scan chains
shift from ``scan_in`` to ``scan_out``. Shift may begin at any time.
Leaving ``shift`` requires both resets before the next command.
