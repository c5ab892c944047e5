Lane global route, M6 over the matrix memories
==============================================

Working tree on commit da94728, ``do-5_1_grt`` of the stock flow on the tree step's database, about 12 s a
trial. Overflow below is counted against the derated capacity, after the repair that follows the first route.

The first route, with a quarter of every layer held back, left 15 gcell edges one track over, 23 of the 28
before repair on M6 and the tightest spot over the east edge of ``u_matrix2``. The nets there were hold buffer
chains for the write data of ``u_matrix0`` and ``u_matrix1``. Word k of the matrix goes to memory k mod 4, so
one data net feeds memories in both north channels. Hold repair padded that shared net once, and legalization
put the buffers in the east channel (329 of the 382 hold buffers in the north row stood there), from where their
wires crossed ``u_matrix1`` and ``u_matrix2`` on M6, the only east-west layer over the memories.

We made three changes, each judged at global route:

* Every memory input gets a buffer beside its pin, and the net in front of it is held, so hold repair pads the
  short net behind the buffer in the memory's own channel.
* M6 keeps back 15% of its tracks instead of 25%. It reaches no cell pin, so the tracks held for pin access
  are not needed there. M2 to M5 keep 25%. The setting is made just before global routing, so that the placer
  does not read it.
* A data net shared by memories in both north channels gets a buffer at the mouth of each channel, so it
  branches in the band and not over the memories (136 nets).

.. list-table::
   :header-rows: 1

   * - trial
     - edges over
     - where
   * - stock capacity, hold buffers on the shared nets
     - 15
     - M6 over the east edge of ``u_matrix2``
   * - memory input buffers
     - 7
     - M6 over the west edge of ``u_matrix1``, beside a strap
   * - and M6 keeps back 15%
     - 0
     -
   * - and the feedthrough repeaters (next record)
     - 2
     - M6 at the west edge of ``u_matrix1``
   * - and shared data split at the channel mouths
     - 1
     - band top at (55.3, 92.3) um, by one track

A trial with 10% on M6 left one edge over at the mouth of the west channel and made the worst spot fuller, so we
kept 15%. In every trial each edge over its derated capacity still had free tracks, and detailed routing ended
with no violation. Routed and extracted, before the feedthrough repeaters::

    TIMING func slow   setup    25.2 ps (total      0.0), hold   15.8 ps (total     0.0), 0 slew, load or fanout faults
    TIMING func fast   setup    63.3 ps (total      0.0), hold    8.2 ps (total     0.0), 0 slew, load or fanout faults

Open: the last edge over by one track. Metal fill was not added, since the platform has no fill rules.
