Release 1.3
===========

Release 1.3 fixes finding 27 (Design review) as the project's first metal-only change. The enable of the APB
response register's clock gate becomes ``access_done`` alone, so a read that the core has served keeps its data
through ``rst_n``. The RTL and testbench changes are patches in ``eco/release_1_3/``, applied to a copy in
``build/eco3`` after release 1.1's patches. The layout is release 1.2's strip with one pin moved to another net,
and the lane is release 1.2's.

Testbench
---------

No simulation in the project has delays, so a read that meets ``rst_n`` ends at the ports either with the served
data and no PSLVERR or with PSLVERR, with release 1.2's enable as with 1.3's. We therefore assert the crossing's
hold rule (Clocking document, Crossings and resets) with ``spmv_response_check``, bound to ``spmv_apb``. Before
each ``clk`` edge the window is open while the APB side waits and ``acknowledge`` equals ``request``, and
``response_data`` must not change at that edge. The check's file is listed with the design files of
``designs/spmv_eco3.json``, since sign-off's design check refuses a bench file that binds into the design
(``bench/inside``). It runs in every RTL run and drops out of the netlist runs.

The sweep closes ``+test=core_reset``. Each point writes MON_CLEAR, so that COMMAND reads 5 where a reset leaves
0, and then reads COMMAND with ``rst_n`` asserted at its own offset from the read's setup: every ``clk`` cycle up
to three ``pclk`` cycles after a plain read's capture, at 0.2, 0.4 and 0.8 of the cycle in the three ``pclk``
cycles before the capture, and at 0.4 elsewhere. Every other point reads STATUS first, so the acknowledge toggles
from both values. That gives 114 reads. The run prints the reads that ended each way, and the check reports each
window that a reset reaches as a cover with a message. Only the four-state simulator runs a cover's message, and
it prints 73 such windows in ``core_reset``.

Before any layout work, the 1.3 bench ran on a copy of 1.3's sources with the enable of releases 1.0 to 1.2
(``eco/release_1_3/faults/old_response_enable.patch``). The check fires at all 60 offsets from 18.2 to 37.8
``clk`` cycles after the setup, which is 0.25 to 24.75 ns after the acknowledge. Each of these reads ended with
PSLVERR. It does not fire at 38.2 and 38.4, where no ``clk`` edge falls between the reset and the capture, and
those two reads ended normally with the served value with either enable. Nor does it fire at 17.8 and earlier,
where ``rst_n`` came in the serving cycle (the serving edge is cycle 18) or before the access was served, and
those reads ended with PSLVERR.

.. list-table::
   :header-rows: 1

   * - run
     - reads, normal / PSLVERR
     - normal with ``rst_n`` before the capture
     - crossing failures
     - ``core_reset`` run time
   * - 1.3 RTL, two-state
     - 114, 30 / 84
     - 2
     - 0
     - 1.1 s (0.5 s with the release 1.1 bench)
   * - 1.3 RTL, four-state
     - 114, 30 / 84
     - 2
     - 0
     - 0.8 s
   * - 1.3 RTL with the old enable
     - 114, 30 / 84
     - 2
     - 60
     - 0.8 s (two-state, where the first failure ends the run)
   * - 1.3 routed strip and 1.2 lane, flat simulation
     - 114, 30 / 84
     - 2
     - check not bound
     - 90.1 s

With the check's failures counted to the end of the run, the old enable still gives BENCH PASS on every port-level
check, which is finding 50. Sign-off's bench check stops ``core_reset`` at the first failure (33,164 ns), and
``make check-old-response-enable`` requires that every failed run ends on the check's message and that no run
prints BENCH FAIL. Each of release 1.1's five faults and the old enable, applied by hand to a copy of
``build/eco3``, failed the 1.3 bench. ``signoff run signoff/spmv_eco3.toml --only design,bench`` passed (design
14 of 14, bench 16 of 16) with ``rtl_simulation_s`` at 8.9 s against the design file's 40 s.

Layout
------

``flow/scripts/metal_fix.tcl`` reads release 1.2's final strip database and finds the clock gate by its name. It
takes the net on ``ENA`` and its driver, which must be an OR2 and the net's only other pin, and finds
``access_done`` as the one NOR2 whose inputs are the ``QN`` nets of ``access_valid`` and ``access_serve``. The
OR2's other input must trace back, inverted, through buffers and inverters to the reset synchronizer. The script
stops on anything else, and it did so in four trials on bad inputs (the fixed database, a name that is no clock
gate, a wrong register, a wrong reset register). Its change list::

    gate u_hub.u_control.u_apb.u_response_gate.u_icg ICGx1_ASAP7_75t_L
    old_enable _17521_
    or2 _29437_ OR2x2_ASAP7_75t_L Y
    nor2 _29436_ NOR2x1_ASAP7_75t_L
    access_done _17520_
    removed _17521_
    route _17520_ 5 pins

These are the cells and nets of the worked case in the Design review document. ``ENA`` moves to ``_17520_``, the
OR2's output is left open as a free spare's is, and ``_17521_`` is removed with its wire. No spare was needed.

The router moves other nets' wires to make room, whatever their wire type, so ``_17520_`` was routed in a scratch
session that reads the reconnected DEF and makes every other net special, each shape a special wire of the same
size. Its wiring was then copied into the database, read back and compared::

    metal fix held: 40399 nets, 666607 shapes
    metal fix route: 0 markers
    metal fix spliced: 1 nets, 64 wire items
    metal fix design rules: 0 markers

The router kept the net's old wiring and added 108 nm of M2 to ``ENA``, one V2 via and a 36 nm M3 stub, using the
V1 via that the old enable net had on ``ENA``. Routing on M2 alone was refused (GRT-0229, no vertical layer).
With M1 and M2 the router routed the net anew, because its old wire uses M3, and left three violations, so that
result was discarded. The whole change took 5.3 s, and the flow's final report and GDS of the eco3 variant 17.6 s,
on 8 threads.

``make fix-changes`` compares the final DEF and GDS with release 1.2's. The DEF differs only in the net count,
the entry of ``_17520_`` and the removed ``_17521_``, and the GDS only in the strip's top cell::

    net _17520_ pins wiring M1,V1,M2,V2,M3 (allowed)
    net _17521_ removed wiring M1,V1,M2 (allowed)
    changed_layers M1 V1 M2 V2 M3
    DEF CHANGES PASS
    layer M1    19/0 data changed, geometry same
    changed_masks M2 M3 V1 V2
    GDS CHANGES PASS

The masks V1, M2, V2 and M3 change. The M1 pad of the removed via lies inside the OR2's own output pin, so the M1
data changes and its merged geometry does not. ``[frozen] layers`` of ``spmv_eco3`` holds the other fifteen
layers (V0, V3 to V9, M4 to M9, Pad). Both comparisons failed as they should on bad copies (a component moved
by a site, a segment of another net shifted, a shape added to the lane cell).

Enable path, ``func`` mode, each variant's own extraction (``make fix-timing``):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - release 1.3
   * - setup slack, SS
     - +765.0 ps, from ``second_stage`` through the OR2
     - +960.3 ps, from ``access_valid`` through the NOR2
   * - hold slack, FF
     - +92.1 ps, from ``access_serve`` through the NOR2 and the OR2
     - +82.7 ps, from ``access_serve`` through the NOR2

Project checks on 1.3
---------------------

``make fix-checks`` on the fixed strip, with the 1.2 lane and release 1.3's RTL and testbench.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - DEF and GDS changes (``fix-changes``)
     - pass, two nets, masks V1, M2, V2, M3
   * - scan shift, every chain
     - pass, chains of 6,559, 6,569, 6,568 and 6,602 flops as in 1.2
   * - scan check's planted faults, both levels
     - pass, each bad copy fails on its one expected line
   * - four-state after reset
     - pass, no control output unknown (6 of 6)
   * - utilization, Vt mix, channels
     - pass, SLVT 5.9% overall, widest plain channel 2.16 um
   * - flat timing, both modes, SS and FF
     - pass, func SS setup +27.5 ps, FF hold +8.3 ps, equal to 1.2's
   * - clock across the levels
     - pass, 6,829 top and 2,428 lane registers at both corners, as in 1.2
   * - flat-netlist simulation (round trip, workload, ``core_reset`` with the sweep)
     - pass, 3 runs: round trip 8 cycles, workload 1,763 cycles against the reference model, and the sweep
       gives the same 114 reads as on RTL
   * - hand-off views and read-back
     - pass; LEF equals 1.0's, Liberty and SDC equal 1.2's, netlist, SPEF and GDS differ
   * - hold on the spare flops' leaves
     - fails as in 1.2 (listed in signoff/pending): one strip leaf loses 2.2 ps at SS, every slack positive

Sign-off
--------

``signoff run signoff/spmv_lane_eco2.toml -j 4`` ran first, for ``levels`` (SIGNOFF PASS, 30 checks, the lane
unchanged), then ``signoff run signoff/spmv_eco3.toml -j 8 --record`` on commit c6546d1's sources, in 33
minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        42 of 42 items passed, 108 s
    PASS  frozen       22 of 22 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  bench        16 of 16 items passed, 243 s
    PASS  rtl          7 of 7 items passed, 371 s
    PASS  gatesim      24 of 24 items passed, 427 s
    PASS  drc          3 of 3 items passed, 1540 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       7 of 7 items passed, 290 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spmv_eco3: 31 passed; not applicable: antenna, rebuilt, record

The frozen table held every listed item with no change, the fifteen unchanged layers among them, and the goals
read 0 cells added, removed, moved and resized and 2 nets rerouted. ``equiv`` compared the routed strip with the
synthesis of 1.3's RTL, and ``rtl`` with 1.3's RTL. Of the seven planted faults, the old enable failed the bench
in ``core_reset`` on the crossing check, and the same patch failed ``rtl`` with 32 of 7,018 registers' next states
differing (``response_data``), which shows that the routed strip is not the old design. Release 1.1's five faults
each failed the bench on 1.3's own copy. Setup slack is +61.0 ps and hold +10.2 ps, as in release 1.2, and the
16 figures went into runs/signoff.csv. ``make check-release-1-2`` passed on the same build before the fix and
after it, and ``make release-1-3-hashes`` then wrote the digests of the fixed strip's final DEF, netlist and GDS
and of its hand-off views (runs/release_1_3_hashes.csv, 14 files).


Release runs
------------

``make signoff`` on a clean checkout of d464822 beside the limits folder rebuilt all four releases to their
digests and signed off both configurations (run record signoff_make_6). On the same checkout, with its databases,
``signoff run signoff/spmv_lane_eco2.toml --release -j 4`` took 708 s and ``signoff run signoff/spmv_eco3.toml
--release -j 8`` 1,809 s::

    SIGNOFF PASS spmv_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       22 of 22 items passed, 123 s
    PASS  drc          3 of 3 items passed, 1544 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       7 of 7 items passed, 256 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS spmv_eco3: 32 passed; not applicable: antenna, rebuilt

Each report marks its run as a release run with nothing left unrun. The strip's ``levels`` check read the lane's
release run of the same checkout.

Not run or open
---------------

* Gate simulation repeats ``core_reset`` with the longer sweep in each of its runs, and the check is not bound in
  netlist runs. There the sweep can only pass, since no simulation has delays.
* The checker closes its window when ``rst_n`` sets ``acknowledge`` back to 0 while ``request`` is 1. Release 1.3
  cannot load ``response_data`` in that gap, and the old enable's clear at that edge is still caught.
* COMMAND has three bits, so the served value is judged on them alone. The sweep has no write points. The rule
  for writes rests on the existing ``core reset in the crossing`` and short-pulse steps of the same run.
* The two-state simulator runs no cover's message, so the count of windows that a reset reached shows in the
  four-state runs only.
