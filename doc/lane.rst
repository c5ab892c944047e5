Lane partition
==============

``spmv_lane`` is hardened once and placed eight times (``u_lane0`` to
``u_lane7``). L0 to L3 are placed R0 with the hub side east, L4 to L7 MY
with the hub side west. The lane does not know its position except through
``lane_id``, which the top ties to a constant.

Bundle layouts are in ``spmv_pkg``. The lane's own bundle is slot 0 of its
hub side. Far-side slot s of lane i is hub-side slot s + 1 of the same lane,
joined by a buffered wire, so at the hub the four slots of L3 carry L3, L2,
L1 and L0. The top ties the far-side inputs of L0 and L7 to zero.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - side
     - function
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, synchronized inside the lane
   * - ``scan_en``
     - in
     - 1
     - north
     - scan enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - north
     - scan chains
   * - ``lane_id``
     - in
     - 3
     - north
     - position 0 to 7, constant
   * - ``gq_req``
     - out
     - 16
     - hub
     - gather request (lane request register)
   * - ``gq_rsp``
     - in
     - 40
     - hub
     - gather response
   * - ``bs_req``
     - in
     - 16
     - hub
     - bank request into this lane's x-bank
   * - ``bs_rsp``
     - out
     - 40
     - hub
     - bank response
   * - ``rb_cmd``
     - in
     - 3
     - hub
     - readback command
   * - ``rb_data``
     - out
     - 34
     - hub
     - readback word, valid, lane done
   * - ``ftu_f``, ``ftu_h``
     - in, out
     - 3 x 90
     - far, hub
     - up slots of the three lanes beyond
   * - ``ftd_h``, ``ftd_f``
     - in, out
     - 3 x 59
     - hub, far
     - down slots of the three lanes beyond
   * - ``bc_h``, ``bc_f``
     - in, out
     - 136
     - hub, far
     - load broadcast, tapped by the lane and passed on
   * - ``xu_f``, ``xu_h``
     - in, out
     - 176
     - far, hub
     - external traffic toward the hub
   * - ``xd_h``, ``xd_f``
     - in, out
     - 131
     - hub, far
     - external traffic away from the hub

All feedthroughs (``ftu``, ``ftd``, ``bc``, ``xu``, ``xd``) are combinational,
with buffers only. Each crossing of a lane is budgeted at 120 ps at the slow
corner.

Broadcast operations
--------------------

The hub registers the load stream and every command and sends them to all
lanes on ``bc``. Fields: data 127:0, op 131:128, lane 134:132, single 135.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - lane's action
   * - 0
     - NONE
     - nothing
   * - 1
     - START_A
     - matrix write pointer to 0, word count to 0, row state cleared, A
       not valid, done low
   * - 2
     - START_C
     - c write pointer to 0
   * - 3
     - START_X
     - x write pointer to 0, c.x to +0.0, sum of y to +0.0, report flags
       cleared, y-bank cleared to +0.0 over the next 256 cycles, done low
   * - 4
     - BEAT_A
     - if ``lane`` equals ``lane_id``: write the lower word (and the upper
       word unless ``single``) as the next matrix words, word k into macro
       k mod 4, row k div 4, and count them
   * - 5
     - BEAT_C
     - if ``lane[2]`` equals ``lane_id[2]``: write element ``lane_id[1:0]``
       of the beat into the c-bank at the next c address
   * - 6
     - BEAT_X
     - as BEAT_C into the x-bank; also read c at that address and feed
       c * x to the checksum unit
   * - 7
     - GO
     - stream the matrix words counted since START_A, gather, multiply,
       accumulate; raise done when every row has been written and the
       checksum unit is idle
   * - 8
     - MON_CLEAR
     - clear the gather monitor

For BEAT_C and BEAT_X the hub sets ``lane`` to {n mod 2, 2'b00} for beat n.

The lane does not clear its sum of y at START_X. The report word keeps the
last check's sum until the next finish. The hub reads report words only once
every lane is done, so no port of the strip shows the difference (Design
review, finding 49).

Readback
--------

``rb_cmd`` is valid, kind. Each valid command returns exactly one word on
``rb_data`` a fixed number of cycles later (four), in order, with the valid
bit set. Kind 0 returns the next y word (local rows 0 to 255), kind 1 the
next report word (sum of y, c.x, monitor, flags), kind 2 sets both
pointers to 0 and returns a word that the hub ignores. ``rb_data`` bit 33 is
the lane's done level, present in every cycle. The hub sends at most one
command per cycle and only between phases in which the y-bank is idle.

Gather round trip
-----------------

Edges are counted from the lane request register (edge 0). A gather
without contention is written into the gather queue at edge 8.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
   * - 0
     - ``gq_req`` output register
     - requesting lane
   * - 1
     - ingress buffer
     - hub
   * - 2
     - ``bs_req`` egress register
     - hub
   * - 3
     - bank request register at ``bs_req``
     - bank lane
   * - 4
     - x-bank clock edge
     - bank lane
   * - 5
     - ``bs_rsp`` output register
     - bank lane
   * - 6
     - bank response register
     - hub
   * - 7
     - response register at ``gq_rsp``
     - requesting lane
   * - 8
     - gather queue entry
     - requesting lane

A lane sends a request only while it holds a free gather queue entry. The
hub's ingress buffer for each lane holds ``GATHER_DEPTH`` entries, so a lane
can never overrun it and no credits are needed.
