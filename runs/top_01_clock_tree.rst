Top clock tree, H-tree trunk in the north channel
=================================================

Working tree on commit 773b71c, ``make top-cts`` on 8 threads, 49 s for the tree step on a loaded machine and
about 25 s for the shift mode's hold repair, with the lane views of the lane's last final run.

The tree step is the stock one with our hooks around it. Before it, the fences become inclusive and both
clocks get a trunk of repeaters (``BUFx16f``, at most 100 um apart) along the north channel. ``clk`` runs to
the middle of the strip and from there as a binary tree of equal branches to eight taps, one over each lane,
and every sink moves to its nearest tap. The tree builder then works below the taps, with its skew bounded to
25 ps, and balances the top's registers to the lanes' registers through the insertion delay in the lanes'
views. After it, the constraints are read again with the tree, pclk is delayed to the hub's control
registers, and setup and hold are repaired at both corners. A second session repairs hold in the shift mode.

Stock tree
----------

Left to itself, the tree builder drove its first level from one ``BUFx16f`` at the west edge over 431 um to the
hub and back, with a slew of 500 ps on that net. The registers' clock spread over 386 ps (303 to 689 ps), and
hold repair stopped at its buffer limit (5,278) with misses left. A bound of 60 um between tree cells took the
spread to 197 ps in one draw and 327 ps in another, from the same settings and a fresh placement.

Trunk and taps
--------------

With a trunk only as far as the middle, the builder again drove 400 um from the trunk's end (slew 446 ps).
With the full H-tree and the builder free, it put its own ``BUFx4`` cells between our repeaters, so the top's
registers sat at 849 to 867 ps, well balanced but late. Naming the tap nets to the builder kept the trunk, but
then the branches behind the 196 clock gates were not balanced against the rest (hub registers 655 to 798
ps). The trunk's nets are now kept from the builder and from repair, and the builder balances across the taps
on its own.

.. list-table::
   :header-rows: 1

   * - tree, SS, placement estimates
     - top registers (ps)
     - lane clock pins (ps)
   * - stock
     - 303 to 689 (builder's figure)
     -
   * - H-tree, trunk open to the builder
     - 849 to 867
     - 676 to 698
   * - H-tree, tap nets named
     - 649 to 840
     - 475 to 503
   * - H-tree, trunk kept (final)
     - 655 to 684
     - 452 to 514

The lanes' registers see their pin's arrival plus the views' insertion delay (157 to 189 ps at SS, by input
slew).

APB clock and shift mode
------------------------

``pclk`` follows the trunk to the tap over L3. Its 209 registers then got a far smaller tree than the hub's
``clk`` registers, which wait for the lanes' insertion delay, and arrived 240 ps earlier. The functional mode
cuts hold between the two clocks, but in the shift mode they are one tester clock, and hold missed by 203 ps
at SS. The closing hook now adds repeaters at the end of pclk's trunk until its registers' mean arrival is
within 10 ps of that of the ``clk`` registers in ``u_hub.u_control`` (9 repeaters, -5.5 ps left). The shift
mode then still missed by 57 ps on scan steps between the domains, which its own hold repair session mends.

.. list-table::
   :header-rows: 1

   * - worst hold, shift, SS (ps)
     - before
     - after
   * - pclk without delay
     - -203.2
     -
   * - pclk delayed to the hub control
     - -56.8
     -
   * - with the shift mode's hold repair
     -
     - 34.0

Tie nets in the channels
------------------------

The routed top broke the lanes' input slew limit (315 ps) at 354 pins, every input held by a channel's tie
cell: 59 inputs of 6 fF through one 140 um wire, with a slew of 2.09 ns. One ``BUFx12f`` in place of the tie
still gave 1.55 ns. Groups of eight inputs behind a ``BUFx4`` each left 24 pins at the foot of the channels
over the limit (353 ps), ``BUFx12f`` 24 pins at up to 327 ps, and sign-off read 398 ps at 40 pins there. A
rule of double width and spacing on those nets was not taken up by the router. Each input now has its own
``BUFx4`` (354 in all), and the routed top has no slew fault left.

Corners at placement
--------------------

With both corners loaded from the floorplan on, placement's slew repair strung the reset net through 25
buffers and missed its 1.25 ns bound by 339 ps. The stages up to placement therefore keep the slow corner
alone, as before, and both corners are loaded from the tree step on.

Results
-------

After the tree and both repairs (placement estimates, one session a mode and corner)::

    TIMING func slow   setup    59.1 ps (total      0.0), hold   31.8 ps (total     0.0), 0 slew, load or fanout faults
    TIMING func fast   setup   447.4 ps (total      0.0), hold   15.0 ps (total     0.0), 0 slew, load or fanout faults
    TIMING shift slow  setup   226.5 ps (total      0.0), hold   31.8 ps (total     0.0), 0 slew, load or fanout faults
    TIMING shift fast  setup   672.3 ps (total      0.0), hold   15.0 ps (total     0.0), 0 slew, load or fanout faults

The tree has 870 buffers under the ``clk`` taps, 16 for ``pclk``, 37 trunk repeaters and 9 delay repeaters.
Hold repair took 5,290 buffers in the tree step, where it stopped at its buffer limit, and 4,290 more in the
shift mode's session, both with a margin of 15 ps. The top's cell area rose from 4,003 um2 at placement to
4,172 um2 with the tree and to 4,990 um2 after both repairs.

Not checked here: sign-off's clock slew and port-register spread, and whether the hold buffers fit the
specification's cell count.
