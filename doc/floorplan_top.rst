Top level floorplan
===================

The top is a strip. From west to east it holds the west column with the west station, L0 to L3 placed R0
with their hub side east, the hub, L4 to L7 placed MY with their hub side west, and the east column with the
east station. A 6 um channel runs along the whole north edge above the lanes. The lanes sit on the south edge
of the die, and no rows run under or between them.

The strip is written by ``flow/scripts/floorplan_top.py`` from the settings in ``flow/spmv/strip.toml`` and
the size in the lane's LEF, so the figures below change in one place. They are those of a lane of
92.016 x 128.790 um.

.. list-table::
   :header-rows: 1

   * - part
     - west edge (um)
     - width (um)
   * - west column, west station
     - 0.000
     - 8.208
   * - L0, L1, L2, L3 (R0)
     - 8.208, 102.384, 196.560, 290.736
     - 92.016 each
   * - hub
     - 382.752
     - 69.144
   * - L4, L5, L6, L7 (MY)
     - 451.896, 546.072, 640.248, 734.424
     - 92.016 each
   * - east column, east station
     - 826.440
     - 8.184

The die is 834.624 x 135.000 um, 112,674 um2 against the outline goal of 114,000 um2, and 6.2 times as
long as it is tall.

Sizes
-----

* Height: the lane's height plus the 6 um north channel, rounded up to whole rows of 0.27 um.
* Channels: the plain channels between lanes are 2 um, rounded up to 2.160 um so that every lane origin stays
  on a 0.432 um grid, a common multiple of the 0.054 um site and the 0.048 um M5 pitch. The specification's
  limit is 12 um.
* Mirrored lanes: the MY lanes move 0.024 um east, the part of the lane's width that is not a whole M5 pitch,
  so that their north pins land on M5 tracks as those of the R0 lanes do.
* Hub: 68.8 um, rounded up to 69.144 um. On the first strip (run record top_03) the hub's routed cells and taps
  took 4,456 um2 of its rows, 59% of them. At 52% they need 8,569 um2, or 66.8 um of rows 128.25 um tall, and
  the rows stop 1 um from the lanes on both sides. The top's synthesis gives 18,945 cells of its own against
  the specification's estimate of about 14,000.
* End columns: 8 um each. The east station's result FIFO, its output multiplexer and the port buffers fill
  28% of the column at placement, which leaves room for the hold buffers that the port paths will need. The
  west column matches it.

The lanes came out smaller than the first plan of about 105 x 146 um, so the strip is shorter and lower than
the 900 x 156 um first planned. Every lane sits at the same height, so the lanes' pin plan (:doc:`floorplan`)
joins facing pins straight across every channel.

Ports
-----

No port stands on the north or south edge, where the neighbouring strips abut.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place
   * - ``ld_data``, ``ld_valid``, ``ld_ready``, ``apb_*``
     - west
     - that of the lane pin
     - level with the pin of L0 that the port's station register or feedthrough serves
   * - ``res_data``, ``res_valid``, ``res_ready``, ``chk_done``, ``chk_pass``
     - east
     - that of the lane pin
     - level with the pin of L7 that the port's station register serves
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``, ``scan_in``
     - west
     - M4
     - spread over the north channel's stretch of the edge
   * - ``scan_out``
     - east
     - M4
     - spread over the north channel's stretch of the edge

``flow/spmv/place_ports.tcl`` finds each data port's lane pin by tracing the netlist from the port through at
most four cells, so that its wire runs straight across the end column. A data port that reaches no lane pin
stops the flow.

Fences and free space
---------------------

* West and east station: an exclusive region over each end column, 1 um clear of the end lane. It holds the
  station's logic (traced from its registers through every net that touches no port), the buffers of the
  ports on that edge, and the tie cells that hold the end lane's unused far-side inputs.
* Hub: an exclusive region over the gap between L3 and L4, 1 um clear of both. It holds every other cell of the
  synthesized netlist but the tie cells.
* North channel: no fence. The clock, reset and scan enable trees and the tie cells go here.

Each port gets its buffer (``BUFx4_ASAP7_75t_L``, kept from later changes) with the floorplan, so that the
buffer joins its station.

A cell that repair adds joins no group, and legalization would push it out of every fence into the north
channel. In the first placements the buffers of timing-driven global placement went there, and a trial global
route overflowed on 24,000 edges. Global placement therefore leaves the netlist alone, repair follows in the
resize step, and before legalization each new cell joins the fence that it stands in
(``flow/spmv/adopt_cells.tcl``). Every later legalization needs the same step.

Channels
--------

The channels keep no rows: rows stop 1 um from the lanes' sides and 0.54 um above them, and taps stand at both
ends of every row and every 25 um.

* A net that joins two facing lane pins in one channel is kept from repair, which would buffer it in the north
  channel. There are 5,340 of them.
* The top down slot on the hub side of L0 to L2 and L5 to L7 has no source and is tied. One tie cell of each
  kind per channel holds all 59 of a channel's inputs, so that one wire runs down the channel instead of one
  wire a pin. Repair would split these ties again behind buffers, so they are kept as they are.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - top rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - top rows
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - top rows
   * - M7
     - vertical
     - 0.544
     - 10.8
     - whole strip, lanes included
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - whole strip
   * - M9
     - vertical
     - 1.6
     - 21.6
     - whole strip, supply pins

The lanes bring their grid up as M6 straps, on which the top's M7 straps land. Cuts between M6 and M7 stand at
least 0.078 um apart and those between M8 and M9 0.114 um, because the stock via arrays break the cut spacing
rules there. The top's share of the static IR drop is 2.0%. Sign-off measured 1.51% on the routed strip, lanes included (run
record top_07, commit d32bbd9), 10.6 mV over L1.

Placement and scan
------------------

Global placement is timing-driven at a target density of 0.60. Before the clock tree exists, every top
register is clocked as late as the lanes' registers (:doc:`clocking`).

Every flop but the reset synchronizers' becomes a scan flop after the floorplan, and after global placement
the flops are stitched by location into the four chains. Chain k runs from ``scan_in[k]`` through a quarter
of the west station, the chains k of L0 to L3, a quarter of the hub, the chains k of L4 to L7 and a quarter of
the east station to ``scan_out[k]``. No segment ends on a synchronizer's first stage. ``pclk`` registers share
the hub's segments: in ``shift`` mode both clocks come from one tester clock, so the steps between the two
domains are timed, hold included.

Spare cells
-----------

From release 1.2 the strip carries groups of spare cells too, added as an ECO on release 1.1's routed strip. The
groups and the reach of a fix are those of the lane (:doc:`floorplan`, Spare cells), with 15 cells a group and a
pitch of at most 32.5 um, half the 65 um that the spare buffer drives on M2 and M3 at 800 MHz. The lanes carry
their own groups.

.. image:: images/spares_strip.png

The picture shows the strip of release 1.2 with its groups, drawn by ``make spare-pictures`` from the final DEF of
``make spares`` (run record eco2_01).

Every cell of the top but those of the north channel stands in one of the three fences, so the groups stand inside
the fences, in rows that the fences already hold. The count is 1.5% of the strip's 31,961 cells besides fillers,
taps and lanes, 479 spare cells or 32 groups, of which seven are dense groups. The grid must therefore hold 25. At 26.5 um
the hub's fence (67.1 by 128.8 um) takes 3 by 5 grid points and each station column 1 by 5, which makes 25. At
27.0 um the hub would take only two columns. In the hub the points are 22.4 um apart east-west and 25.8 um
north-south.

The keep-outs are the lane's. Groups keep 3 um from every lane, stay out of the channels between lanes and keep
0.3 um clear of the tap columns. The top holds no memory of its own, so the pin-edge keep-out does not apply. The
ECO removed 430 fillers under the groups and filled the gaps after routing.

The dense groups stand at the centres of the blocks in which a functional fix is likeliest. ``h26`` stands beside
the clock gate of the APB response register, whose enable is the subject of finding 27 (:doc:`design_review`).

.. list-table::
   :header-rows: 1

   * - group
     - block
     - cells matched
     - centre (um)
   * - ``h25``
     - APB block
     - ``u_hub.u_control.u_apb.*``
     - 396.3, 112.5
   * - ``h26``
     - APB response register
     - ``u_hub.u_control.u_apb.response*``
     - 400.3, 103.5
   * - ``h27``
     - check compare
     - ``u_hub.u_control.u_check.*``
     - 420.3, 109.5
   * - ``h28``
     - sequencer
     - ``u_hub.u_control.u_sequencer.*``
     - 400.3, 99.5
   * - ``h29``
     - request arbiters
     - ``u_hub.u_request_xbar.gen_arbiter*``
     - 414.3, 14.5
   * - ``h30``
     - west station
     - ``u_west.*``
     - 3.5, 100.5
   * - ``h31``
     - east station
     - ``u_east.*``
     - 829.9, 62.5

In the final DEF of ``make spares`` (run record eco2_01), measured from each cell's origin to the mean place of the nearest group's
cells, every cell inside the fences lies within 24.5 um of a group. The north channel has no group, and 573 of its
cells, most of them ties, tie buffers and clock buffers, lie beyond the bound and up to 207 um from a group. A fix
there needs a wire longer than the reach.

The spare flops follow the lane's rule, with the lanes in place of the memories. Of the 116 leaves of ``clk`` that
no clock gate feeds and that clock no lane and none of the 661 port registers, the 20 flops of the hub's groups
took 20, with stubs of 0.8 to 7.9 um. Every leaf in the station columns clocks port registers, so the 12 station
groups have no flop (:doc:`integration`, Release 1.2).

Checks
------

The flow stops when a supply pin is left unconnected or a supply net falls apart, after the grid and again
after placement. Sign-off's early run holds the constraints to their limits and fails on a name that matches
nothing or an unconstrained endpoint. ``flow/scripts/check_top.py`` holds the placed top to this floorplan: the lanes at their origins and
orientations, channels within the limit and free of cells, every port on its edge, the station and hub
registers inside their fences, and signal routing up to M7. The equivalence check compares the placed netlist
with the RTL, the lanes taken as boxes and ``scan_en`` held low. The chains are stitched in layout, so the scan
outputs are left out on both sides, and in a copy of the netlist L0 and L4 take their scan inputs as the RTL
joins them.
