Integration notes
=================

Halloysite-SPMV is handed to the chip as one hard macro, ``spmv``, a strip
that contains the eight lane partitions, the hub and the two register
stations. Its ports, registers and commands are specified in
:doc:`interface`. The chip carries 16 of these strips in two columns, so
every strip sits between two siblings.

Views
-----

``make views`` builds every view from a clean checkout, writes them to
``build/views/`` (the lane's own in ``build/views/spmv_lane/``) and then
runs ``make views-check`` on them.

.. list-table::
   :header-rows: 1

   * - view
     - strip
     - lane
     - contents
   * - layout
     - ``spmv.gds``
     - ``spmv_lane.gds``
     - the strip with the lanes merged, and the lane
   * - abstract
     - ``spmv.lef``
     - ``spmv_lane.lef``
     - outline, signal pins, obstructions and supply pins
   * - timing
     - ``spmv_<corner>.lib``
     - ``spmv_lane_<corner>.lib``
     - ``slow`` (SS, 0.63 V, 100 C), ``fast`` and ``typical``, one corner a
       session
   * - netlist
     - ``spmv.v``
     - ``spmv_lane.v``
     - the routed netlist with scan chains, without tap, filler and decap
       cells
   * - parasitics
     - ``spmv_<corner>.spef``
     - ``spmv_lane_<corner>.spef``
     - per corner
   * - constraints
     - ``spmv_func.sdc``, ``spmv_shift.sdc``
     - ``spmv_lane_func.sdc``, ``spmv_lane_shift.sdc``
     - one per mode, resolved, sourcing nothing

The committed constraints take their port budgets from a helper of the
sign-off installation, which finds the register nearest the mean clock
arrival in the routed tree. The hand-off SDC is written back from a timing
session of the routed layout at the slow corner
(``flow/scripts/handoff_sdc.tcl``), so each budget names that register as
``-reference_pin`` and stays right at every corner. Its header gives the
mean arrival of each clock at the slow corner. The reasons for the
exceptions are in the committed constraints, not in the written copy.

The strip's SDC keeps the 10% derate of the kit memories, so it reads
with the memories' Liberty loaded, as the flat timing does.

``make views-check`` reads every view back in a fresh OpenROAD session
from the views folder alone, and fails on the first problem:

* LEF, Liberty and netlist of each level linked together, with no instance
  that lacks a LEF master or a Liberty cell, and the same ports, with the
  same directions, in the LEF macro, the Liberty cell and the netlist;
* the SDC of each mode read with any ``source`` refused, then
  ``check_setup``, in which only the ports and pins listed in
  ``mk/views.mk`` may lack a constraint, and ``report_checks``;
* each corner's SPEF, in which a driver may stay unannotated only where
  its net has no load (feedthrough outputs of the end lanes, for example);
* each GDS against its LEF (``flow/scripts/check_gds.py``): the outline on
  the DIEAREA layer, an equal pin shape and a label for every signal pin, a
  label inside a shape of each supply pin, no other label, and no empty
  cell but the kit memories.

The kit memories (``fakeram_256x64``, ``fakeram7_256x32``) have an abstract
and no layout, so their cells in both GDS files are empty. The chip's GDS
must take their layout from elsewhere before any DRC or LVS of the chip.

Outline and pins
----------------

The strip is about six times as long as it is tall. Its lanes, the hub and
the pin positions are described in :doc:`floorplan_top`, and the LEF is the
reference.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``ld_data``, ``ld_valid``, ``ld_ready``, ``apb_*``, and on M4 in the
       north channel ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``
       and ``scan_in[3:0]``
   * - east
     - ``res_data``, ``res_valid``, ``res_ready``, ``chk_done``,
       ``chk_pass``, and on M4 in the north channel ``scan_out[3:0]``
   * - north, south
     - none

The load stream and APB come from the west, where the DMA and the register
bus sit. The result stream and the check status go east to the solver's
vector engine. The strip uses every layer up to M7 for signals and M8 and
M9 for its own supply, so no chip route can cross it.

Stacking
--------

The chip stacks the strips in two columns. The north and south edges carry
no signals, so a strip abuts its siblings there without a channel. The 6 um
north channel, which carries the clocks, resets and scan enable, lies inside
the strip's own outline.

The strip's outline is set by ``flow/scripts/floorplan_top.py`` from
``flow/spmv/strip.toml`` and the lane's LEF:

* width: the lanes, the 2 um channels, the hub gap and the end columns, on
  a 0.432 um grid;
* height: the lane's height plus the 6 um north channel, rounded up to
  whole rows of 0.27 um.

The lanes are 92.016 x 128.790 um and the strip 834.624 x 135.000 um, the
LEF ``SIZE`` of ``make views``, which ``make views-check`` prints (run
record top_07).

Power
-----

The supply pins are ``VDD`` and ``VSS`` on the strip's M9 straps, with an
M8 mesh beneath them. Both meshes are set in ``flow/spmv/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - ``VSS`` at
     - ``VDD`` at
   * - M9
     - vertical, full height
     - 1.6
     - 21.6
     - x = 4.6 + 21.6 k
     - x = 7.2 + 21.6 k
   * - M8
     - horizontal, full width
     - 1.6
     - 21.6
     - y = 4.6 + 21.6 k
     - y = 7.2 + 21.6 k

Offsets count from the strip's south-west corner. The strip has 39 M9
straps of each supply over its full height, and 6 M8 straps of each, which
end as pins on the west and east edges. The chip's bumps and any chip grid must land on these positions.

* The M9 straps of two abutting strips join when the strips of one column
  share their x origin, or differ by a multiple of 21.6 um.
* The strip's height is no multiple of the 21.6 um pitch (135.0 um is 6.25
  pitches). The M8 straps of
  stacked strips therefore do not lie on one continuous grid, and the chip
  must not run its own M8 across a column on the assumption that they do.
  It must meet the M8 pins of each strip at that strip's own offset.

The specification allows a static drop of 3% per rail, and the drops of the
levels add. The sign-off limits give 1.0% to the lane and 2.0% to the top,
both measured from the strip's M9 pins, which leaves nothing of the 3% for
the chip's own grid and bumps above the strip. The measured drops are lower:
0.23% in the lane (run record lane_07) and 1.51% in the strip with its
lanes (run record top_07). The chip's grid and bumps must therefore hold
their drop to the strip's M9 pins within 1.26% on the present layout, and
the shares must be divided again before that figure can be a limit. The memories are counted at
55.2 mW for the strip (:doc:`plan`, section "Power").

Clocks
------

``clk`` (1.25 ns) and ``pclk`` (10 ns) are asynchronous to each other in
``func`` mode. Both enter on the west edge as M4 pins in the north channel,
where each runs east along the channel to its own tree.

The insertion delay is the mean arrival at the strip's registers. At the
slow corner it is 572.4 ps for ``clk`` and 569.9 ps for ``pclk`` (header of
the hand-off SDC that ``make views`` wrote for the layout of run record
top_07). The
fast and typical figures are the clock tree paths of the matching Liberty
views. The port budgets below count from this mean, so the chip's clock
must reach its own registers beside the strip at the same arrival as the
strip's registers.

In ``func`` mode the strip expects no phase relation between ``clk`` and
``pclk``. Every path between them is bounded by ``set_max_delay`` and ends
in a synchronizer (:doc:`clocking`). In ``shift`` mode both run at 10 ns
from one tester clock, and the SDC gives both ports the same edge. The
chains' steps between the two domains are timed on that basis, so the chip
must drive both ports from one source with their edges together. Any skew
that the chip adds between the two ports is outside the strip's analysis
and must be covered by the chip's timing of those steps.

Resets and bring-up
-------------------

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain, so each clock must run while its reset is
released. Either reset may be asserted alone at any time, with the outcomes
given in :doc:`interface`, section "Resets". Inside the strip each reset is
bounded to 1.25 ns from its port to every synchronizer and lane reset pin.
At power-up we recommend:

#. Start both clocks with ``scan_en`` low and hold ``rst_n`` and
   ``presetn`` low for a few cycles of the slower clock.
#. Release both, in either order.
#. Before the first command, wait until an APB read of STATUS completes
   without PSLVERR, which shows that the core is out of reset.

Scan
----

Scan is full, with four chains. The reset synchronizers are the only
registers outside the chains. The chains exist only in the routed netlist,
not in the RTL.

.. list-table::
   :header-rows: 1

   * - chain
     - input (west)
     - output (east)
     - flops
     - output
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 6,559
     - inverted
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 6,569
     - inverted
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 6,568
     - true
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 6,602 (release 1.0: 6,569)
     - true (release 1.0: inverted)

The lengths are those of ``make eco-check-scan`` on release 1.1's final
netlists, and of ``make check-scan-spmv`` on release 1.0's (run record
signoff_make_1). The chains are stitched by location, so the lengths follow
the layout. Release 1.1 adds its 33 new registers to chain 3, and since
every scan flop inverts, chain 3's output is no longer inverted.

In ``shift`` mode ``scan_en`` is high, both clocks run at 10 ns (100 MHz)
and ``scan_en`` also opens every clock gate. ``scan_en`` is held by case
analysis in both SDC files, so its changes are not timed by the strip's
constraints. To leave ``shift``, bring ``scan_en`` low and then assert and
release both resets before the next command.

Port budgets
------------

The budgets are the specification's and hold in both modes, counted from the
mean clock arrival at the strip's registers. Both modes take 40 ps of setup
and 8 ps of hold uncertainty. The strip is closed against these external
delays, so the chip's own path to or from each port must fit inside them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
   * - ``ld_*``
     - ``clk``
     - 560 ps, 0
     - 560 ps, 0
   * - ``res_*``, ``chk_*``
     - ``clk``
     - 500 ps, 0
     - 500 ps, 0
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 500 ps, 0
     - 500 ps, 0
   * - ``apb_*``
     - ``pclk``
     - 4 ns, 0
     - 4 ns, 0
   * - ``rst_n``, ``presetn``
     - none
     - bounded to 1.25 ns
     -

Each input is driven by ``BUFx4_ASAP7_75t_L`` and each output is loaded with
4 fF in both SDC files.

Figures and their sources
-------------------------

The figures of the final layout are taken from these commands.

.. list-table::
   :header-rows: 1

   * - figures
     - command
     - where
   * - strip and lane size, pin positions, supply straps
     - ``make views``, ``make views-check``
     - LEF ``SIZE`` and pins, the ``GDS PASS`` lines
   * - insertion delay of ``clk`` and ``pclk`` at SS
     - ``make views``
     - header of ``spmv_func.sdc``
   * - scan chain lengths and polarity
     - ``make check-scan-spmv``
     - its chain table
   * - measured IR drop of the lane and the top
     - ``make signoff``
     - each level's sign-off figures
   * - spare groups, cells and leaves of release 1.2
     - ``make spares``
     - each level's change list
   * - nets and masks that release 1.3 changes
     - ``make fix-changes``
     - ``build/eco3/strip/changes/``

Release 1.1
-----------

Release 1.1 adds the CHECKS register (0x048, :doc:`interface`), with counts
of the checks that ended and of those that failed, so that the driver reads
the verdicts of many blocks at once. It is made as an ECO on release 1.0's
routed strip: the outline, the pins, the lanes and the clock tree are
release 1.0's, and the new logic stands in the hub (run record
eco1_01_counters). No port changes.

.. list-table::
   :header-rows: 1

   * - view
     - take again for 1.1
   * - ``spmv.gds``, ``spmv.v``, ``spmv_<corner>.spef``, ``spmv_<corner>.lib``,
       ``spmv_func.sdc``, ``spmv_shift.sdc``
     - yes, from ``build/eco/views`` (``make eco-views``)
   * - ``spmv.lef``
     - no: ``make eco-views`` fails unless it equals release 1.0's byte for
       byte
   * - the lane's views
     - no: the lane is release 1.0's

The test program must expect 6,602 flops and a true output on chain 3.

Release 1.2
-----------

Release 1.2 adds groups of spare cells to both levels, so that a later
functional fix can be made in the wires and vias alone (:doc:`metal_only`).
It is an ECO on release 1.0's routed lane and release 1.1's routed strip.
Only fillers give way under the new cells, and no released cell moves or
changes. The function, the ports, the outline and the pins are those of
release 1.1.

.. list-table::
   :header-rows: 1

   * - level
     - groups (regular, dense)
     - grid pitch
     - spare cells
     - share of the logic cells
     - spare flops
   * - lane
     - 15 (11, 4)
     - 28.0 um
     - 225
     - 1.57% of 14,343
     - 15
   * - strip
     - 32 (25, 7)
     - 26.5 um
     - 468
     - 1.46% of 31,961
     - 20

The count, the pitch and the places of the groups are derived in
:doc:`floorplan` and :doc:`floorplan_top`, sections "Spare cells". The
lane's groups belong to the lane, so each of the eight lanes in the strip
carries its own 15.

Spare groups
~~~~~~~~~~~~

Every group holds the same 15 LVT cells. Each input is tied to one of the
group's two tie nets and every output is left open. Inputs of AND-type
gates are tied high and the others low, which puts 15 pins on each tie net.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - inputs
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - ``D``, ``SI`` and ``SE`` low, ``CLK`` on a leaf of ``clk``
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - low
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - low
   * - ``hold``
     - ``BUFx2_ASAP7_75t_L``, the flow's hold buffer
     - low
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - high
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - low
   * - ``and2``
     - ``AND2x2_ASAP7_75t_L``
     - high
   * - ``or2``
     - ``OR2x2_ASAP7_75t_L``
     - low
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_L``
     - high
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - low
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_L``
     - high
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - high
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_L``
     - low
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_L``
     - drives ``spare_<group>_tie_low``
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_L``
     - drives ``spare_<group>_tie_high``

Each cell is named ``spare_<group>_<cell>`` (``spare_h05_nand2``, for
example). The groups are ``g00`` to ``g14`` in the lane and ``h00`` to
``h31`` in the strip.

Spare flops
~~~~~~~~~~~

A spare flop hangs on a leaf of ``clk`` that no clock gate feeds and that
clocks no memory, no lane and no port register. A leaf takes at most one
spare flop, and the groups choose in their order, each the nearest such
leaf that is still free. The stub from the flop to the leaf's nearest sink
must stay within the 65 um reach of a spare buffer. Because a flop can find
its nearest leaf taken, six of the lane's flops (``g03``, ``g04``, ``g07``,
``g12``, ``g13``, ``g14``) and two of the strip's (``h25``, ``h28``) hang on
a farther leaf; ``spare_g12_flop`` takes a leaf 45.3 um away where the
nearest lies 9.5 um away (run record eco2_01, third attempt).

.. list-table::
   :header-rows: 1

   * - level
     - spare flops
     - leaves used (of those allowed)
     - stub
     - groups without a flop
   * - lane
     - 15
     - 15 (18)
     - 1.9 to 45.3 um
     - none
   * - strip
     - 20
     - 20 (116)
     - 0.8 to 7.9 um
     - ``h00`` to ``h04``, ``h20`` to ``h24``, ``h30``, ``h31``

The twelve groups without a flop stand in the two station columns. Every
``clk`` leaf there clocks port registers, and the nearest allowed leaf is
380.7 to 390.1 um away, far beyond the reach, so these groups hold 14
cells. Each flop's leaf net, leaf buffer and stub are listed in the
``leaf`` and ``flop_omitted`` lines of the level's change list, which
``make spares`` writes to ``build/eco2/lane/route/changes.txt`` and
``build/eco2/strip/route/changes.txt``.

The spare flops are on no chain, so the chain table above and the test
program stay as they are for release 1.2. The scan check accepts a flop off
the chains only while it is an unused spare, with ``QN`` open and ``D``,
``SI`` and ``SE`` on its own group's tie-low net.

Views of release 1.2
~~~~~~~~~~~~~~~~~~~~

``make spares`` builds the lane and then the strip, which reads the 1.2
lane's views and GDS. ``make spare-views`` writes both levels' views to
``build/eco2/views/`` (the lane's in ``build/eco2/views/spmv_lane/``),
reads them back as ``make views-check`` does, and compares the files that
integration may keep with the released ones.

.. list-table::
   :header-rows: 1

   * - view
     - take again for 1.2
   * - ``spmv.gds``, ``spmv.v``, ``spmv_<corner>.spef``, ``spmv_<corner>.lib``
     - yes
   * - ``spmv_func.sdc``, ``spmv_shift.sdc``
     - yes, though only the reference registers differ from release 1.1's
   * - ``spmv_lane.gds``, ``spmv_lane.v``, ``spmv_lane_<corner>.spef``,
       ``spmv_lane_<corner>.lib``
     - yes
   * - ``spmv_lane_func.sdc``, ``spmv_lane_shift.sdc``
     - yes, though only the header and the reference register differ from
       release 1.0's
   * - ``spmv.lef``, ``spmv_lane.lef``
     - no, since ``make spare-views`` fails unless each equals release
       1.0's byte for byte

The spare flops are registers of ``clk``, so they count in the mean clock
arrival from which the budgets are counted. In the lane the mean arrival at
the slow corner moves from 159.3 to 159.7 ps, and the budgets now refer to
``u_gather_queue.gen_entry[8].value[23]`` instead of
``u_gather_queue.gen_entry[7].x[24]``. The strip's header keeps 573.0 ps for
``clk`` and 570.8 ps for ``pclk``, and its budgets name other hub registers
for both clocks. Every delay value in the four SDC files is the same as
before.

Release 1.3
-----------

Release 1.3 fixes finding 27 of :doc:`design_review`: a core read that the
core had served when ``rst_n`` asserted could reach ``apb_prdata`` cleared
and without PSLVERR. The response register's clock gate now opens on
``access_done`` alone, so a served read keeps its data through ``rst_n``
(:doc:`interface`, Resets). It is the first fix made in metal alone
(:doc:`metal_only`). Every cell of release 1.2's strip keeps its master and
its place, fill included, and the lane is release 1.2's and unchanged. No
port, pin, register or command changes.

The ``ENA`` pin of ``u_hub.u_control.u_apb.u_response_gate.u_icg`` moves
from the OR2 that formed the old enable to the existing ``access_done`` net.
The OR2 stays in place with its output open. The fix uses no spare cell.

Changed masks
~~~~~~~~~~~~~

A mask shop recuts only these four masks of the strip. Every other layer of
the strip's GDS, and every cell below its top cell (the lane and the kit's
cells), equals release 1.2's.

.. list-table::
   :header-rows: 1

   * - layer
     - change
   * - V1
     - one via removed (the OR2's output)
   * - M2
     - the old enable wire removed, 108 nm added to ``ENA``
   * - V2
     - one via added
   * - M3
     - one 36 nm stub added

The M1 pad of the removed V1 via lies inside the OR2's own output pin, so
the M1 data changes while its merged geometry does not, and M1 needs no new
mask. ``make fix-changes`` compares both final DEF files net by net and
layer by layer, and both GDS files cell by cell and by merged geometry, and
lists the changes.

Views of release 1.3
~~~~~~~~~~~~~~~~~~~~

``make fix-final`` builds the fixed strip and ``make fix-views`` writes its
views to ``build/eco3/views/``, reads them back and compares them with
release 1.2's.

.. list-table::
   :header-rows: 1

   * - view
     - take again for 1.3
   * - ``spmv.gds``
     - yes, for the four masks above
   * - ``spmv.v``, ``spmv_<corner>.spef``
     - yes
   * - ``spmv_<corner>.lib``, ``spmv_func.sdc``, ``spmv_shift.sdc``
     - no, each equals release 1.2's byte for byte
   * - ``spmv.lef``
     - no, it equals release 1.0's byte for byte
   * - the lane's views
     - no, the lane is release 1.2's

The scan chains and the test program are those of release 1.2.

Release 2.0, the 900 MHz grade
------------------------------

Release 2.0 is a faster speed grade of release 1.3, not a change to it. Both levels were laid out again from
synthesis with ``clk`` at 1.111 ns, on release 1.0's floorplan, with release 1.3's RTL and testbench. The strip
has release 1.3's outline, pins and pin order, and the lane release 1.2's, which each level's sign-off holds in its
``[frozen]`` table. Both abstracts equal release 1.0's byte for byte, so a chip swaps the views of the grade in
without touching its floorplan or the 16-strip stack. The 800 MHz releases stay as they are.

The chip takes every other view of both levels again, from ``make grade-views`` (``build/grade_900/views``, the
lane's in ``spmv_lane/``). Their names are those of the 800 MHz views.

.. list-table::
   :header-rows: 1

   * - view
     - take again for 2.0
   * - ``spmv.gds``, ``spmv.v``, ``spmv_<corner>.spef``, ``spmv_<corner>.lib``
     - yes, a new layout
   * - ``spmv_func.sdc``, ``spmv_shift.sdc``
     - yes, ``clk`` at 1.111 ns and every bound between the clocks and on the resets at 1.111 ns
   * - the lane's GDS, netlist, SPEF, Liberty and SDC
     - yes, a new layout
   * - ``spmv.lef``, ``spmv_lane.lef``
     - no, each equals release 1.0's byte for byte

Clock and ports
~~~~~~~~~~~~~~~

The chip must bring ``clk`` at 900 MHz (1.111 ns, 40 ps of setup and 8 ps of hold uncertainty), with ``pclk`` at
100 MHz as before. The port budgets at the strip's edges keep the chip's absolute figures (load stream 560 ps,
result stream and check status 500 ps, APB 4 ns), so the strip's own share of each port path is 139 ps shorter
than at 800 MHz. The hand-off SDC gives the mean arrival of ``clk`` at the strip's registers at SS as 578.0 ps,
and of ``pclk`` as 575.7 ps. The lane's mean insertion at SS is 138.1 ps, as in release 1.0.

Scan and spares
~~~~~~~~~~~~~~~

The chains are stitched by location in the grade's own layout, so their lengths are new. Chains 2 and 3 have a true
output (``make grade-check-scan``).

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - output
   * - 0
     - 6,567
     - inverted
   * - 1
     - 6,577
     - inverted
   * - 2
     - 6,576
     - true
   * - 3
     - 6,578
     - true

The spare groups are placed with the logic, before the clock tree, as release 1.2's mix under release 1.2's names:
12 groups in the lane (180 cells) and 23 in the strip (345 cells). Each spare flop hangs on the tree as any flop
does, and none is on a chain.

Release 3.0, the two-row derivative
-----------------------------------

Release 3.0 (``spmv_2row``) is release 2.0's function at 900 MHz in another outline, for a die that carries the
units in four columns of four. It is 419.904 x 270.000 um (113,374 um2), within a slot of 440 x 270 um, and holds
the same eight grade lanes in two rows of four (:doc:`floorplan_2row`). Its ports are the strip's, with the same
names, widths and directions, which its sign-off holds in a ``[frozen]`` table against release 2.0's strip, so a
chip instantiates it as it does the strip. Every cycle figure of the interface is unchanged. The strip's releases
stay as they are.

The chip takes the derivative's views from ``make 2row-views`` (``build/spmv_2row/views``). The lane's views in
``spmv_lane/`` are release 2.0's, byte for byte (``make check-2row-lane-views``).

.. list-table::
   :header-rows: 1

   * - view
     - for 3.0
   * - ``spmv.lef``
     - new: 419.904 x 270.000 um, 356 signal pins on the west and east edges
   * - ``spmv.gds``, ``spmv.v``, ``spmv_<corner>.spef``, ``spmv_<corner>.lib``
     - new layout
   * - ``spmv_func.sdc``, ``spmv_shift.sdc``
     - the grade's constraints, resolved on the derivative's tree
   * - the lane's GDS, LEF, netlist, SPEF, Liberty and SDC
     - release 2.0's, unchanged

Outline and pins
~~~~~~~~~~~~~~~~

* West edge: ``ld_*`` and ``apb_*``, level with L0's far-side pins in the north row, and ``clk``, ``pclk``,
  ``rst_n``, ``presetn``, ``scan_en`` and ``scan_in`` on M4 in the channel between the rows (128.8 to 135.2 um).
* East edge: ``res_*`` and ``chk_*``, level with L5's far-side pins in the north row, and ``scan_out`` on M4 in the
  channel between the rows.
* No pin on the north or south edge. The load stream and the APB requests enter at L0's far side, and the APB
  responses leave there. Results and check status leave at L5's far side, and the result credit enters there.

Lanes
~~~~~

The north row holds L0, L1, L4 and L5 at 135.168 um, and the south row L2, L3, L6 and L7 on the south edge. In both
rows the west lanes are placed R0 and the east lanes MY, with the hub column between L1 and L4 and between L3 and
L6. Every lane pin lies on the top's tracks.

Clock and power
~~~~~~~~~~~~~~~

``clk`` enters on the west edge in the channel between the rows, at 900 MHz with 40 ps of setup and 8 ps of hold
uncertainty, and ``pclk`` beside it at 100 MHz. The hand-off SDC gives the mean arrival of ``clk`` at the top's
registers at SS as 482.7 ps, 95 ps earlier than in the strip, since the trunk is shorter, and of ``pclk`` as
492.3 ps. The port budgets keep the chip's absolute figures, as in release 2.0.

The supply is the strip's: M8 and M9 meshes at a 21.6 um pitch with the supply pins on M9, and the chip's bumps
above. The static IR drop is shared as before, 1.0% in each lane and 2.0% at the top with the lanes.

Scan and spares
~~~~~~~~~~~~~~~

Four chains, ``scan_in[k]`` to ``scan_out[k]``, through both stations, the hub and all eight lanes, shifted at
10 ns (``make 2row-check-scan``). The top has 28 spare groups (420 cells with their ties), placed before the tree.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - output
   * - 0
     - 6,567
     - inverted
   * - 1
     - 6,577
     - inverted
   * - 2
     - 6,576
     - true
   * - 3
     - 6,578
     - true

Software sequence
-----------------

An APB write of COMMAND ends once the core has taken the command, so the DMA
can be started as soon as the write completes. One solve goes as follows:

#. Write the word counts COUNT0 to COUNT7.
#. Write LOAD_A to COMMAND, then start the DMA with the packed matrix words
   (sum of ceil(COUNT_L / 2) beats, each lane on a new beat).
#. When STATUS shows the phase idle with A_VALID set, write LOAD_C and send
   the 512 beats of c.
#. For each iteration, once the phase is idle with C_VALID set, write
   ABS_TOL and REL_TOL if they change, write LOAD_X and send the 512 beats
   of x.
#. Wait for ``chk_done`` (or STATUS.CHK_DONE) and read ``chk_pass``.
   SUM_Y, SUM_CX and the MONITOR registers can be read at this point. From
   release 1.1, a driver that runs many blocks can skip this read and read
   CHECKS once per iteration instead, comparing the DONE difference with the
   blocks it ran (:doc:`interface`, Check counts).
#. Write READ_Y and let the vector engine take the 512 result beats. Wait for
   STATUS to show the phase idle before the next LOAD_X.
#. Check the sticky STATUS flags (COUNT, PHASE_ERR, ROWS, DROPPED) and clear
   them by writing ones. A command written during an incomplete load ends
   that load and sets COUNT, so each command waits for the idle phase.

Known limits
------------

* The memories in the lanes have typical-only views. Timing through them is
  derated by 10% at every corner, and their power is the specification's
  figure. Timing, IR drop and power figures that rest on these views are
  estimates.
* The result station holds four beats. While ``res_ready`` stays low the
  result stream stops, and the block waits without a time-out.
* No test patterns are delivered beyond the shift check of every chain.
* The sign-off state of each figure, and whatever is still open, is listed
  in the README.
