Metal-only changes
==================

From release 1.2 both levels carry groups of spare cells (:doc:`integration`, Release 1.2), placed as described
in :doc:`floorplan` and :doc:`floorplan_top`, sections "Spare cells". A later functional fix can then be made in
the wires and vias alone. Every cell of release 1.2 keeps its master and its place, fill included, so the base
layers of the masks stay as they are. The fix expected for finding 27 is worked through in :doc:`design_review`.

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

The router then routes only the nets whose pins changed, with the incremental global route and the detailed
routing that the release 1.2 ECO used (``flow/scripts/spares.tcl``). The RTL change is a patch in ``eco/`` that
``make`` applies to a copy, as for release 1.1.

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
``outline`` and ``clock_tree``. It cannot keep ``logic``, since the fix changes the function. The equiv check
compares the routed netlist with the synthesis of the patched RTL instead. The goals hold ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0.

The ``base_layers`` item is only as good as its start. A start that does not rebuild to release 1.2's digests
would hold the fix to another layout, so ``make check-release-1-2`` must pass on the same checkout before the
fix's sign-off run.
