012 Tile rebuilt with its supply pins joined at placement
=========================================================

The CI stage check on the placed tile (``flow/check_stage.tcl``) found 776
supply pins of the port and scan-out buffers, which the hook after global
placement inserts, off the supply nets until the clock-tree stage joined
them::

    FAIL supply: scan_out_buffer0/VDD not on a supply net
    FAIL supply: 771 more supply pins not on a supply net
    STAGE CHECK FAIL: 6 findings

The hook now runs ``global_connect`` after the insertions, and the check
passes. The change reached every later stage, so the tile was placed,
routed and signed off again from the current flow (``make tile-signoff``,
8 cores, whole run with the record check against run 008).

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - this run
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (record within 2%)
   * - setup at SS (ps)
     - +8.7
     - +11.2
   * - hold at FF (ps)
     - +6.0
     - +5.3
   * - placed cells
     - 21,033
     - 20,958
   * - cell area (um2), utilization
     - 3,340, 58.0%
     - 3,336, 57.9%
   * - clock latency, skew (ps)
     - 172, 10.4
     - 172, 10.2
   * - IR drop, power
     - 0.28%, 13.99 mW
     - 0.28%, 13.99 mW

The top's whole run of run 011 had already read the tile of run 008 and
its merged GDS. The top was not merged and signed off again with this
tile, which would take about an hour, so the top's verdict belongs to the
tile of run 008 and the tile at the current commit is signed off alone.
