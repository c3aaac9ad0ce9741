014 Top clock branches by band
==============================

The flat clock report of run 011 gave 599.0 ps of insertion at SS against
the specification's 600 ps. The tree step balances every branch to the
latest one, and the latest was the clock gates of the A slice of tile
row 0, at 532 to 545 ps before balance where the other gates of the west
strip took 444 to 472 ps and the tiles 432 ps::

    Clock branch g_west\[0\].u_a_slice.u_entry1_gate.u_cell before balance: 544.9 ps at SS, 291.0 ps at FF

Two causes stood behind that branch. The gates took their clock from one
root net for the whole west strip, which the tree builder buffered with
BUFx4 cells over 170 um each way, and the gates of row 0 hung below a
leaf in the channel under the tile. Their registers were spread too: 200
of the 515 A registers of row 0 stood in the north strip, up to x = 108
um, pushed round the corner by the sequencer region's arm down the west
strip (run 013), so each gate's own tree had five levels.

Fixes, in one run:

- Each strip root now drives, on wide wires of our own, one buffer for each
  band of its strip (a tile row in the west and east strips, a tile column
  in the north and south strips): one for the band's clock gates, one for
  its registers and one for its input port registers. The tree builder only
  builds below these buffers.
- The sequencer region lost its west arm and stray gated registers are
  pulled home after global placement (run 013), so every A slice now lies
  beside its own tile row.
- A pad buffer now stands beside each root of a branch, and a pad that
  would leave the branch further past the target than it was short of it is
  taken out again. One pad for both tile spines, between them, had added
  60 ps at once.

.. list-table:: Branch balance in the tree step, SS, before (run 011) and after (commit 6a612dd)
   :header-rows: 1

   * - figure
     - before
     - after
   * - latest branch before balance (ps)
     - 544.9, gate of row 0
     - 457.3, launch gate of row 3
   * - tiles before balance (ps)
     - 432.2
     - 432.2
   * - tiles after balance (ps)
     - 547.8 (3 pads)
     - 461.2 (1 pad at each spine)

.. list-table:: Flat clock report on the routed layouts
   :header-rows: 1

   * - figure
     - before (run 011)
     - after (commit 6a612dd)
   * - insertion at SS (ps), limit 600
     - 599.0
     - 517.1
   * - skew at SS, spread of late arrivals (ps), limit 100
     - 88.6
     - 78.0
   * - insertion at FF (ps)
     - 381.0
     - 341.5
   * - skew at FF (ps)
     - 65.7
     - 49.2
   * - skew at SS with early and late derates mixed (ps)
     - 144
     - 133.3
   * - top registers, SS (ps)
     - 510.4 to 567.0
     - 439.2 to 507.0
   * - tile clock pins, SS (ps)
     - 367.9 to 407.5
     - 288.1 to 326.6

The insertion delay now stands 83 ps under the limit, against the 30 ps
that we keep for later changes. The hand-off session of run 011 read the
sign-off parasitics and found the insertion 7 ps later than the flow's
parasitics gave. The mixed-derate figure takes the latest late arrival
less the earliest early one. It is given for information and is not the
specification's measure of skew.

The tile clock pins of rows 1 and 0 arrive about 30 ps after those of
rows 2 and 3, an imbalance of the H-tree that we have not changed.
