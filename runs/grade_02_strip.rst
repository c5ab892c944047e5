Grade strip: pin map and hold after routing
===========================================

``make grade-top-final`` on 4 and 8 threads (commits a4093f4 and ab187a7), with the routed grade lane's views.
Then ``signoff run signoff/spmv_900.toml --only logic,layout,timing,decks``.

The strip's synthesis at 1,111 ps gave 19,072 cells with 7,018 registers and estimated the clock met with 4 ps
to spare, its latest path in the checksum adder of ``u_hub.u_control.u_check``. The tree step, with setup and hold
repair at SS and FF, left -2.3 ps at SS on placement estimates, in the exponent path of the checksum multiplier.
Routed and extracted, the strip met setup by +20.9 ps at SS, and the flat timing of both levels agreed.

Two faults
~~~~~~~~~~

The first routed strip failed the drop-in table. ``res_valid`` sat 0.128 um lower than in release 1.3, below
``res_ready``::

    fail pins: 1 changes: res_valid (was M6 834.554 84.992 834.624 85.024, is M6 834.554 84.864 834.624 84.896)
    fail pin_order: 3 changes: chk_pass (...), res_ready (...), res_valid (...)

``flow/spmv/place_ports.tcl`` puts each data port level with the lane pin that it reaches through the station
logic, taking the first pin found at the shallowest depth. The 1,111 ps netlist has other cells behind
``res_valid``, and the search reached another lane pin. The grade therefore takes release 1.0's pin map:
``flow/scripts/port_table.py`` writes every signal port's layer and centre from release 1.0's final DEF into
``flow/spmv_900/ports.tcl``, and ``flow/spmv_900/pin_map.tcl`` places all 356 ports from it after the stock
placement of ports. The map of release 1.3's DEF is the same, line for line.

The same strip missed hold at both corners on the scan inputs of the west station::

    TIMING func slow   setup    20.9 ps (total      0.0), hold  -10.4 ps (total   -10.4)
    TIMING func fast   setup   336.4 ps (total      0.0), hold   -8.9 ps (total    -8.9)

The path runs from ``scan_in[3]`` through its port buffer to an ``SI`` pin of ``u_west.beat_data``. The west
station is clocked about 60 ps after the mean arrival that the port budgets count from. At the tree step the
placement estimate gave the port wire 121 ps and the path 34.9 ps of hold slack, so repair left it. Routed, the
wire took 67.5 ps.

We tried a hold repair after detailed routing, as a hook of the route step. In its session both corners are
loaded, and the slack that it read did not match the one-corner reports: on the same database it read -24.6 ps
at ``slow`` with fast-corner cell delays, where the one-corner session reads +3.0 ps. A repair that acts on such
figures cannot be trusted, so the hook was dropped. With the pin map in place, the routed strip met hold without
it, and the hook had added no cell in that run.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - pin map
   * - setup, func, SS (ps)
     - 20.9
     - 23.7
   * - hold, func, SS (ps)
     - -10.4
     - 3.0
   * - hold, func, FF (ps)
     - -8.9
     - 10.9
   * - flat hold, both levels, FF (ps)
     - -8.9
     - 9.2
   * - frozen, pins and pin order
     - fail
     - pass

The worst setup path after routing runs from ``u_hub.u_control.u_check.abs_tolerance`` into the checksum adder's
first stage. The flat timing of both levels passes in both modes at both corners (+23.7 ps setup at SS, +3.0 ps
hold at SS and +9.2 ps at FF). The spare groups took 23 groups of 15 cells (345 cells, 1.70% of the strip's cells
at placement), the lane 12 groups (180 cells, 1.56%).

Sign-off's logic, layout, timing and deck groups on this strip all passed, frozen included (4 of 4), with slack
42 of 42 and clocks 16 of 16.

Not run here: the function checks and the faults, which the whole run covers.
