Metal-only changes
==================

From release 1.2 both levels carry groups of spare cells (:doc:`integration`, Release 1.2), placed as described
in :doc:`floorplan` and :doc:`floorplan_top`, sections "Spare cells". A later functional fix can then be made in
the wires and vias alone. Every cell of release 1.2 keeps its master and its place, fill included, so the base
layers of the masks stay as they are. Release 1.3 fixed finding 27 so, as worked through in :doc:`design_review`.

Starting point
--------------

A fix starts from release 1.2's final database of the level it changes, rebuilt from the checkout.
``make check-release-1-2`` compares the built layouts and views of both levels with release 1.2's recorded
digests and fails on any difference, and ``make signoff`` runs it. The instance and net names that a fix names,
including generated ones such as ``_17520_``, hold for that build only.

Finding spares
--------------

A fix finds its spares by query, by name and place, and never from coordinates written into the script. Each
spare is named ``spare_<group>_<cell>``, with the groups ``g00`` to ``g14`` in the lane and ``h00`` to ``h31`` in
the strip, and the cells of the table in :doc:`integration`. Each group's tie nets are ``spare_<group>_tie_low``
and ``spare_<group>_tie_high``. A spare is free while its output has no net and each input but ``CLK`` is on one
of its own group's tie nets.

The snippet below lists the free spares nearest a cell of the strip. On the strip database of ``make spares`` it
finds 404 free spares (every spare but the tie cells), and the six nearest to the APB response clock gate belong
to ``h26``.

.. code-block:: tcl

   set block [ord::get_db_block]
   set unit [$block getDbUnitsPerMicron]
   set target [$block findInst u_hub.u_control.u_apb.u_response_gate.u_icg]
   lassign [$target getLocation] target_x target_y

   # FREE SPARES BY DISTANCE
   set free {}
   foreach inst [$block getInsts] {
     set name [$inst getName]
     if {![string match spare_* $name]} continue
     set group [lindex [split $name _] 1]
     set used 0
     foreach iterm [$inst getITerms] {
       set net [$iterm getNet]
       if {[$iterm isOutputSignal]} {
         set used [expr {$used || $net ne "NULL"}]
       } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
         set used [expr {$used || $net eq "NULL" || ![string match spare_${group}_tie_* [$net getName]]}]
       }
     }
     if {$used} continue
     lassign [$inst getLocation] x y
     lappend free [list [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($unit)}] $name]
   }
   foreach item [lrange [lsort -real -index 0 $free] 0 9] {
     puts [format "%6.1f um  %s" {*}$item]
   }

   # ONE SPARE AND ITS TIE NET
   set nand [$block findInst spare_h05_nand2]
   set tie_low [$block findNet spare_h05_tie_low]

The change list of ``make spares`` gives each spare's master, place and group (``spare`` lines) and each spare
flop's leaf (``leaf`` lines). It is a record of the ECO. A fix reads the database instead.

What a fix may change
---------------------

A metal-only fix changes connections, and with them wires and vias, and nothing else.

* It may move any input pin, of a released cell or of a spare, to another net, and connect a spare's output to
  its loads.
* It moves, adds, removes and resizes no cell. Fillers are cells too, so the fill of release 1.2 stays.
* A spare input leaves its tie net only to join logic. The spare's other inputs stay tied.
* Ports, pins, the outline and the clock tree stay as they are.
* A released pin that a fix ties to a group's tie net raises that net's load. Each tie net carries 15 pins, and
  the plan allows 16.

The router then routes only the nets whose pins changed, in a scratch session that holds every other net (see
below). The RTL and testbench changes are patches in a folder of their own under ``eco/`` (``eco/release_1_3/``
for the first fix), which ``make`` applies to a copy in a build folder of its own, after release 1.1's patches.
A fix's patches must not go into ``eco/rtl`` or ``build/eco``, since release 1.1 is rebuilt from those.

Spare flops
-----------

A spare flop is already clocked, from the leaf that release 1.2 gave it, so a fix does not touch the clock tree
for it. A spare flop that a fix uses must join a scan chain where it stands. Its ``SI`` takes the chain from the
neighbouring flop ahead of it, its ``QN`` drives the ``SI`` of the flop that followed, and its ``SE`` moves from
the tie-low net to the nearest ``scan_en`` net. The chain then grows by one flop. Every scan flop inverts, so the
chain's output polarity flips too, and the chain table in :doc:`integration` and the test program change with it.

The scan check counts such a flop. It exempts a flop off the chains only while it is an unused spare, and fails
on a spare flop that has a load but is on no chain.

The twelve station groups of the strip have no flop (:doc:`integration`, Release 1.2). A fix that needs a new
register in a station cannot be made in metal alone.

Sign-off of a fix
-----------------

Each fix has a sign-off configuration of its own with the level's limits, as ``spmv_lane_eco2`` and ``spmv_eco2``
have for release 1.2. Its ``[frozen]`` table names release 1.2's final DEF as ``start``, and its ``keep`` list
holds ``base_layers`` (the same cells in the same places, fill included) with ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree``, and its ``layers`` list names every routing and cut layer that the fix did not
change. It cannot keep ``logic``, since the fix changes the function. The equiv check
compares the routed netlist with the synthesis of the patched RTL instead. The goals hold ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0.

The ``base_layers`` item is only as good as its start. A start that does not rebuild to release 1.2's digests
would hold the fix to another layout, so ``make check-release-1-2`` must pass on the same checkout before the
fix's sign-off run.

What the first fix learned
--------------------------

Release 1.3 is the first fix made this way. It moves the ``ENA`` pin of the APB response clock gate from the
OR2's output to the existing ``access_done`` net on release 1.2's strip, and needs no spare (run record
release_1_3, ``make fix-route`` and ``make fix-final``).

Left to itself, the router moves the wires of other nets to make room for the new one, whatever their wire type.
We therefore route in a scratch design read from the reconnected DEF, in which every net but the changed one is
made special and each of its shapes becomes a special wire of the same size. That held 40,399 nets with 666,607
shapes. The scratch session routes the changed net alone, and its wiring is copied item by item into the
reconnected database, read back and compared (``flow/scripts/metal_fix_route.tcl`` and
``flow/scripts/metal_fix_splice.tcl``). No net is routed in the database itself, so every other net's wiring in
the final DEF is release 1.2's, line for line.

* The router kept the ``access_done`` net's old wiring and added one piece to ``ENA``: 108 nm of M2, a V2 via and
  36 nm of M3. It used the V1 via that the old enable net had on ``ENA``.
* The old enable net was removed with its wire. The OR2's output is left open, as a free spare's is, and
  sign-off's structure check accepts it without an entry.
* The masks V1, M2, V2 and M3 change. M1 loses the pad of one via, which lies inside the OR2's own output pin, so
  its data changes but its merged geometry does not.
* M2 alone cannot serve such a connection. The global router needs a layer in each direction, and the detailed
  router enters each pin once, so the new wire must meet the net's existing wiring. With M1 and M2 allowed, the
  router routed the whole net anew, because its old wire used M3, and left three violations. M2 and M3 are the
  layers that the net already used.
* Routing took under 5 s on 8 threads (find and reconnect 0.6 s, scratch route 3.7 s, splice and checks 0.7 s).
  The final report, extraction and GDS of the fix's flow variant took 18 s and the DEF and GDS comparison 45 s.

``make fix-changes`` shows what a fix changed. ``flow/scripts/def_changes.py`` lists the nets and the layers whose
shapes differ between two DEF files, and fails on any other net, cell or pin that differs.
``flow/scripts/gds_changes.py`` compares two GDS files cell by cell and by the merged geometry of each layer around
the changes, and fails if any cell but the top differs. Their layer lists give the ``[frozen] layers`` of the
fix's sign-off and the masks to be cut again.

A fix finds its cells by query and stops on anything unexpected: another master, another structure, or more than
one candidate. Names can repeat in a routed database. The reset synchronizer's second stage appears twice in
release 1.2's strip, once as a copy that the synthesis netlist does not have, so the trace accepts either.
