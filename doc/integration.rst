Integration notes
=================

Halloysite-SPMV is handed to the chip as one hard macro, ``spmv``, a strip
that contains the eight lane partitions, the hub and the two register
stations. Its ports, registers and commands are specified in
:doc:`interface`. The chip carries 16 of these strips in two columns, so
every strip sits between two siblings.

Views
-----

``make views`` builds every view from a clean checkout and writes them to
``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``spmv.gds``
     - the strip, lanes merged
   * - abstract
     - ``spmv.lef``
     - outline, signal pins, obstructions and the M9 supply pins
   * - timing
     - ``spmv_slow.lib``, ``spmv_fast.lib``, ``spmv_typical.lib``
     - ``func`` mode at the slow (SS, 0.63 V, 100 C), fast and typical
       corners
   * - netlist
     - ``spmv.v``
     - the routed netlist with scan chains, and the lane's own netlist
   * - parasitics
     - ``spmv_<corner>.spef``
     - the routed strip and the lane, per corner
   * - constraints
     - ``spmv_func.sdc``, ``spmv_shift.sdc``
     - one per mode

Outline and pins
----------------

The strip is about six times as long as it is tall. Its current size, the
placement of the lanes and the exact pin positions are in
:doc:`floorplan_top`, and the LEF is the reference.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``ld_data``, ``ld_valid``,
       ``ld_ready``, ``apb_*``, ``scan_en``, ``scan_in[3:0]``
   * - east
     - ``res_data``, ``res_valid``, ``res_ready``, ``chk_done``,
       ``chk_pass``, ``scan_out[3:0]``
   * - north, south
     - none

The load stream and APB come from the west, where the DMA and the register
bus sit. The result stream and the check status go east to the solver's vector
engine. The strip uses every layer up to M7 for signals and M8 and M9 for its
own supply, so no chip route can cross it.

The north and south edges carry no signals, so siblings can abut there. The
strip's 6 um north channel lies inside its own outline. We suggest that the
strips of one column keep their M9 straps on one grid, so that the straps run
on from one strip to the next.

The port budgets below are the specification's, for ``func`` mode, with
40 ps of setup and 8 ps of hold uncertainty. The strip is closed against
these external delays, so the chip's own path to or from each port must fit
inside them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max)
     - output delay (max)
   * - ``ld_*``
     - ``clk``
     - 560 ps
     - 560 ps
   * - ``res_*``, ``chk_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 4 ns

Power
-----

The supply pins are the M9 straps of the strip's top mesh, with an M8 mesh
beneath them. The chip's bumps land on the M9 straps. Their width and pitch
are in :doc:`floorplan_top`, section "Power grid". The static drop limit of
3% per rail is shared as 1.0% in the lane and 2.0% in the top, measured from
the M9 pins, so the drop of the chip's own grid and bumps comes on top of it.
The memories are counted at 55.2 mW for the strip (:doc:`plan`, section
"Power").

Clocks and resets
-----------------

``clk`` (1.25 ns) and ``pclk`` (10 ns) are asynchronous to each other and
both enter on the west edge. The Liberty views carry the insertion delay of
each clock to the port registers. In ``shift`` mode both clocks run at 10 ns.

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain, so each clock must run while its reset is
released. Either reset may be asserted alone at any time, with the outcomes
given in :doc:`interface`, section "Resets". At power-up we recommend:

#. Start both clocks and hold ``rst_n`` and ``presetn`` low for a few
   cycles of the slower clock.
#. Release both, in either order.
#. Before the first command, wait until an APB read of STATUS completes
   without PSLVERR, which shows that the core is out of reset.

Scan
----

Scan is full, with four chains from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge. In ``shift`` mode ``scan_en`` is high and
both clocks run at 10 ns. ``scan_en`` also opens every clock gate. The reset
synchronizers are the only registers outside the chains. The chains exist
only in the routed netlist, not in the RTL. Leaving ``shift`` needs both
resets before the next command.

Software sequence
-----------------

An APB write of COMMAND ends once the core has taken the command, so the DMA
can be started as soon as the write completes. One solve goes as follows:

#. Write the word counts COUNT0 to COUNT7.
#. Write LOAD_A to COMMAND, then start the DMA with the packed matrix words
   (sum of ceil(COUNT_L / 2) beats, each lane on a new beat).
#. When STATUS shows the phase idle with A_VALID set, write LOAD_C and send
   the 512 beats of c.
#. For each iteration, once the phase is idle with C_VALID set, write
   ABS_TOL and REL_TOL if they change, write LOAD_X and send the 512 beats
   of x.
#. Wait for ``chk_done`` (or STATUS.CHK_DONE) and read ``chk_pass``.
   SUM_Y, SUM_CX and the MONITOR registers can be read at this point.
#. Write READ_Y and let the vector engine take the 512 result beats. Wait for
   STATUS to show the phase idle before the next LOAD_X.
#. Check the sticky STATUS flags (COUNT, PHASE_ERR, ROWS, DROPPED) and clear
   them by writing ones. A command written during an incomplete load ends
   that load and sets COUNT, so each command waits for the idle phase.

Known limits
------------

* The memories in the lanes have typical-only views. Timing through them is
  derated by 10% at every corner, and their power is the specification's
  figure. Timing, IR drop and power figures that rest on these views are
  estimates.
* The result station holds four beats. While ``res_ready`` stays low the
  result stream stops, and the block waits without a time-out.
* No test patterns are delivered beyond the shift check of every chain.
* The sign-off state of each figure, and whatever is still open, is listed
  in the README.
