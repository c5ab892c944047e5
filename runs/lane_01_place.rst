Lane placement, first full-size run
===================================

Commit 23706af, ``make lane-ci`` on 6 threads, about 50 s from a clean build
folder.

The first synthesis of the complete lane gave 11,722 cells, 2,447 of them
registers, and 1,683 um2 of standard cells at the slow corner. That is about
half of the specification's estimate of 24,000 cells. The estimate counted
on a larger datapath than the one built: the FP32 units came to about 3,600
cells for the multiplier and accumulator and 3,000 for the checksum unit,
and the gather queue with its 16 clock-gated entries to 2,100. Nothing was
added to reach the estimate.

The core was derived again from this synthesis for 52% after routing
(Floorplan, "Core size"): 90.936 x 139.590 um, against the plan's first
figure of about 105 x 146 um. The four matrix memories set the width.

Placed timing at SS with scan flops, clock gates, 5% derates, 10% on the
memories and 40 ps of uncertainty, ideal clocks::

     36.2   slack (MET)   u_checksum.u_multiplier.stage1_fraction[18]
     21.7   worst slack   u_mac multiplier stage 1, after the gather queue output select
     30.4   port          bc_h to bc_f broadcast crossing, 90 of its 120 ps
    TIMING target met: the worst slack is within 5% of the period

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after placement
     - 13,376 standard cells and 7 memories
   * - utilization (cells and memories over the core)
     - 45.5%
   * - WNS / TNS at SS
     - +21.7 ps / 0
   * - equivalence of the placed netlist with the RTL
     - proved

Before this run the worst path started at the ``lane_id`` port, which the
first constraints gave an ordinary 780 ps input budget. ``lane_id`` is tied to
a constant by the top, so it is now bounded like the reset input and listed
as a static crossing.

Not checked in this run: the clock tree, hold, the fast corner, routing and
the IR drop. A trial global route (not part of the flow) left 8 gcell edges
one track over capacity on M6 above ``u_matrix2``.
