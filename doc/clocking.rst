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

The 900 MHz grade (release 2.0) runs ``clk`` at 1.111 ns in ``func``. Its bounds between the clocks and on the
resets take that period too, and everything else in this document holds for it, with the grade's own figures in
its run records (grade_01, grade_02, release_2_0).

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

Reference for the strip's ports
-------------------------------

The chip integrates the strip through its ports alone. It times them against the strip's Liberty view, which
is made from the top's own timing, and the top's sign-off counts every port budget from the mean clock arrival
of the top's own registers. The lanes are macros there, so their registers never enter that mean. The flat
timing of both levels must therefore count the port budgets from the same reference, the mean arrival of the
top's 6,776 ``clk`` registers. The lanes' registers are left out of it.

The mean of both levels would be a different reference, and the wrong one for the chip. The lanes hold three
registers in four (19,304 against the top's 6,776), so that mean sits near the lanes' registers rather than
the stations, and it moves whenever a lane's own layout changes. At FF the lanes' registers see the clock 4
to 40 ps before the top's on the first strip (next section), so the inputs' hold checks were counted from an
earlier edge than the one that the chip will see.

``flow/spmv/flat_timing.tcl`` reads the constraints with the lanes' clock roots held at 0, so that the
mean arrival that the port file asks for sees only the top's registers. The roots are released before
timing. The session counts the registers that the mean was taken over, and it stops if any of them lies
inside a lane.

The table gives the flat timing of the routed strip before and after this change. Both columns come from
the working tree on commit 94d75d9, with the flat script run by hand as ``make top-flat`` runs it, on copies
of the top's final database and the lane's views:

.. list-table::
   :header-rows: 1

   * - session
     - setup, before (ps)
     - hold, before (ps)
     - setup, after (ps)
     - hold, after (ps)
     - ``scan_in`` hold, after (ps)
   * - ``func``, SS
     - 27.6
     - 13.6
     - 27.6
     - 28.3
     - 43.7
   * - ``func``, FF
     - 463.5
     - -6.6
     - 450.3
     - 8.8
     - 24.3
   * - ``shift``, SS
     - 382.2
     - 13.6
     - 382.2
     - 28.3
     - 43.7
   * - ``shift``, FF
     - 785.5
     - -6.6
     - 785.5
     - 8.8
     - 24.3

The hold path from ``scan_in[0]`` to the west station's ``beat_data[13]`` then closed at +24.3 ps at FF,
and every session passed, so no layout change was needed for it. On the final strip the flat timing gives
+32.2 ps of setup at SS and +8.3 ps of hold at FF (run record top_06). Setup at the output ports at FF moves from
463.5 to 478.6 ps and at the input ports from 485.2 to 450.3 ps, because the reference is now a top register.
The worst hold at FF is now inside every lane, between two entries of the gather queue (+8.8 ps), close to
the lane's own sign-off.

Clock across the levels
-----------------------

Each level balances its own registers, and each level's sign-off counts its port budgets from its own mean
arrival. Neither sign-off sees how far the two means lie apart. The lane's budgets (:doc:`budgets`, Flight
between L0 and the hub) spend 50 ps of the outside 780 ps on the skew between the hub's and the lane's
registers. That split only holds if the mean arrival of every lane's registers lies within 50 ps of the mean
arrival of the top's registers, at each corner. This is the limit that the project's check holds.

* The offset is taken between means, because each level's sign-off already covers how far its own port
  registers stray from its own mean.
* Arrivals are taken midway between the early and the late rise at each register's clock pin, as sign-off
  takes them for the mean. The symmetric 5% derates then drop out, and variation is dealt with below.
* Memories and clock gates are left out at both levels, as in sign-off.
* The limit applies at SS and at FF alike. The tree is the same at both corners, and at FF its delays are
  shorter.

``make check-clock-levels`` extracts the final top as the flat timing does and reads it with the lane's
routed netlist and SPEF, at SS and FF in the functional mode. It reports the top's registers, each lane's
``clk`` pin and each lane's own registers, with the insertion inside the lane (the lane's mean less its pin)
coming from the lane's own layout. It fails when a lane's offset is beyond ``TOP_CLOCK_OFFSET`` (50 ps),
when an input is missing, when the limit is not a number, or when a register is not reached by the clock.

On the first strip the check failed at SS: the lanes' registers lay 19.7 to 71.9 ps ahead of the top's
(-39.7 to -4.2 ps at FF). The top's tree was balanced to the lanes' insertion as their timing view gives it,
whose clock tree paths at SS are 119 to 151 ps early and 157 to 189 ps late by input slew. The top's registers
sat near the late figure, while the lanes' registers sat 129 to 142 ps after their pins.

The lane's views now carry the mean insertion of its flops at each corner (138.1 ps at SS, 85.9 ps at FF).
After the tree is built, the top's tree step puts repeaters ahead of each lane's ``clk`` pin until the pin's
arrival plus that insertion lies within 10 ps of the top registers' mean at SS (two to four repeaters a lane).
On the final strip (run record top_06):

.. list-table::
   :header-rows: 1

   * - group
     - SS (ps)
     - FF (ps)
   * - top registers (6,776), range and mean
     - 558.3 to 581.8, 572.4
     - 343.5 to 367.9, 359.4
   * - lane ``clk`` pins
     - 422.3 to 443.0
     - 269.3 to 284.0
   * - insertion inside the lanes
     - 142.4 to 142.7
     - 88.2 to 88.4
   * - offset of the lanes' means
     - -7.6 (L7) to +13.2 (L1)
     - -1.9 (L7) to +12.9 (L1)

The insertion inside the strip is 4.5 ps longer at SS than the lane's own figure, from the slower slew at the
pin. The limit stays at 50 ps, since any more would come out of the lane's own budget.

Variation on the tree
---------------------

The derates are 5% early and 5% late on every cell and net. A path pays them only on the part of the tree
that its launch and capture registers do not share, because the common part is given back as clock
reconvergence pessimism. At SS, in the flat timing above:

* The trunk from the west edge to the root (``clock_trunk_5``) takes 184 ps, and every register of the
  strip shares it. Its derates come to 24.2 ps, which the setup reports give back on every path between the
  hub and a lane whose common point is the root.
* A path between the hub and an end lane shares only the trunk. Its non-common part is 384 ps on the hub's
  side (the top's mean less the trunk) and 323 ps on L0's, which costs 0.05 x (384 + 323) = 35 ps of setup.
* A path between L3 and a hub register on the tap over L3 shares that tap as well (366 ps), so it pays on
  202 ps and 164 ps, which costs 18 ps.
* A port path gets no such credit. Its budget counts from a reference register's clock, and the timer gives
  back no pessimism between that register and the port register (0.0 ps in the flat reports), so such a
  path pays the derates on both whole insertions. That is 0.05 x 2 x 572.4 = 57 ps of setup at SS and
  0.05 x 2 x 359.4 = 36 ps of hold at FF. The trunk's share of this is 18 ps at SS and 12 ps at FF.

A change of the trunk would give little back. Register-to-register paths get the trunk's derates back
already, so a shorter or faster trunk gains them nothing. Port paths would gain at most the trunk's share
(18 ps at SS), but the trunk cannot be shorter than the 410 um from the west edge, where ``clk`` enters, to
a root at the middle of the strip. Nearly all the cost lies below the root: in the equal branches out to
the end lanes, in the delay that the hub's branches carry to match the lanes' insertion, and in the lanes'
own trees.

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

The APB block's command crossing is a toggle handshake. ``request`` toggles in the ``pclk`` domain when a
core access starts, and the core answers by toggling ``acknowledge``. The answer travels back as held data:
``response_data`` (32 bits) and ``response_error`` are loaded at the ``clk`` edge that toggles
``acknowledge``, and the APB side takes them into ``read_data`` and PSLVERR at the ``pclk`` edge after its
synchronizer shows the acknowledge. An access whose core is lost to ``rst_n`` ends at the edge at which
``core_lost`` is seen instead. This qualified crossing rests on one rule:

* From the ``clk`` edge that toggles ``acknowledge`` for the waiting access until the ``pclk`` edge that
  takes ``read_data`` or ends the access by ``core_lost``, ``response_data`` does not change.
* ``response_error`` is one bit and may change in that window. Either value gives an outcome that the
  Interface allows (:doc:`interface`, Resets): the served data without PSLVERR, or PSLVERR with void data.

From release 1.3 the response register's clock gate opens only in the cycle that serves an access, so the
rule holds through ``rst_n``. ``rst_n`` changes ``response_data`` only when it asserts in the serving cycle,
and then at the serving edge itself, where the window begins at the earliest, and that access ends with
PSLVERR. In releases 1.0 to 1.2 the gate also opens on ``!rst_n``, and a reset inside the window clears the
register while the APB side may be taking it (:doc:`design_review`, finding 27). The simulations have no
delays, so that fault never shows at the ports. The testbench therefore checks the rule itself in every RTL
run, with a check bound to the APB block.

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

The tree of both clocks is built and routed. The flat timing of both levels passes at SS and FF in both modes
with the port reference above, and the check of the clock across the levels passes at SS and FF (run record
top_06).
