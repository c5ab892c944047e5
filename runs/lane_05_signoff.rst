Lane sign-off, first whole run
==============================

Working tree on commit da94728. ``make lane-final`` built the GDS, the DEF, the netlist and the views, and
``signoff run signoff/spmv_lane.toml -j 6`` judged them in 20 minutes. The verdict::

    SIGNOFF FAIL spmv_lane (not signed off): 25 passed; failed: mutants, structure, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every layout, timing and deck check passed. The three that failed do not rest on the layout:

* ``structure``, one item: ``unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input":
  gq_rsp[32], gq_rsp[33], gq_rsp[34]``. The lane's RTL reads no bit of ``gq_rsp`` at those positions, so either
  the RTL or the sign-off configuration has to say why.
* ``mutants``: ``76.667 % (at least 85), 23 of 30 caught``. This is a matter for the testbench.
* ``record``: ``runs/signoff.csv has no row for spmv_lane: run once with --record, and commit it``. It needs a
  run with ``--record`` whose row is committed.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - limit
   * - setup slack, SS (worst of func and shift)
     - 39.0 ps, ``ftu_f[178]`` to ``ftu_h[178]``
     - 0
   * - setup slack, SS, register to register
     - 39.4 ps, MAC multiplier stage 1
     - 0
   * - hold slack, FF
     - 8.6 ps
     - 0
   * - clock skew, latency at SS
     - 14.6 ps, 150 ps
     -
   * - port register skew, SS
     - 9.5 ps
     - 62.5 ps
   * - clock slew at the registers, TT
     - 31.1 ps
     - 60 ps
   * - static IR drop on VDD and VSS
     - 0.12% (0.83 mV)
     - 1.0%
   * - power of the workload
     - 26.3 mW, 22.9 mW of it in the memories
     -
   * - router violations, DRC markers judged
     - 0, 0
     - 0
   * - utilization
     - 47.5%, 2,111 um2 of cells without taps
     - 52%

The flow's own drop analysis of the same layout, at its default activity (35 mW), gave 5.2 mV (0.82%) on VDD, and
the floorplan's estimate was 0.9%. We have not traced why sign-off reads six times less. The slack figures rest on the memories' typical-only views and are estimates where a path touches a memory.
``make lane-final`` from an empty flow folder gave the same DEF and netlist byte for byte, and a GDS with the same
shapes.

Not run: a second whole run with ``--record``, flat timing with the top, and a scan shift simulation of the routed
netlist. The DRC deck ran on 36 of the die's 150 windows, as it does by default.
