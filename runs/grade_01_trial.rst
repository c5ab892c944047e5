Grade trial: the lane at 1,111 ps through the clock tree
========================================================

Working tree of commit 9de67c8, ``make grade-lane-cts`` on 6 threads, then ``flow/spmv_lane/report_units.tcl`` on
the tree step's database at SS with placement parasitics.

The grade's RTL is release 1.3's, synthesized at 1,111 ps with the budgets of the Budgets document (900 MHz
grade), and taken on release 1.0's floorplan through placement with the spare groups, the tree, and setup and hold
repair at SS and FF. Scan flops, clock gates, derates and uncertainty are all in. Synthesis gave 11,678 cells and
estimated the clock met with 3 ps to spare, its latest path running from the gather queue's ``mac_value`` into the
multiplier's first stage.

The trial closed at both stages, without an RTL change and without sizing beyond the flow's own repair::

    TIMING worst slack 23.7 ps, total negative slack 0.0 ps                    (placement)
    TIMING func slow   setup    14.7 ps (total      0.0), hold   20.0 ps (total     0.0)
    TIMING func fast   setup    55.0 ps (total      0.0), hold   10.0 ps (total     0.0)

The worst ends by unit after the tree, within a third of the period:

.. list-table::
   :header-rows: 1

   * - unit
     - placement (ps)
     - tree, SS (ps)
     - ends
     - worst end after the tree
   * - ports
     - 31.2
     - 14.7
     - 984
     - ``bc_f[44]``, the broadcast crossing of 120 ps
   * - ``u_checksum``
     - 41.9
     - 18.3
     - 91
     - ``u_adder.stage1_sum[22]``
   * - ``u_mac``
     - 23.7
     - 18.4
     - 151
     - ``u_row_close.stage1_sum[25]``
   * - ``u_load``
     - 
     - 112.1
     - 137
     - ``cx_c[5]``, scan input
   * - ``u_gather_queue``
     - 
     - 166.1
     - 43
     - a scan input

The two named paths:

.. list-table::
   :header-rows: 1

   * - path
     - tree, SS (ps)
     - routed, SS (ps)
   * - row accumulator loop, ``u_mac.sum_odd`` to ``u_mac.u_accumulator.stage1_sum``
     - 28.7
     - 63.3
   * - gather queue output selection into ``u_mac.u_multiplier.stage1_fraction``
     - 22.7
     - 27.1

The accumulator loop closed by Vt and sizing alone. Its path after the tree has 27 cells, 12 of them SLVT. The
gather queue's selection, the known candidate for an RTL change, kept 22.7 ps, so no RTL patch was written.

Area
~~~~

Utilization after hold repair was 52.3%, inside the band of 51% to 53%. On the unchanged core the band's 53%
allows 2,293 um2 of cells and taps, and the trial used 2,215 um2. The table gives the area by kind from the DEFs
(release 1.0's tree step for comparison).

.. list-table::
   :header-rows: 1

   * - kind (um2)
     - grade, synthesis
     - grade, placement
     - grade, tree step
     - 1.0, tree step
   * - logic and setup repair
     - 1,855.8
     - 1,798.4
     - 1,926.9
     - 1,903.1
   * - buffers of design repair
     - 
     - 83.6
     - 84.6
     - 77.6
   * - clock tree
     - 
     - 
     - 33.3
     - 22.0
   * - hold buffers
     - 
     - 
     - 92.7
     - 97.2
   * - spare groups
     - 
     - 19.9
     - 19.9
     - 
   * - taps
     - 57.7
     - 57.7
     - 57.7
     - 57.7
   * - total
     - 1,913.5
     - 1,959.7
     - 2,215.2
     - 2,157.6

Setup repair took 128 um2 after the tree (placement to tree step, logic), against 1.0's. The SLVT share was
10.2% after the tree and 13.9% after routing, far below the 35% limit, so SLVT swaps were left to the flow's repair.
The tree is larger than 1.0's by 96 buffers, since the grade's tighter period shortens the leaves. Hold took
slightly less area than at 1,250 ps.

Routed
~~~~~~

``make grade-lane-final`` continued from this database. Routed and extracted, the lane gave +21.0 ps at SS and
+9.2 ps of hold at FF, with 52.5% utilization (2,240 um2) and 13.9% SLVT::

    TIMING func slow   setup    21.0 ps (total      0.0), hold   22.2 ps (total     0.0), 0 slew, load or fanout faults
    TIMING func fast   setup    60.7 ps (total      0.0), hold    9.2 ps (total     0.0), 0 slew, load or fanout faults

The lane's abstract equals release 1.0's byte for byte, and its mean clock insertion at SS is 138.1 ps over 2,425
flops (1.0: 138.1 ps over 2,413), the 12 spare flops included.

Not checked here: everything that only sign-off measures, and the strip.
