Release 1.1 ECO: CHECKS counters on the routed strip
====================================================

The ECO stage (``make eco-final``, ``flow/spmv/eco.tcl`` and ``flow/spmv/eco_shift.tcl``) starts from release
1.0's final strip database and ends in its own database, DEF, netlist and GDS under ``build/eco/final``. The lanes,
the outline, the pins and the clock tree are 1.0's. Figures are from commit ca9d9b0 unless a line says otherwise.

What the stage changed
----------------------

``flow/scripts/eco_patch.py`` compares release 1.0's synthesized netlist with the patched RTL's. Synthesis
restructures logic that did not change (a read multiplexer of the east station came out with its inputs in
another order), so cones are compared by simulation: four rounds of 16,384 random vectors on both netlists, the
lanes' feedthrough buses simulated as wires, with a quarter of the vectors holding the APB address at 0x048 and
the core side's held word at 18. The change shows at 82 register inputs:

* the 32 ``response_data`` registers, behind the core read multiplexer;
* 50 APB-side registers fed by the core-select decode (``read_data`` 32, ``held_data`` 7, ``held_word`` 6,
  ``held_write``, ``error``, ``ready``, ``waiting``, ``request``).

These are exactly the registers whose next state the RTL patch changes, and the sign-off equiv and rtl checks
prove the result against the patched RTL. Each changed input gets its whole cone copied from the patched
netlist, down to registers and lane pins, and the released cone's cells that then drive nothing are removed.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - new registers (``check_done_before``, ``checks_done[15:0]``, ``checks_failed[15:0]``), as scan flops
     - 33
   * - gates of the 82 copied cones
     - 738
   * - released cells removed as dead logic (listed in ``signoff/spmv_eco1.frozen.toml``)
     - 538
   * - hold buffers, functional mode (round 1)
     - 38
   * - hold buffers on the new chain steps, shift mode (round 2)
     - 70
   * - slew buffer on the ``scan_en`` net that took the 33 new SE pins
     - 1
   * - cells added in all (sign-off's ``cells_added``, fillers not counted)
     - 880
   * - released cells moved or resized
     - 0
   * - fillers deleted under the new cells, and new filler cells in the gaps after
     - 2,107 and 1,937
   * - nets rerouted (sign-off's ``nets_rerouted``; the stage destroyed the wires of 1,292 + 112)
     - 2,194

The plan's cells start at the mean of the pins they join, inside a 20 x 20 um window of the hub at x 389 to 409
um and y 99 to 119 um, next to the APB block and the sequencer. Only the fillers in that window, and those beside
each cell that repair adds, are deleted. Every cell of the start database is locked while the new cells are
legalized, and every new cell joins the fence it stands in. The new flops join chain 3 between
``u_hub.u_load.lane[0]`` and ``u_hub.u_load.lane[1]``, both clocked by ``clk`` without a gate, and hang on six leaf
nets of the ``clk`` tree next to them, at most six on each.

.. image:: ../doc/images/eco_hub.png
   :width: 700

The hub around the ECO (``make eco-picture``): new cells orange, new registers pink, released cells grey, the
plan's window dashed. Every new cell lies inside the picture.

Timing and drop
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (top_07)
     - release 1.1
     - limit
   * - setup slack, SS, sign-off
     - +59.5 ps
     - +59.3 ps
     - 0
   * - hold slack, FF, sign-off
     - +11.8 ps
     - +9.7 ps
     - 0
   * - flat timing, func: setup SS, hold FF
     - +32.2 ps, +8.3 ps
     - +32.2 ps, +8.3 ps
     - 0
   * - flat timing, shift: hold SS, hold FF
     - passed
     - +24.7 ps, +8.3 ps
     - 0
   * - lanes' flops against the top's registers, SS and FF
     - -7.6 to +13.2 ps, -1.9 to +12.9 ps
     - -8.1 to +12.7 ps, -2.1 to +12.6 ps
     - 50 ps
   * - static IR drop with the lanes
     - 1.51%
     - 1.51%
     - 2.0%

The 1.1 sign-off figures are from the partial runs eco1_try2 and eco1_try3 of this layout; the recorded whole run
(release record) confirms them. Hold fell by 2.1 ps on a released path whose leaf took new flops.

Attempts
--------

1. The first whole run (commit ff675b5 before its ECO fixes) failed parasitics, power, ir and shift-mode hold::

       FAIL  parasitics   0 of 3 items passed
               fail SS: 72 of 38850 loaded nets have no or partial parasitics (unrouted or open?): ...
       FAIL  slack        39 of 42 items passed
               fail hold/shift/SS: -0.043468 ns (at least 0), u_hub.u_control.u_apb.held_data[0]$_DFFE_PP_/QN to
               u_hub.u_control.u_apb.checks_failed[15]$_SDFFE_PP0P_/SI
       ERROR power        the parasitics do not fit the layout (net u_hub.u_control.u_apb.checks_failed\[9\]...

   The new registers were created with bare brackets in their names, while the database keeps escaped brackets,
   so the written DEF read ``[9]`` as a bus bit and the extraction lost every net on their pins. They are now
   created with escaped names. The new chain steps ran between a ``pclk`` flop and a ``clk`` flop, which the
   shift mode times as one tester clock with both trees' skew. The chain is now joined between two ``clk`` flops
   without gates, and a second round repairs hold in the shift mode. All other 23 checks passed in that run,
   drc among them (236 of 1,176 windows).
2. Repair on placement estimates of a routed layout buffered released nets that the change never touched:
   three length buffers on lane feedthrough nets into the request crossbar, four slew buffers in the north
   channel and 25 hold buffers on ``u_hub.u_load`` paths. Repair now holds every net without a pin on a new
   cell, and the cells added fell from 912 to 880.

The plan was seen to miss changes without its bias: plain random vectors found 52 of the 82 inputs, since a
whole address word rarely meets 18, and the biased address alone found only the 32 ``response_data`` inputs,
because the decode takes the address through the lanes' feedthrough buses, which were then free inputs. With the
bias and the feedthroughs simulated as wires, two seeds gave the same 82. It fails when a released register
is missing from the patched netlist (a renamed ``read_data[0]`` stopped it).

Not checked here
----------------

* The plan's change detection is by simulation. A cone that differs only on a condition that the vectors never
  meet would be left out, so the formal equiv check and the rtl check of sign-off are what prove the result.
* The scan check counts scan flops only, so a plain flop would pass it unseen. The ECO'd netlist holds 7,010
  scan flops and 8 plain ones, the four reset synchronizers' flops with their asynchronous resets, as release 1.0.
* The 26 rtl compare points of the checksum multiplier rest on random cycles, as in release 1.0.
