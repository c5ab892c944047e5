Clocking
========

Halloysite-SPMV has two clocks. ``clk`` runs the eight lanes, the hub and the two register stations, and
``pclk`` runs only the APB side of the hub. Both enter on the west edge, at the height of the north channel,
and are asynchronous to each other in functional mode.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func`` period
     - ``shift`` period
     - registers
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - 10 ns
     - eight lanes, hub (6,114), west station (132), east station (529)
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - hub only (209), the APB registers and their half of the command crossing

Register counts are those of the top's synthesis. In ``shift`` mode both clocks come from one tester clock at
10 ns and ``scan_en`` is high, so the chains' steps between the two domains are timed like other paths. Both modes take 40 ps of setup and 8 ps of hold uncertainty, and 5% early
and late derates on every cell and net. The kit memories inside the lanes have a typical view only, so they
take 10%.

Core clock at the top
---------------------

The core clock runs from the west edge east along the 6 um north channel to a root above the hub, at the
center of the strip. From the root the tree spreads back along the channel to the ``clk`` pin on each lane's
north edge, down into the hub, and out to the stations at the two ends. Nothing else of the clock runs
east-west outside the north channel, and over the lanes the top has no clock wire at all.

Each level balances its own registers. A lane's registers see the clock at the arrival time of its ``clk``
pin plus the lane's insertion delay, which its timing view gives as its clock tree path. The top's tree
therefore balances the hub and station registers to the lanes' registers, not to the lanes' pins: a top
register gets the lanes' pin arrival plus the lanes' insertion delay.

* Paths between the hub and a lane's port registers then see only the skew left inside each level. The lane's
  budgets allow 50 ps of it (:doc:`budgets`).
* Before the tree is built, the timer takes a lane's insertion delay off the ideal arrival at its clock pin,
  so the lanes' registers and the top's meet at the ideal edge, as the tree will make them. The lanes'
  insertion delay at the slow corner is 156 ps in their current views (101 ps fast, 121 ps typical).

The stations
------------

The stations hold the only registers on the port paths: the load beat register and ``ld_ready`` at the west
end, the result FIFO, its credit and the check status at the east end. Sign-off counts a port budget from the
mean clock arrival of the top's own registers, and holds every register on a port path to within 5% of the
period or 30 ps of that mean at every corner. The hub holds nine registers in ten, so the mean is the hub's
arrival, and the stations must be balanced to it like any other top register.

The design review (:doc:`design_review`, finding 12) put the stations on short branches from the edge, which
would leave them ahead of the hub by about the lanes' insertion delay, outside that window. They are balanced
instead. They still do their work: they take the four lane crossings off the port paths, so that the locked
budgets of 560 ps (``ld_*``) and 500 ps (``res_*``, ``chk_*``) cover only the port buffer, a short wire and
the station register. The flight across the lanes between a station and the hub is an ordinary
register-to-register path of the core clock.

APB clock
---------

``pclk`` follows the north channel from the west edge to the hub, where its 209 registers sit beside the
crossing. The APB ports reach the hub through the external feedthroughs of L0 to L3 without a register on the
way, so their 4 ns budgets hold the whole flight.

Crossings and resets
--------------------

Every path between ``pclk`` and ``clk`` ends in a two-flop synchronizer or in a held register that is read
only after a synchronized toggle handshake. These paths are bounded to one core period (1.25 ns) with
``set_max_delay -ignore_clock_latency``, and their hold checks are cut.

``rst_n`` and ``presetn`` assert asynchronously and release through a synchronizer in each domain and each
lane: one in each station, one in the hub, two in the APB block and one in each lane. Their inputs are bounded
to 1.25 ns from the port to every synchronizer and every lane's ``rst_n`` pin, which the reset tree in the
north channel must meet across the whole strip.

Clock gates and scan
--------------------

The top holds 196 integrated clock gates (``ICGx1_ASAP7_75t_L``): 120 in the request crossbar's ingress
buffers, 64 in the result merge, 8 in the hub's control and 4 on the east station's FIFO entries. Each lane
holds its own in the gather queue. Every gate takes ``scan_en`` on its test enable, so all gated registers
shift in ``shift`` mode. The reset synchronizers are the only registers outside the scan chains.

Lane clock
----------

Inside the lane the clock enters at the ``clk`` pin on the north edge, centered over the core, and the lane's
own flow builds its tree from there. The lane's port budgets count from the mean arrival at its own registers,
so the top needs from the lane only its insertion delay, from the lane's timing view at each corner.

Status
------

The top flow stops after placement, so no tree is built at this level yet, and the structure above is the
plan. The clock tree step, the reset tree and the measured insertion, skew and spread of the port registers
are still to come.
