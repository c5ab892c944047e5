Project checks on the final layouts
===================================

Commit b34aea9, on the final netlists and DEFs of both levels (the layouts of commits a39acde and fbea555).

* Scan shift through every chain (``make check-scan-spmv`` with the final netlists of the lane and the top):
  26,265 scan flops in four chains, each through the west station, L0 to L3, the hub and L4 to L7. A pattern
  shifted at 10 ns came out of the matching ``scan_out`` after exactly the chain's length::

      chain  length inversions          end             seen  verdict
          0    6559       6671  scan_out[0]    6559 inverted  PASS
          1    6569       6617  scan_out[1]    6569 inverted  PASS
          2    6568       6680  scan_out[2]        6568 true  PASS
          3    6569       6617  scan_out[3]    6569 inverted  PASS
      4 passed, 0 failed

* SLVT share and channels (``make check-targets-spmv`` on the final top DEF, ``make check-targets-lane``)::

      PASS spmv top: SLVT share of the level's own cells 1.9% (607 of 31951), limit 35%
      PASS spmv top: SLVT share overall 9.0% (12975 of 144583), limit 35%
      PASS spmv top: widest of 6 plain channels 2.160 um, limit 12 um
      PASS spmv_lane route: SLVT share of the level's own cells 11.0% (1546 of 14079), limit 35%
      PASS spmv_lane route: utilization 47.5% of a 90.94 x 139.59 um core, limit 52%

* The round trip on the flat netlist (``make flat-sim``, commit 26a60c6) was 8 cycles, and the workload run
  passed there too (block 1,763 cycles).

Not run by a script of the project's own: skew and insertion delay across the two levels. The top's run
record gives the figures that its flat timing printed (lane clock pins at 452 to 514 ps, top registers at
655 to 684 ps at SS), but no check holds them to a limit yet.
