001 Tile synthesis at full size
===============================

We synthesized ``mxu_tile`` with ``LANES = 4`` from the files of its design
description, against the tile's own constraints at the slow corner
(``make tile-synth``, 8 threads, 7 s).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 18,865
   * - cell area
     - 2,798.5 um2
   * - flops (DFFHQNx1 to x3)
     - 3,999
   * - clock gates (ICGx2, instantiated)
     - 53
   * - SLVT cells
     - 2,063 (10.9%)
   * - full adders
     - 1,796
   * - buffers
     - 475

The 53 clock gates are the five stage gates and eight accumulator and
shadow gates of each lane, and the drain register's gate. Every flop maps to
a cell with a scan twin, so the swap after the floorplan finds no leftover.
Against the plan of 4,300 flops and 27,000 cells the tile is smaller: the
RTL keeps 3,999 register bits, and the synthesis estimate leaves out the
scan, port and tree cells that the layout adds.

The synthesis estimate misses 833 ps by 12 ps (1.4%), on the path from the
drain register to ``drain_out[250]``. That is the register's output budget
of 215 ps to the pin. Before the tree the budget counts from the ideal clock
edge, while the estimate starts the register after an estimated tree of
123 ps, so the miss belongs to the tree and goes once the budget counts from
the mean clock arrival. The latest register paths (the L4 normalize into the
shadow entries, and P2 into the L1 shift distances) meet the estimate within
1 ps. The netlist was proved equal to the RTL (``make tile-equiv``, 18 s).
The log lines are in ``tools/logs/001-tile-synthesis.txt``.

Not run: a gate-level simulation of this netlist.
