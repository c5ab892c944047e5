Lane feedthrough repeaters
==========================

Working tree on commit da94728, ``make lane-route`` on 6 threads, 1 to 2 minutes a trial, and a sign-off run
``--only slack,electrical`` on the first routed lane.

The first routed lane passed every slack item but failed the port buffer item::

    PASS  slack        42 of 42 items passed, 126 s
    FAIL  electrical   12 of 13 items passed, 126 s
            fail port_buffers: 1508 ports meet logic with no buffer or pad between: ftd_f[0], ftd_f[100], ...

The 754 slot and external feedthroughs joined their far-side and hub-side ports by wire alone. The floorplan
counted one repeater for each of them (Floorplan, "Core size"), but no step had put it in. The tree step's hook
now puts a BUFx4 on each feedthrough and holds it against later repair, since a removed repeater would fail the
same item again. The placement that the top builds on is left as it is.

Where the repeater stands decides the crossing's 120 ps. Those of the bundles beside the band and the south row
sit halfway between their pins. The 171 of the external bundles over the north memories cannot, because no row
lies under them:

.. list-table::
   :header-rows: 1

   * - north repeaters
     - setup SS, tree step (ps)
     - setup SS, routed (ps)
     - edges over
   * - none
     - 7.5
     - 25.2
     - 0
   * - halfway, legalized to the band top (BUFx2)
     - 12.9
     - 18.4
     - 2
   * - spread along the band top (BUFx2)
     - -17.1
     - -10.9
     - 0
   * - spread over its middle half (BUFx4)
     - -7.6
     - 6.3
     - 2
   * - spread along the band top, repair aiming 15 ps over (BUFx4)
     - -8.9
     - -0.4
     - 1
   * - in the north channels at their own height (BUFx4)
     - 15.3
     - 27.8
     - 2
   * - and shared data split at the channel mouths
     - 15.8
     - 25.0
     - 1

On the band top a repeater costs a detour of up to 90 um down and back on M5, and the highest ``xu`` bits missed
their 120 ps by 9 ps before repair. Repair could not resize the held repeaters and spent its effort elsewhere, so
the MAC row-close adder failed instead. In the channels, at the pin's own height, the wire stays 92 um long.
The channels take the repeaters in turn, west and east. The repair keeps a setup margin of 15 ps since this
trial.

The final routed lane, extracted::

    TIMING func slow   setup    25.0 ps (total      0.0), hold   15.2 ps (total     0.0), 0 slew, load or fanout faults
    TIMING func fast   setup    60.1 ps (total      0.0), hold    8.8 ps (total     0.0), 0 slew, load or fanout faults
    TIMING shift slow  setup    39.3 ps (total      0.0), hold   15.2 ps (total     0.0), 0 slew, load or fanout faults
    TIMING shift fast  setup    74.4 ps (total      0.0), hold    8.8 ps (total     0.0), 0 slew, load or fanout faults

The whole sign-off run then passed the electrical check (next record).
