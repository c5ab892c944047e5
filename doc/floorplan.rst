Floorplan
=========

Lane partition
--------------

The lane is drawn in its R0 view, with the hub side east, the far side west and the clock channel north.
L0 to L3 use this view, and L4 to L7 its mirror about the y axis, so every pin keeps its height in both.
Four matrix memories fill the north edge, the x-, c- and y-banks sit at the hub end of the south edge, and a
band at mid-height holds the logic and the east-west feedthrough routes on M2, M4 and M6. Over the memories
only M6 runs east-west.

The die, the memory slots, the channel keep-outs and all 1,943 pins are written by
``flow/scripts/floorplan.py`` from the settings in ``flow/spmv_lane/floorplan.toml``, the bundle layouts of
``spmv_pkg`` and the memories' LEFs. The layout scripts read that plan, so each figure below is set in one
place.

.. image:: images/lane.png

Core size
~~~~~~~~~

The core is sized for 52% utilization after routing, counting cells, taps and memories over the core. The
north memory row sets the width, and the height follows from the routed cell area.

The routed cell area comes from the routed lane itself. The first outline was derived from the first
synthesis (11,722 cells, 1,683 um2) with allowances for scan, layout growth, hold buffers at the memories,
port and feedthrough buffers and taps, 2,733 um2 in all, and gave a core of 90.936 x 139.59 um. The lane routed
on that core (run record lane_06) held 2,168 um2 of cells and taps beside the memories' 3,862 um2, 47.5% of
the core, so the allowances were about a quarter too large.

.. list-table::
   :header-rows: 1

   * - term
     - um2
     - basis
   * - routed cells and taps
     - 2,168
     - lane_06, the routed lane on the first outline
   * - memories
     - 3,862
     - four fakeram_256x64 and three fakeram7_256x32
   * - core at 52%
     - 11,596
     - (2,168 + 3,862) / 0.52

The north memory row is 66.9 um of memory plus two 12 um channels, so the core is 90.936 um wide, a whole
number of sites. 11,596 um2 over that width is 127.52 um, rounded up to 473 rows (127.71 um). With a 0.54 um
inset on every side the die is 92.016 x 128.790 um, 11,851 um2, under the outline goal of 11,900 um2. The
routed lane on this core fills 52.1% (run record lane_07).

The figure of 2,168 um2 stays fixed while the layout changes, so that the outline on which the top builds does
not move with every run. The routed utilization is held between 51% and 53% (:doc:`checks`).

Memories
~~~~~~~~

Each memory has its pins on its west edge in R0, on M4, over its full 42 um height. The memories are placed
R0 or MY only, so that the pins stay on a side edge, and each pin column faces a channel or the logic.

.. list-table::
   :header-rows: 1

   * - slot
     - memory
     - orientation
     - lower left (um)
     - pins face
   * - ``u_matrix0``
     - fakeram_256x64
     - MY
     - 0.540, 86.208
     - west channel
   * - ``u_matrix1``
     - fakeram_256x64
     - R0
     - 29.268, 86.208
     - west channel
   * - ``u_matrix2``
     - fakeram_256x64
     - MY
     - 45.988, 86.208
     - east channel
   * - ``u_matrix3``
     - fakeram_256x64
     - R0
     - 74.736, 86.208
     - east channel
   * - ``u_y_bank``
     - fakeram7_256x32
     - R0
     - 56.396, 0.576
     - the logic to the west
   * - ``u_c_bank``
     - fakeram7_256x32
     - MY
     - 64.756, 0.576
     - south channel
   * - ``u_x_bank``
     - fakeram7_256x32
     - R0
     - 83.116, 0.576
     - south channel

The matrix memories stand in a row along the north edge: the outer two with their backs to the core edges,
the inner two back to back, and each pair facing a 12 um channel. The x-bank stands at the hub edge and faces
the c-bank across a 10 um channel, where the bank server's request and response registers meet the x-bank's
pins. The y-bank stands back to back with the c-bank and faces the MAC, checksum and readback logic.

A slot names the memory's master and part of its wrapper's instance name, so the placement script finds each
memory by query. The heights put every memory pin on an M4 track, as the macro placement command does. The
band between the rows is 41.6 um tall.

Keep-outs
~~~~~~~~~

* Rows stop 1 um short of every memory, which leaves room for pin access.
* A soft placement blockage covers each of the three channels. Global placement keeps logic out of them, so
  the hold buffers that the clock tree step adds and the routes that leave the pin columns find room there.
  Legalization may still use them.
* Taps stand at both ends of every row and every 25 um, so the short rows in the channels have theirs.

Pins
~~~~

Lanes abut across a 2 um channel, the hub side of one lane against the far side of the next. Far-side slot s
and hub-side slot s of a bundle therefore share one track, bit by bit and on the same layer, and so do
``bc_h`` and ``bc_f``, ``xu_f`` and ``xu_h``, and ``xd_h`` and ``xd_f``. The four slots of one bit sit on
neighbouring pin positions, so the shift from far-side slot s to hub-side slot s + 1 inside the lane is a jog
of a few tracks. Bits rise from south to north in the order of the package's layout.

Pins stand on M6 beside the memory rows and on M4 or M6 beside the band, at least two tracks apart, never on
a track under an M5 or M6 supply strap, and with a free track between bundles.

.. list-table::
   :header-rows: 1

   * - bundle
     - hub-side ports (east)
     - far-side ports (west)
     - positions
     - height (um)
     - layer
   * - down slots 0 to 3
     - ``rb_cmd``, ``bs_req``, ``gq_rsp``, ``ftd_h``
     - ``ftd_f``
     - 59 x 4
     - 0.59 to 43.47
     - M6
   * - up slots 0 to 3
     - ``rb_data``, ``bs_rsp``, ``gq_req``, ``ftu_h``
     - ``ftu_f``
     - 90 x 4
     - 43.60 to 85.12
     - M4
   * - broadcast
     - ``bc_h``
     - ``bc_f``
     - 136
     - 43.60 to 64.66
     - M6
   * - external down
     - ``xd_h``
     - ``xd_f``
     - 131
     - 64.78 to 85.14
     - M6
   * - external up
     - ``xu_h``
     - ``xu_f``
     - 176
     - 85.26 to 128.14
     - M6

The down slots lie beside the south row, where ``bs_req`` and ``rb_cmd`` are short to the x-bank and
readback registers. The up slots and the broadcast, which the lane's logic drives or taps, lie beside the
band. The external traffic passes straight over the north memories on M6. Slot 3 on the hub side has no
far-side partner, so its 149 positions are free on the west edge.

``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]`` and ``lane_id[2:0]`` stand on M5 along
the north edge, about 1 um apart and centred over the core (x from 39.5 to 52.5 um), where the top's north
channel reaches them.

Power grid
~~~~~~~~~~

M1 and M2 rails follow the rows. M5 straps (0.12 um, VDD and VSS 0.072 um apart) repeat every 2.688 um (56 M5
tracks) and M6 straps (0.288 um, 0.096 um apart) every 5.4 um, over the whole core, memories included. The M6
straps are the lane's supply pins, on which the top's M7 straps land. The memories bring their supplies on M4
bars across their width, and the M5 straps above them connect to those bars.

The M5 offset of 1.008 um keeps every strap pair at least 0.356 um from each memory's pin edge, and the plan
fails when a pair comes within 0.3 um. A strap close to the pin edge puts its via on the memory's supply bar
next to the signal pins, whose wires then end within the M4 spacing of the via. That was the cause of the 16
M4.S.2 markers at the west pin edge of ``u_matrix1`` in every lane of the first strip (run record top_03),
where a strap stood 54 nm inside the memory.

The lane's share of the static IR drop is 1.0%. Sign-off and the flow's own analysis run the same solver on
the same M6 supply pins, so every M6 strap is held at the supply, and the two differ in the power they put into
the standard cells. The memories draw about the same in both, 1.345 pJ a clock edge and 0.129 mW of leakage in
their Liberty (16.0 mW for seven) or the specification's 22.9 mW in sign-off, and their current enters the M4
bars right under the M5 straps. The cells draw 3.5 mW on the workload at TT in sign-off and 18.3 mW at the
timer's default activity at SS in the flow, which also reads the drop against 0.63 V, not 0.7 V. Their current
runs down the M5 to M2 via stacks and along the rails, which is where the M5 pitch matters. On the first
routed lane (run record lane_05, M5 every 1.35 um), with sign-off's per-instance power, openroad's
``analyze_power_grid`` gave sign-off's own 0.12%:

.. list-table::
   :header-rows: 1

   * - analysis of the lane_05 layout
     - cells (mW)
     - memories (mW)
     - supply (V)
     - worst drop on VDD
   * - sign-off, workload at TT
     - 3.5
     - 22.9
     - 0.70
     - 0.83 mV (0.12%)
   * - the same, memories only
     - 0
     - 22.9
     - 0.70
     - 0.57 mV (0.08%)
   * - openroad, default activity at SS
     - 18.3
     - 16.0
     - 0.63
     - 3.22 mV (0.51%)
   * - the flow's final report
     - 19.3
     - 16.0
     - 0.63
     - 5.16 mV (0.82%)

With every second or every fourth M5 strap removed from the same database, the drop rose as below.

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - workload, sign-off's power
     - default activity at SS
   * - 1.35
     - 0.12%
     - 0.51%
   * - 2.7
     - 0.23%
     - 0.89%
   * - 5.4
     - 0.41%
     - 1.53%

The first pitch of 1.35 um had been chosen on the flow's figure and took a third of the M5 tracks. Sign-off
judges the workload's power, so we widened the pitch to 2.688 um, which frees half of the strap tracks for the
denser lane and still stays under the share at the default activity. Sign-off measured 0.23% on the redrawn
lane (run record lane_07).

Scan
~~~~

Every flop except the two of the reset synchronizer becomes an SDFH scan flop after the floorplan, with
``SE`` on ``scan_en``. SDFHx1 has only QN, so each chain inverts at every stage. After global placement the
flops are taken in stripes 5 um tall, west to east and back, and the order is cut into four chains of equal
length (602 or 603 flops on the latest RTL), each from ``scan_in[k]`` to ``scan_out[k]``. No chain ends on a
synchronizer's first stage. ``scan_en`` reaches the flops and the clock gates through the buffer tree that
placement builds.

Spare cells
~~~~~~~~~~~

From release 1.2 the lane carries groups of spare cells, so that a later fix can be made in the metal alone
(:doc:`metal_only`). They are added as an ECO on release 1.0's routed lane. Each group holds the 15 cells listed in
:doc:`integration`, section "Release 1.2". ``flow/scripts/spare_plan.py`` derives the count and the pitch bound
from the routed DEF, and ``flow/scripts/spares.tcl`` places the groups.

.. image:: images/spares_lane.png

The picture shows the lane of release 1.2 with its groups, drawn by ``make spare-pictures`` from the final DEF of
``make spares`` (run record eco2_01).

A fix runs one wire from its driver to a spare and another from the spare to its load, and neither may need a
repeater. We take the reach of a wire from the group's ``BUFx2`` at SS, with a 40 ps input slew and one gate input
(0.6 fF) at the far end of a wire on M2 and M3. The wire takes the mean of the platform's M2 and M3 values, 41.3 ohm
and 0.169 fF per um. It adds its Elmore delay to the stage, and ln 9 times that delay to the buffer's own output
transition as a root sum of squares. The reach is the longest wire whose far-end transition stays within 80 ps and
whose stage delay stays within 10% of the 1,250 ps period.

.. list-table::
   :header-rows: 1

   * - reach
     - buffer delay
     - wire delay
     - stage delay (limit)
     - far-end transition (limit)
   * - 65.0 um
     - 54.9 ps
     - 16.4 ps
     - 71.2 ps (125 ps)
     - 79.9 ps (80 ps)

The transition limit binds first. The groups stand on a square grid, on which no point is farther than one pitch
from a group (half a pitch in x and half in y). Each of the two wires of a fix is then at most one pitch long, and
both together at most two, so the pitch may be at most half the reach, 32.5 um.

The groups hold 1.5% of the level's cells. Release 1.0's routed lane has 14,343 cells besides fillers, taps and
memories, which gives 215 spare cells, or 14 groups of 15. Four of them are dense groups (below), so the grid must
hold 10. The placement tries pitches from 32.5 um down in steps of 0.5 um and keeps the first at which the grid puts
enough groups on allowed ground. At 28.0 um the core takes 3 by 5 grid points, 30.3 um apart east-west and 25.5 um
north-south. Eleven of them find allowed ground within half a pitch, and the other four fall on the memories and
their keep-outs. All eleven are kept, so the lane has 15 groups and 225 spare cells, 1.57% of its cells.

A group takes only filler sites and moves no cell. Its cells go into the runs of fillers nearest its centre, in a
window that widens from 2 um to at most 6 um until the group fits. Groups keep clear of:

* every memory by 3 um, its 1 um halo and 2 um more;
* the 6 um in front of each memory's pin edge, where the pin wires leave;
* the channels narrower than 20 um between two memories, which are the two 12 um channels of the north row and the
  10 um channel between the x- and c-banks;
* the tap columns, by 0.3 um.

The ECO removed 212 fillers under the groups and filled the gaps that were left after routing.

A dense group stands at the centre of the cells of each block in which a functional fix is likeliest, on the
nearest allowed ground.

.. list-table::
   :header-rows: 1

   * - group
     - block
     - centre (um)
   * - ``g11``
     - ``u_mac``
     - 30.0, 45.0
   * - ``g12``
     - ``u_streamer``
     - 57.0, 80.0
   * - ``g13``
     - ``u_gather_queue``
     - 59.0, 65.0
   * - ``g14``
     - ``u_checksum``
     - 44.0, 28.0

In the final DEF of ``make spares`` (run record eco2_01), measured from each cell's origin to the mean place of the nearest group's
cells, 433 of the 14,343 cells lie beyond the 32.5 um bound. Of these, 424 stand in the channels of the north row
and 9 in the channel beside the x-bank. The farthest is 58.6 um from a group, which is still within the reach of a
single wire.

Each group's flop hangs on a leaf of ``clk`` that no clock gate feeds and that clocks no memory and no port
register, one spare flop to a leaf: the groups choose in their order, each the nearest such leaf still free, so
six flops hang on a farther leaf than their nearest (run record eco2_01). The memory inputs carry repaired hold and the 340 port registers set the
budgets, so their leaves stay as released. Of the 18 leaves that qualify, the 15 flops took 15, with stubs of 1.9
to 45.3 um.

Checks
~~~~~~

The flow stops when a constraint names nothing, an endpoint is unconstrained, a memory is placed illegally
or a supply pin is left unconnected. ``flow/scripts/check_floorplan.py`` then holds the placed lane and the
flow's settings to this plan: utilization, keep-outs, memory slots and orientation, pin sides, layers and
tracks, routing layers up to M6, the SLVT share, the four chains and the ``scan_en`` tree.

On the 52% core, global routing (M2 to M6, 25% of each layer held back) left a few gcells one track over
capacity, and detailed routing ended with no violation (run record lane_07).
