Top routing without repair on the global routes
===============================================

Working tree on commit 773b71c, ``make top-route`` on 8 threads: global route 13 s, detailed route 19 s and
filler cells 2 s on a loaded machine, after the tree of the previous record.

Signal nets route on M2 to M7 and the clocks on M4 to M7. M2 to M5 keep a quarter of their tracks back and M6
and M7 15%. Over the lanes the top has M7 alone, and every east-west bus crosses the lanes on their own
feedthroughs, so the top's east-west wiring outside the hub is the north channel.

Repair on the global routes
---------------------------

The stock step repairs slew and timing again on the global routes. Its first route of the clock-tree database
had no overflow (10.6% of the resources used), but its repair then put 4,928 buffers into 4,186 nets, most of
them in the north channel, the only rows west and east of the hub. The route after it overflowed on 8,271
edges and stopped: 393 nets had to cross from the west half into the hub over 257 free tracks. The router's
messages are kept with the tool layer's log excerpts.

The tree step's repair now stands, and the global route step only routes. Timing after routing is read from
the extraction.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 0 (12.3% of the resources used)
   * - detailed route violations
     - 0
   * - wire length, vias
     - 307,694 um, 305,745
   * - utilization of the core, lanes included
     - 90%

After extraction, one session a mode and corner, with the lanes' views::

    TIMING func slow   setup    68.1 ps (total      0.0), hold   31.3 ps (total     0.0), 0 slew, load or fanout faults
    TIMING func fast   setup   453.2 ps (total      0.0), hold   10.5 ps (total     0.0), 0 slew, load or fanout faults
    TIMING shift slow  setup   445.8 ps (total      0.0), hold   31.3 ps (total     0.0), 0 slew, load or fanout faults
    TIMING shift fast  setup   817.5 ps (total      0.0), hold   10.5 ps (total     0.0), 0 slew, load or fanout faults

Routing took 4.5 ps of hold at the fast corner and gave back 9 ps of setup at the slow one. ASAP7 has no
antenna rules, so the antenna repair finds nothing to do. No metal fill is inserted.
