Top GDS, flat timing and sign-off
=================================

Working tree on commit 773b71c, ``make top-final`` on 8 threads (5 min 41 s from synthesis on a loaded
machine), then ``signoff run signoff/spmv.toml -j 8``, after the lane's own whole run had passed.

GDS
---

The final report writes the database and the DEF, and KLayout merges the cells' layouts and the lane's GDS
into them (19 s). The GDS has one top cell, ``spmv``, with eight instances of ``spmv_lane``, each with its own
full layout. The lanes' memories have no layout and stay empty cells, as in the lane's GDS.

Flat timing
-----------

``make top-flat`` extracts the final top, writes its netlist without taps and fillers, and times it with the
lane's routed netlist and SPEF (read once for each of the eight copies) in each mode at SS and FF. Each
session takes about 15 s. The script was seen to fail twice before it was used: with a missing top netlist it
stops at once with exit code 2, and with the core clock set to 600 ps it reports -622.4 ps of setup and exits
with 1.

.. list-table::
   :header-rows: 1

   * - session
     - setup (ps)
     - hold (ps)
     - verdict
   * - ``func``, SS
     - 27.6
     - 13.6
     - passes
   * - ``func``, FF
     - 463.5
     - -6.6
     - fails
   * - ``shift``, SS
     - 382.2
     - 13.6
     - passes
   * - ``shift``, FF
     - 785.5
     - -6.6
     - fails

Hold fails at FF on the paths from ``scan_in`` to the west station's scan inputs (341 ps in total). In the
flat sessions the port budgets count from the register nearest the mean arrival of both levels' registers,
which is one of L7's. At FF the lanes' registers see the clock earlier than the top's, so that reference
moves earlier than the one that sign-off uses at the top, which counts the top's registers alone. The worst
path per bus is in the Bus plan, section Flat slack.

Sign-off
--------

The whole run took 56 minutes, 43 of them in DRC (249 windows). Its verdict is FAIL: 26 checks passed, and
equiv, rtl, drc and record failed. Clocks, slack, electrical, routing, lvs, ir, power and levels passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - 73.5 ps
   * - hold slack, worst mode and corner
     - 9.4 ps
   * - router violations, DRC markers
     - 0, 16
   * - cell area outside the lanes
     - 4,990 um2
   * - wire length
     - 307,690 um
   * - power
     - 215.8 mW

The failing items:

* drc, rule M4.S.2: 16 markers of M4 spacing, all at y = 137.72 um, in the top cell, near the lanes' north
  edge (the first at x = 37.5 and 225.9 um). The router's own check is clean, so these are most likely top
  wires beside the lanes' M4 pins, which the lane's abstract does not show as the GDS has them. Not yet
  looked at in the GDS.
* equiv and rtl, macros: the scan inputs of L0 and L4 (eight pins) are driven by the station and hub
  segments that the layout stitches in front of them, not as the RTL joins them. The placed netlist's own
  equivalence job handles this by rejoining the pins; sign-off needs an entry for it.
* rtl, registers: 28 registers of the checksum compare (``u_hub.u_control.u_check``, its adder and
  multiplier stages) have undecided next states. This comes from synthesis, not from the back end.
* record: the run was not made with ``--record``.

Not run here: an ECO for the DRC markers, and a recorded run.
