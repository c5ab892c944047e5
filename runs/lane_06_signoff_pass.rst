Lane sign-off, recorded whole run: SIGNOFF PASS
===============================================

Commit 26a60c6 with the lane's layout of a39acde (unchanged since), ``signoff run
signoff/spmv_lane.toml -j 6 --record``, 23 minutes. The verdict::

    SIGNOFF PASS spmv_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The three failures of the first run (lane_05) were answered without touching the layout:

* ``mutants``: the lane's sign-off bench had only the workload test in its configuration, so mutants in the
  monitor and the load port that the other tests catch survived there. With every test listed it caught 86.7%
  of all drawn mutants (limit 85%) and 100% of those in control logic (limit 70%).
* ``structure``: the three unread bits of ``gq_rsp`` (the answering bank, which the 40-bit response format
  carries and the lane does not need) are listed under ``[[allow]]`` with that reason.
* ``record``: this run wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (lane_05)
     - this run
     - limit
   * - verdict
     - FAIL (mutants, structure, record)
     - PASS
     -
   * - setup slack, SS
     - 39.0 ps
     - 39.0 ps
     - 0
   * - hold slack, FF
     - 8.6 ps
     - 8.6 ps
     - 0
   * - mutants, all and control
     - 76.7%, 80%
     - 86.7%, 100%
     - 85%, 70%
   * - lines and branches covered
     - 
     - 100%, 100% (the lane's modules)
     - 90%
   * - static IR drop
     - 0.12%
     - 0.12%
     - 1.0%
   * - power of the workload
     - 26.3 mW
     - 26.3 mW
     -
   * - utilization
     - 47.5%
     - 47.5%
     - 52%

Slack on paths that touch a memory rests on the memories' typical-only views with a 10% derate, and is an
estimate. The DRC deck ran on its default sample of the die's windows (36 of 150).
