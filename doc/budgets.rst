Budgets
=======

Lane partition
--------------

One lane view serves all eight positions, so each budget at its ports must hold at the worst one. For timing
that is L0, and its mirror L7: its own ports and its tap of the load broadcast reach the hub across three
other lanes. The budgets below are at the slow corner (SS, 0.63 V, 100 C) for the 1,250 ps clock, and count
from the mean clock arrival at the lane's registers, as sign-off measures them. The same figures serve the
shift mode, where the 10 ns clock leaves them easy.

Flight between L0 and the hub
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A signal between a port register of L0 and a hub register crosses L1, L2 and L3 and four 2 um channels. We
split the period as follows.

.. list-table::
   :header-rows: 1

   * - part of the path
     - ps
     - basis
   * - hub, from its register to its edge or from its edge to its register
     - 350
     - clock to output, the response crossbar or the ingress buffer write, 30 um of hub, port buffers
   * - three lane crossings
     - 360
     - 120 ps each, combinational with buffers
   * - four channels
     - 20
     - 2 um each, pin to pin
   * - skew between hub and lane registers
     - 50
     - each level balances its port registers to its mean arrival
   * - outside the lane
     - 780
     -
   * - setup uncertainty
     - 40
     -
   * - inside the lane
     - 430
     - 1,250 - 40 - 780

The lane therefore sees its registered inputs arrive 780 ps after the clock, and must deliver its
registered outputs 780 ps before the next edge. For hold we take the fastest outside path: at L3 a hub
register feeds the lane's input straight through its port buffer, which arrives no earlier than 25 ps after
the clock at the fast corner, and an output may change right at the clock (0 ps).

In the gather round trip (Lane partition, Gather round trip) these budgets sit on the flight edges:
``gq_req`` on edge 0 to 1, ``bs_req`` on edge 2 to 3, ``bs_rsp`` on edge 5 to 6 and ``gq_rsp`` on edge 6 to 7. The SRAM cycle (edge 4
to 5) lies inside the bank's lane, from the x-bank's clock to the ``bs_rsp`` register, with the memory's
delay derated by 10%.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - constraint
     - min (ps)
     - max (ps)
   * - ``gq_rsp``, ``bs_req``, ``rb_cmd``, ``bc_h``
     - input delay
     - 25
     - 780
   * - ``gq_req``, ``bs_rsp``, ``rb_data``
     - output delay
     - 0
     - 780
   * - ``scan_in``
     - input delay
     - 25
     - 780
   * - ``scan_out``
     - output delay
     - 0
     - 780
   * - ``bc_f``
     - output delay
     - 0
     - 310
   * - ``ftu_f`` to ``ftu_h``, ``xu_f`` to ``xu_h``, ``ftd_h`` to ``ftd_f``, ``xd_h`` to ``xd_f``
     - maximum delay
     -
     - 120
   * - ``rst_n``, ``lane_id``
     - maximum delay, no hold check
     -
     - 1,250

Notes on these budgets:

* ``scan_in`` and ``scan_out`` carry data only in shift mode, at 10 ns. They take the registered ports'
  budget, which is easy there and keeps every endpoint timed in functional mode too.
* Every crossing of a lane owns 120 ps. The slot and external feedthroughs carry no clocked budget, only a
  maximum delay from the far side to the hub side or back.
* ``bc_h`` also feeds the broadcast tap registers, and its 780 ps input delay would count in a maximum delay
  to ``bc_f``. Its crossing is therefore held by the output delay of ``bc_f``: 1,250 - 40 - 780 - 120 =
  310 ps.
* The reset asserts asynchronously and releases through the lane's own synchronizer. Its input is bounded at
  one period (the specification's limit for such bounds) and has no hold check.
* ``lane_id`` is tied to the lane's position by the top and never changes. It is bounded like the reset. With
  the registered ports' 780 ps it had been the worst path of an earlier placement, through the lane compare of
  the broadcast tap into the matrix memories' address, although no transition ever travels it.
* Inputs are driven by a BUFx4_ASAP7_75t_L, as a neighbour's or the hub's port buffer would be, and outputs
  carry 4 fF: the channel, a port buffer's input and the first 10 um of wire behind it.
* Cell and net delays are derated by 5% early and late, the memories' by 10%, since the kit gives them a
  typical view only. Setup uncertainty is 40 ps and hold uncertainty 8 ps.

Placement
~~~~~~~~~

On the latest RTL (11,400 cells), after global placement and legalization with scan flops, clock gates,
derates and uncertainty, the worst setup slack at the slow corner was 21.7 ps, with no negative slack, against
the 5% of the period (62 ps) that the placed lane may miss. The tightest ends by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ps)
     - ends within 125 ps
     - worst end
   * - ``u_mac``
     - 21.6
     - 40
     - multiplier stage 1 fraction, from the gather queue's ``mac_value``
   * - ports
     - 30.4
     - 890
     - ``bc_f`` (broadcast crossing, 90 ps of its 120)
   * - ``u_checksum``
     - 36.2
     - 40
     - multiplier stage 1 fraction

The MAC path spends about 290 ps in the gather queue's output selection before the multiplier's first stage,
whose partial products and adder tree take the rest of the period. Placement moves these figures by some 25 ps
from run to run: the same netlist gave -1.8 ps on a placement with another power grid. They rest on placement parasitics, ideal clocks and the memories' typical-only view. Routed and
extracted, sign-off gave +39.0 ps at SS and +8.6 ps of hold at FF (run record lane_05), still with the
memories' typical-only view.

Budgets against the flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table sets each bus's budgets at the worst position (L0 and L7) beside its worst slack in the flat timing
of both levels (Bus plan, Flat timing). The budgets are the same in both modes. A flat slack belongs to the
whole path between a top register and a lane register, so it is the margin left over the sum of the budgets
at the position where the path lies. On ``gq_``, ``bs_``, ``rb_`` and ``bc_`` setup is worst at L7 and hold at
L3 or L4, where the outside path is shortest.

.. list-table::
   :header-rows: 1

   * - lane ports
     - budget (ps)
     - ``func`` setup, SS (ps)
     - ``func`` hold, FF (ps)
     - ``shift`` setup, SS (ps)
     - ``shift`` hold, FF (ps)
   * - ``gq_rsp`` in, ``gq_req`` out
     - in 25 to 780, out 0 to 780
     - 337.7
     - 42.8
     - 9087.7
     - 42.8
   * - ``bs_req`` in, ``bs_rsp`` out
     - in 25 to 780, out 0 to 780
     - 727.9
     - 16.6
     - 9477.9
     - 16.6
   * - ``rb_cmd`` in, ``rb_data`` out
     - in 25 to 780, out 0 to 780
     - 378.8
     - 31.8
     - 9128.8
     - 31.8
   * - ``bc_h`` in, ``bc_f`` out
     - in 25 to 780, out 0 to 310
     - 615.6
     - 37.3
     - 9365.6
     - 37.3
   * - ``ftu_``, ``ftd_``
     - 120 a crossing
     - 337.7
     - 52.2
     - 9087.7
     - 52.2
   * - ``xu_``, ``xd_``, west and east half
     - 120 a crossing
     - 673.1 and 464.0
     - 89.6 and 161.9
     - 4926.9 and 9214.0
     - 89.6 and 161.9

The flat timing does not break out ``scan_in``, ``scan_out``, ``rst_n`` and ``lane_id`` by lane pin. Their
paths count only in the slack over all paths and, from the strip's own ports, in the port rows of the bus
plan.

Clock at the lane's pin
~~~~~~~~~~~~~~~~~~~~~~~

The top must bring each lane's ``clk`` pin to the mean clock arrival of the top's registers less the lane's
insertion, so that the lane's registers meet the top's. Each lane's mean must stay within 50 ps of the top's
mean (``TOP_CLOCK_OFFSET``), which is the skew between hub and lane registers in the split of the flight
above.
The lane's own insertion is the mean of its 2,413 flops in its timing views (``make lane-views``). The other
figures are from ``make check-clock-levels`` on the final layouts of commit f9ffbe0, in ``func``.

.. list-table::
   :header-rows: 1

   * - figure
     - SS (ps)
     - FF (ps)
   * - lane's mean insertion, timing view
     - 138.1
     - 85.9
   * - top's 6,776 registers, mean arrival
     - 572.4
     - 359.4
   * - aim at the lane's ``clk`` pin (top mean less insertion)
     - 434.3
     - 273.5
   * - lanes' ``clk`` pins, measured
     - 422.3 to 443.0
     - 269.3 to 284.0
   * - spread of the eight pins
     - 20.7
     - 14.7
   * - lane's insertion in the strip (lane mean less pin)
     - 142.4 to 142.7
     - 88.2 to 88.4
   * - lanes' means less the top's mean (limit 50)
     - -7.6 to 13.2
     - -1.9 to 12.9

In the strip the lane's tree takes up to 4.6 ps longer at SS than its view gives, and 2.5 ps at FF. The offset
check measures the lanes' registers directly, so that difference is already inside its figures.

900 MHz grade
-------------

The grade keeps the strip's floorplan, so the flight between L0 and the hub is as long as at 1,250 ps, and only
the lane's side of each registered port can give up the 139 ps by which the period shrinks. We derived the
grade's budgets before its first layout, from two measured figures on each bus: the flat slack of the 800 MHz
grade at the worst position (the table above), and the inside delay of release 1.2's routed lane, which is the
430 ps inside budget less the lane's own port slack at SS (``make grade-budget-basis``, with the 1,250 ps
constraints on the 1.2 lane's netlist and SPEF).

A flat path is the sum of its inside and outside parts, so its outside part is at most the flat path's length
(1,210 ps less the flat slack) less the shortest inside delay on its bus.

.. list-table::
   :header-rows: 1

   * - bus
     - inside delay, 1.2 lane (ps)
     - flat slack at 1,250 ps (ps)
     - outside part, at most (ps)
     - flat slack expected at 1,111 ps (ps)
   * - ``gq_rsp`` in, ``gq_req`` out
     - 112.0 and 160.2
     - 337.7
     - 760.3
     - 198.7
   * - ``bs_req`` in, ``bs_rsp`` out
     - 113.6 and 149.4
     - 727.9
     - 368.5
     - 588.9
   * - ``rb_cmd`` in, ``rb_data`` out
     - 118.8 and 211.6
     - 378.8
     - 712.4
     - 239.8
   * - ``bc_h`` in
     - 122.7
     - 615.6
     - 471.7
     - 476.6

The outside of ``gq_`` reaches 760 ps at L7, so the outside budget stays at 780 ps and the inside budget falls to
1,111 - 40 - 780 = 291 ps. That still covers the longest inside delay, 211.6 ps on ``rb_data``, by 79 ps. Moving
budget from the outside to the inside would leave the ``gq_`` flight short at L7, and the lane does not need it.

The feedthroughs are combinational, and each crossing keeps its 120 ps share of the flight. In release 1.2's lane
they took 67.6 to 96.4 ps, the longest being ``bc_h`` to ``bc_f``. The output delay of ``bc_f`` follows the period:
1,111 - 40 - 780 - 120 = 171 ps. The reset and ``lane_id`` are bounded at one period, 1,111 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - constraint
     - min (ps)
     - max (ps)
   * - ``gq_rsp``, ``bs_req``, ``rb_cmd``, ``bc_h``, ``scan_in``
     - input delay
     - 25
     - 780
   * - ``gq_req``, ``bs_rsp``, ``rb_data``, ``scan_out``
     - output delay
     - 0
     - 780
   * - ``bc_f``
     - output delay
     - 0
     - 171
   * - ``ftu_f`` to ``ftu_h``, ``xu_f`` to ``xu_h``, ``ftd_h`` to ``ftd_f``, ``xd_h`` to ``xd_f``
     - maximum delay
     -
     - 120
   * - ``rst_n``, ``lane_id``
     - maximum delay, no hold check
     -
     - 1,111

The strip's own ports keep the chip's absolute delays (load stream 560 ps, result stream and check status 500 ps,
APB 4 ns), so their inside share shrinks by the full 139 ps. Its crossings between ``pclk`` and ``clk`` and its
reset inputs, including the lanes' ``rst_n`` pins, are bounded at 1,111 ps.

In the grade's first placement, with these budgets, the ports' worst end was ``bc_f`` at +31.2 ps, behind the
multiplier's first stage in ``u_mac`` at +23.7 ps (run record grade_01).

Two-row derivative
------------------

The derivative reuses the grade's lane as it is, so the lane's budgets above stand, and only the top's flights
change. A far lane now sits behind one crossing instead of three, and the hub's wires run up and down its column
to the heads of both rows. We derived the derivative's budgets by bus from its final routed flat timing (``make
2row-check-flat``, ``func`` at SS), as for the grade: the outside part of a path is at most the flat path's length
(1,111 - 40 ps less its flat slack) less the shortest inside delay of the grade's routed lane on that bus. Those
inside delays are the 291 ps inside budget less the lane's port slack at SS with its own constraints (``make
2row-budget-basis``): ``gq_`` 114.7 ps, ``bs_`` 124.5 ps, ``rb_`` 130.5 ps and ``bc_h`` 145.5 ps.

.. list-table::
   :header-rows: 1

   * - bus
     - flat slack, grade strip (ps)
     - flat slack, derivative (ps)
     - outside part, strip, at most (ps)
     - outside part, derivative, at most (ps)
     - left of the 780 ps outside budget (ps)
   * - ``gq_``
     - 220.6
     - 312.0
     - 735.7
     - 644.3
     - 135.7
   * - ``bs_``
     - 561.9
     - 611.0
     - 384.6
     - 335.5
     - 444.5
   * - ``rb_``
     - 269.3
     - 239.1
     - 671.2
     - 701.4
     - 78.6
   * - ``bc_``
     - 450.4
     - 472.0
     - 475.1
     - 453.5
     - 326.5

The gather flight gains 91 ps, since L0 reads L7 through L1, the hub and L6 instead of across the whole strip. The
readback's worst path is longer by 30.2 ps: L7's ``done`` reaches the hub's sequencer through L6 and up the hub
column from the south row. Every bus keeps at least 78 ps of its outside budget, so the lane's budgets hold at
every derivative position, and the derivative needs no budget of its own inside the lane.

The top's ports keep the chip's figures. Their flat slack at SS is 212.0 ps into the top and 174.9 ps out
of it, against 220.5 and 90.4 ps in the grade strip.

The full tables by bus and mode are in the generated page below, from the same run.

.. include:: generated/flat_buses_2row.rst
