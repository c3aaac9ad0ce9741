004 First routed tile
=====================

With runs 002 and 003 in, we took the tile through the clock tree, routing
and the GDS (``make tile-final``, 8 threads). The tree is built from LVT
buffers, with clock wires priced as M5. Timing repair waits until the
constraints are read again against the built tree, so that the port budgets
count from the mean clock arrival, and then repairs setup and hold at both
corners with a hold margin of 6 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 7
   * - floorplan, scan swap, taps, grid
     - 12
   * - placement, scan stitching, port buffers
     - 25
   * - clock tree and repair
     - 18
   * - global and detailed routing
     - 22
   * - fill, final report, GDS
     - 21

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - routed
   * - WNS at SS (ps)
     - -1.1
     - +9.1
   * - worst hold (ps)
     - -8.8
     - +1.4
   * - cells
     - 20,885
     - 22,369
   * - cell area (um2)
     - 3,375
     - 3,394
   * - utilization
     - 55.7%
     - 56.0%
   * - SLVT share
     - 8.2%
     - 14.0%
   * - clock latency at SS (ps)
     - 
     - 186 to 196
   * - routing overflow, DRC
     - 
     - 0, 0

Repair after the tree added 1,091 hold buffers, nearly all on the scan
paths between neighbouring flops, which the flow times with ``scan_en`` free.
The tree has 263 buffers and five levels. The sign-off timing group on the
routed layout passed in both modes and at every corner, with the port
budgets of a draft configuration (the committed one has none yet)::

    PASS  slack        30 of 30 items passed, 124 s
    PASS  exceptions   3 of 3 items passed, 478 s
    PASS  constrained  19 of 19 items passed, 478 s
    PASS  clocks       10 of 10 items passed, 478 s
    PASS  sdc          20 of 20 items passed, 479 s
    figures: period_ns=0.833 setup_slack_ns=0.007422 hold_slack_ns=0.006149

The pass-through bound was read as 769 ps at SS, which is 595 ps plus the
mean clock latency of 174 ps.

The routed netlist was proved equal to the RTL in functional mode, with
``scan_en`` held low and the scan outputs taken off both sides
(``make tile-equiv-final``, 16 s). The same job failed, as it should, on a
copy of the synthesized netlist in which one AND2 was made an OR2. The log
lines are in ``tools/logs/004-first-routed-tile.txt``.

Not run: the rest of sign-off (function, logic, layout, decks), a DRC of
the GDS outside the router's own, and a flush of the scan chains in
simulation.
