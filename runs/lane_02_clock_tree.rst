Lane clock tree, memories on the register tree
==============================================

Working tree on commit da94728, ``make lane-cts`` on 6 threads, about 25 s.

The tree is built from ``clk`` on the north edge with the memories' clock pins taken off the net, and the
constraints are read again once it exists, so that the port budgets count from the registers' mean arrival.
Setup and hold are then repaired at the slow and the fast corner together, with a hold margin of 10 ps. Scan
enable is left free in that repair, so the shift paths get their hold buffers too.

The first trial hung each memory on the leaf net whose driver stood nearest its clock pin. For the four matrix
memories that driver was 58 to 71 um away, in the band, because no register sits beside the north row. Hold
repair then inserted 2,073 buffers at 1,200 failing ends, the worst at ``u_matrix3`` write data (-64.6 ps
before repair).

We now give every memory a leaf buffer of its own beside its clock pin, a copy of the nearest leaf buffer on the
same parent net, so the memory sits at the registers' depth. At the slow corner ``u_matrix0`` is clocked at
196.6 ps, against 138 to 182 ps at the registers. The memory read paths have room for that, and the worst setup
path stays in the MAC multiplier::

    TIMING func slow   setup     7.8 ps (total      0.0), hold   18.8 ps (total     0.0), 0 slew, load or fanout faults
    TIMING func fast   setup    50.7 ps (total      0.0), hold   10.0 ps (total     0.0), 0 slew, load or fanout faults

.. list-table::
   :header-rows: 1

   * - figure (placement estimates)
     - memories on the nearest leaf
     - own leaf buffer
     - final settings
   * - hold buffers from the tree step
     - 2,073
     - 1,240
     - 1,056
   * - worst setup, func, SS (ps)
     - 14.5
     - 7.8
     - 15.8
   * - worst hold, func, FF (ps)
     - 8.1
     - 10.0
     - 10.0

The final settings add the memory input buffers and the feedthrough repeaters of the next two records. The tree
has 86 buffers in four levels, with 9 ps of skew among the registers at the slow corner. The placement that the
tree starts from is unchanged: the placed DEF is byte for byte the one of the placement run.

Not checked here: the clock slew and port skew limits, which only sign-off measures (see the sign-off record).
