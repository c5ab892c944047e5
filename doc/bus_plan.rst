Bus plan
========

Every bus between the hub and a lane runs east-west through the lanes themselves. A lane passes the traffic of
the lanes beyond it on feedthroughs, and facing pins of neighbouring lanes meet straight across the 2 um
channels, so the top routes only the stretch between the hub and its two neighbours (L3, L4) and between the
end lanes and the stations. The north channel carries the clocks, resets, scan enable and the tie wires, and
M7 runs over the lanes for the supply grid alone.

A station is a register on the bus. Every bus has one at each end and none in between: the lane crossings are
combinational, with buffers only, and each is budgeted at 120 ps at the slow corner (:doc:`budgets`).

Buses
-----

.. list-table::
   :header-rows: 1

   * - bus
     - direction
     - stations
     - lane pins and layer
     - feedthroughs
   * - ``gq_``
     - lane to hub, hub to lane
     - lane's request register and the hub's ingress buffers (``u_request_xbar``); the hub's response
       register (``u_response_xbar``) and the lane's fill register
     - ``gq_req``, ``ftu`` on M4; ``gq_rsp``, ``ftd`` on M6
     - up and down slots of the lanes between, up to three
   * - ``bs_``
     - hub to lane, lane to hub
     - the request crossbar's egress register and the lane's bank server; the bank server's response
       register and the hub's response crossbar
     - ``bs_req`` on M6, ``bs_rsp`` on M4
     - the same slots as ``gq_``
   * - ``rb_``
     - hub to lane, lane to hub
     - the merge's command register and the lane's readback; the readback word and done registers and the
       merge and sequencer
     - ``rb_cmd`` on M6, ``rb_data`` on M4
     - the same slots as ``gq_``
   * - ``bc_``
     - hub to every lane
     - the hub's load register (``u_load``) and each lane's load register, which taps the bus
     - ``bc_h``, ``bc_f`` on M6
     - each lane passes the bus on to the next one outward
   * - ``xu_``, ``xd_``, west half
     - west edge to hub and back
     - the west station's beat register and the hub's load; the APB ports and the hub's APB block, with no
       register on the way
     - ``xu``, ``xd`` on M6
     - L0 to L3
   * - ``xu_``, ``xd_``, east half
     - hub to east edge and back
     - the merge and check registers and the east station's result FIFO; the east station's credit register
       and the hub
     - ``xu``, ``xd`` on M6
     - L4 to L7

The ports meet a station register within the end column, except for the APB ports, whose 4 ns budget holds
the whole flight to the hub (:doc:`clocking`).

Clock
-----

The core clock reaches the middle of the strip along the north channel and then splits into a binary tree of
equal branches, still in the channel, with one tap over each lane. Each lane's ``clk`` pin and the registers
near it hang on that tap, so the hub's two halves take the taps over L3 and L4 and the stations those over L0
and L7. Below the taps the tree is balanced to the lanes' registers through the insertion delay in the lanes'
timing views. The APB clock follows the same trunk to the tap over L3 and is delayed there to the arrival of
the hub's control registers, because the shift mode times the steps between the two clocks.

At the slow corner, with the placement's wire estimates, the top's registers see the clock between 655 and
684 ps, and the lanes' clock pins between 452 and 514 ps, about one insertion delay earlier.

Flat slack
----------

Both levels' routed netlists and parasitics were timed together, in both modes at the slow and the fast
corner, with the 5% derates and the memories' 10%. The table gives each bus's worst path over the four
sessions. Setup is worst at the slow corner and hold at the fast one, both in ``func``, on every bus.

.. list-table::
   :header-rows: 1

   * - bus
     - setup (ps)
     - hold (ps)
     - worst setup path
   * - ``gq_``
     - 286.5
     - 19.6
     - hub response register to the fill register of L6
   * - ``bs_``
     - 699.2
     - 9.9
     - request crossbar egress to the bank server of L7
   * - ``rb_``
     - 381.8
     - 17.1
     - done register of L7 to the sequencer
   * - ``bc_``
     - 597.4
     - 58.2
     - hub load register to the load register of L7
   * - ``xu_``, ``xd_``
     - 432.9
     - 93.7
     - merge's result valid to the east station's clock gate enables
   * - input ports
     - 293.1
     - -6.6
     - ``res_ready`` to the east station; hold from ``scan_in`` to the west station
   * - output ports
     - 272.8
     - 48.5
     - east station to ``res_data``

The worst setup slack over all paths is 27.6 ps (``func``, slow). Hold misses by 6.6 ps at the fast corner, in
both modes, on the paths from ``scan_in`` to the west station's scan inputs (341 ps in total). The miss comes
from the port budgets' reference. In the flat sessions the lanes' registers count towards the mean clock
arrival from which input and output delays are measured, and the register nearest that mean is one of L7's.
At the fast corner the lanes' registers see the clock earlier than the top's, so the reference moves earlier
and the inputs' hold shrinks. Sign-off at the top counts the top's registers alone, and its worst hold over
all paths is 9.4 ps. We keep the miss open until the two levels are balanced at the fast corner as well as at the slow
one.
