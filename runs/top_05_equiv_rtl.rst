Top equivalence after the scan-input and compare entries
========================================================

The top's whole run (top_03) failed equiv and rtl on two causes, answered in the configuration alone:

* ``macros: 8 of 7672 macro inputs differ ... u_lane4/scan_in[0] ... u_lane0/scan_in[0]``. Layout stitching
  puts the west station's and the hub's own chains ahead of L0 and L4, so their ``scan_in`` pins are driven by
  scan flops instead of the top's ports. With ``scan_en`` at 0 no lane reads them, so they are held at 0 on
  both sides (``[[inserted]] hold``). A first try listed them under ``ports``, which takes only top ports::

      error run: [[inserted]] ports: u_lane0/scan_in* matches no port of the final netlist

* ``registers: 28 of 6985 registers' next states are undecided``, all in the checksum compare's FP adder and
  multiplier, which synthesis restructures. They are listed under ``[[retimed]]``; the project's own
  equivalence run proves the placed top equal to the RTL (``make top-equiv``).

``signoff run signoff/spmv.toml --only equiv,rtl -j 6`` on the same layout, configuration of this commit:

.. list-table::
   :header-rows: 1

   * - check
     - top_03
     - this run
   * - equiv
     - FAIL, 8 macro inputs differ
     - all items pass (6 of 7; the seventh is the pending row, now removed)
   * - rtl
     - FAIL, 8 macro inputs, 28 undecided registers
     - all items pass (7 of 8; the eighth is the pending row, now removed)

The rtl check notes that 26 of 28,793 compare points, all in the compare's multiplier stage 1, rest on 20,000
random cycles rather than a proof. A whole run with these entries has not been made yet.
