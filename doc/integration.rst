Mugwort-MXU integration notes
=============================

These notes are for the chip team that places ``mxu_top`` in the cluster. The
unit is a hard macro with its own clock tree, power grid up to M9 and sixteen
copies of the hardened tile ``mxu_tile`` inside. Ports, registers and the
outcome of colliding requests are in *Mugwort-MXU interface*.

Hand-off views
--------------

``make handoff`` gathers every view into ``build/handoff/``. It has not yet
been run end to end from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``mxu_top.gds`` (tiles merged), ``mxu_tile.gds``
   * - abstract
     - ``mxu_top.lef``, ``mxu_tile.lef``
   * - timing models
     - ``mxu_tile_ss.lib``, ``mxu_tile_tt.lib``, ``mxu_tile_ff.lib``
   * - netlists
     - ``mxu_top.v``, ``mxu_tile.v`` (routed, with scan)
   * - parasitics
     - ``mxu_top_CORNER.spef``, ``mxu_tile_CORNER.spef``
   * - constraints
     - ``mxu_top.sdc``, ``mxu_tile.sdc`` (both modes, chosen by
       ``SIGNOFF_MODE``)

The tile's timing models are written from the routed tile, one corner per
session, from its constraints without the driving-cell lines, so that a fast
view never carries slow clock-to-output delays.

Clock and reset
---------------

- ``clk`` enters within 20 um of the southeast corner, where the cluster's
  clock spine ends. Insertion delay inside the unit is at most 600 ps and the
  skew at most 100 ps over every register of both levels.
- The port budgets count from the mean clock arrival at the port registers.
  The feeders and the receiver must be clocked from the same spine, within
  those limits, for the budgets to hold.
- ``rst_n`` and ``ring_rst_n`` may be asserted and released at any time; each
  is synchronized inside. The feeders and the result receiver must be reset
  with ``rst_n`` and restart at a block boundary.

Power
-----

The supplies are fed as bump points on M9. M8 and M9 carry power only, and
signals route up to M7. Static IR drop inside the unit is budgeted at 2% in
the top and 1% in each tile, out of 3% per rail.

Software sequence
-----------------

1. Write FORMAT and KLEN of this node.
2. Write COMMIT with a tag not in use by an applied set.
3. Read APPLIED until it returns that tag. If STATUS bit 2 is set, a commit
   was already pending: wait for it to be applied and commit again.
4. Start the operand streams.

After a core reset the unit reapplies the last committed set by itself. After
a ring reset the node holds the defaults until the next commit.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` at 1. There are 21
chains (``scan_in[c]`` to ``scan_out[c]``): 0 to 15 through the four tiles of
tile column ``c div 4``, 16 to 19 through the top's core registers and 20
through the ring registers. ASAP7 scan flops have only an inverted output, and
every chain as stitched has an even number of inversions, so each one shifts
its data out uninverted.
