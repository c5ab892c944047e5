Two-row trial: the derivative's top from synthesis to global route
===================================================================

Commit 4ceb473 and the changes of 15dd41f, ``make 2row-top-cts`` and ``make 2row-top-route`` on 4 threads up to
placement and 8 after, with the grade lane's views. The floorplan check, the region counts and the crossing count
were read from the placed and tree DEFs.

Synthesis of the derivative's top at 1,111 ps gave 18,863 cells, 7,018 of them registers, against 19,072 for the
grade strip. The wiring patch removes the strip's middle feedthroughs, so fewer constant drivers remain. The
estimate met the clock with 3 ps to spare, its latest path in the check unit's adder.

First floorplan
---------------

The first floorplan took the plan's sizes: 4.32 um station columns spanning both rows, a 35.448 um hub and the
north row at 135.168 um, 416.448 x 270 um. Placement met timing, and so did the tree::

    worst slack max 0.30                                                              (placement)
    TIMING func slow   setup    40.4 ps (total      0.0), hold   29.5 ps (total     0.0)
    TIMING func fast   setup   311.5 ps (total      0.0), hold   11.1 ps (total     0.0)

At placement the interfaces had 294 to 313 ps to spare, so no bus of the new wiring was near its budget::

    from ports              313.4 ps  scan_in[0] -> u_west.beat_data[1]$_DFF_P_/SI
    to ports                134.3 ps  u_east.read_slot[2]$_DFFE_PP_/QN -> res_data[16]
    top into lanes          307.9 ps  u_hub.u_response_xbar.response_valid[2]$_SDFF_PP0_/QN -> u_lane7/gq_rsp[6]
    lanes into top          294.5 ps  u_lane7/rb_data[33] -> u_hub.u_control.u_sequencer.phase[0]$_SDFFE_PP0P_/D
    top registers             0.3 ps  u_hub.u_control.u_check.u_add.sum[16]$_DFF_P_/QN -> u_hub.u_control.u_check.u_add.stage1_sum[22]$_DFF_P_/D

Global routing failed. Nearly all of its overflow lay in the east column::

    [INFO GRT-9038] Overflow: 9414 tracks on 7793 gcell edges, 5190 edges short of tracks.
    [WARNING GRT-1285] 407 nets must cross the edge of the area from (411.5, 0.0) to (416.4, 127.7) um, but at
    these settings the router counts 182 tracks across it, so the route can't finish. Macros there: u_lane7.

The placer had spread the east station over both rows of its column: after the tree 213 um2 of its cells stood
beside the north row (46% of those rows) and 151 um2 beside the south row, while all its lane pins (L5's far
side) and ports are beside the north row. The shared tie cells of L5's and L7's far sides added wires between the
rows too. No horizontal layer is free over a lane, so every such net must cross inside the 4.3 um column. The
west station, at 31% beside the north row, had only 7 nets across its column's middle.

The spare groups came to 31 (24 on the grid, 7 dense), 465 cells or 2.14% of the placed cells, over the 2% that
the specification allows, because the square grid of 32.5 um put a group every 32.5 um along each 270 um column.

Fixes
-----

* The station fences stand beside the north row and the channel between the rows. The ties of the south end lanes'
  far sides get fences of their own below them, and every tie cell that holds lane inputs holds one input, beside
  its pin.
* The east column grows from 4.32 to 7.776 um, so that its station's cells take 38% of its rows there. The die
  becomes 419.904 x 270 um, 113,374 um2.
* The derivative's copy of the group script spaces groups along a narrow column by the reach that the square grid
  gives: 28 groups (21 on the grid, 7 dense), 1.94% of the placed cells.

Second floorplan
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first floorplan
     - second floorplan
   * - die (um)
     - 416.448 x 270
     - 419.904 x 270
   * - nets across the east column's middle after the tree (project count from the DEF)
     - 352
     - 44, of which 43 are tie wires at the row boundary
   * - global route overflow (tracks)
     - 9,414
     - 0
   * - tightest global route cell
     - 278% near (405.8, 68.4) um, beside L7
     - 101% at (194.9, 147.1) um, the hub's west edge beside L1
   * - setup and hold after the tree, SS (ps)
     - +40.4, +29.5
     - +35.5, +34.8
   * - hold after the tree, FF (ps)
     - +11.1
     - +15.0
   * - spare groups
     - 31, 2.14%
     - 28, 1.94%

The hub column is not crowded: no gcell of it is over 100% in the second global route, and only the one at its
west edge beside L1 reaches 101% during the route's iterations. Utilization of the fences in the routed layout:

.. list-table::
   :header-rows: 1

   * - fence
     - rows (um2)
     - cells, routed (um2)
     - utilization
   * - hub
     - 9,031
     - 4,527
     - 50.1%
   * - west station
     - 469
     - 154
     - 32.9%
   * - east station
     - 953
     - 333
     - 35.0%

The hub matches the strip's 52% within two points. The stations are well below it, which leaves room for hold
buffers at the ports. The routed slack is in run record 2row_02.

Not checked here: the clock across the levels, the flat timing and the sign-off checks, which follow the routed
layout.
