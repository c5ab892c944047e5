Two-row closing: tree, routing and the port registers' clock
=============================================================

Commits 108df25 to 0469a4e, ``make 2row-top-route`` and ``make 2row-top-gds`` on 8 threads, then whole sign-off
runs of ``signoff/spmv_2row.toml``. Two trial layouts were built in a scratch folder (``TWO_ROW_BUILD`` set to
``build/spmv_2row_fix``) and judged with sign-off's ``clocks`` and ``slack`` checks alone, through a copy of the
configuration that pointed at that folder and was not kept.

First routed layout
-------------------

The second floorplan of run record 2row_01 routed without overflow, and the tree step's repair closed both
corners. Each report is one mode and one corner in a session of its own, on the extracted routed layout::

    TIMING func slow   setup    31.9 ps (total      0.0), hold   25.5 ps (total     0.0)
    TIMING func fast   setup   344.7 ps (total      0.0), hold    9.2 ps (total     0.0)

The first whole sign-off run failed on one check, with every other check passing (30 of 31)::

    FAIL  clocks       14 of 16 items passed
        fail port_skew/func/SS/clk: 0.079872 ns (at most 0.05555), u_west.beat_data[3]$_DFF_P_/CLK at 0.4018,
        mean 0.4817; 15 of 655 port registers over
    SIGNOFF FAIL spmv_2row (not signed off): 30 passed; failed: clocks

The port registers of ``clk`` are the stations' registers. We grouped their clock arrivals at SS from sign-off's
timing tables by the tap of the trunk that each hangs on:

.. list-table::
   :header-rows: 1

   * - tap
     - station registers
     - mean arrival (ps)
   * - north row, over L0
     - 117 of the west station
     - 482.5
   * - south row, over L2
     - 15 of the west station
     - 402.3
   * - north row, over L5
     - 529 of the east station
     - 483.9

The trunk gives every tap the same delay, but the tree builder works below each tap alone. The taps sort the
sinks by distance, so the west station's lower registers, nearer the south tap, fell on a tap that held only 20
sinks. Its subtree had one level of buffers fewer than the north tap's, 80 ps earlier. The tree step's estimate
showed the same gap (433.7 against 497.5 ps for two of the station's registers), so the tree was short, not its
wires.

Attempts
--------

* Repeaters after the tree at each leaf that clocks station registers, until their mean arrival is within 10 ps
  of the top's (trial layout 1). At the tree step ten leaves took one repeater each, but legalization moved the
  repeaters in the 3.3 um column, and the routed trial was worse: 64 of 655 port registers over, the worst at
  155 ps, and a clock slew of 131 ps at TT against 60. The step was dropped.
* Each station's registers taken by the north row's tap at its end, beside the lane and ports that they serve
  (trial layout 2, then the build). The station's subtree is then one tree, balanced by the tree builder. The
  trial passed both checks (``clocks`` 16 of 16, ``slack`` 42 of 42). The south taps at the ends then hold only
  the end lanes' clock pins and four spare flops each.

Before and after, on the build's layout:

.. list-table::
   :header-rows: 1

   * - figure
     - first routed layout
     - station taps fixed
   * - port register skew of ``clk``, sign-off, SS
     - 79.9 ps, 15 of 655 registers over
     - 7.7 ps, none over (14.4 ps at FF)
   * - sign-off setup at SS, hold at FF (ps)
     - +47.8, +6.6
     - +50.3, +3.5
   * - flow's routed report, setup and hold at SS (ps)
     - +31.9, +25.5
     - +43.8, +17.4
   * - flow's routed report, hold at FF (ps)
     - +9.2
     - +6.4

The eight spare flops on the south end taps stay 50 to 91 ps ahead of the top's mean at SS. They are not port
registers, and each still meets setup and hold in every sign-off corner.
