023 Power recovery trials on both levels
========================================

Each lever of run 022 was tried on a layout rebuilt by the flow and judged
with ``signoff run ... --only slack,power`` (or ``--only power``) in an
output folder of its own. The top's trials used release 1.2's tile views and
tile power, so their figures are the top's own logic. Release 1.2 is the
reference: the tile at 14.205 mW, +10.1 ps setup and +6.1 ps hold, the
top's own logic at 15.95 mW.

Tile
----

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tile power
     - setup / hold at sign-off
   * - A
     - recovery of logic cells after global routing, floor 10 ps, hold
       margin 6 ps
     - 13.754 mW
     - +11.2 / +4.1 ps
   * - B
     - A with a tree of BUFx4 alone
     - 13.627 mW
     - not run (flow +8.0 ps setup)
   * - A2
     - A with registers in the recovery, hold margin 8 ps
     - 13.543 mW
     - +7.6 / +1.7 ps
   * - B2
     - A2 with a tree of BUFx4 and BUFx8
     - 13.482 mW
     - +10.8 / +1.7 ps
   * - A4
     - B2 with a floor of 14 ps and hold padded again to 10 ps after the
       recovery
     - 13.579 mW
     - +11.5 / +9.3 ps
   * - M1
     - A4 with the spare clock gates
     - not measured
     - +10.0 / +4.3 ps
   * - M2
     - M1 with hold repaired on the routed tile
     - 13.479 mW (run 024)
     - +10.0 / +9.5 ps
   * - M3
     - M1 with BUFx12 back in the tree's list (206 buffers against 352)
     - 13.482 mW
     - not run (flow +4.5 ps setup)

- The recovery moves about 5,000 cells a trial, most of them LVT logic to
  RVT, and about 3,000 of the 4,031 registers to RVT once registers are
  taken in. Registers gave about 0.2 mW a tile (A to A2, which also
  raised the hold margin).
- The tree of BUFx4 alone (B) cut the tree's power from 1.98 to 1.74 mW,
  but took 348 buffers, 20 ps of skew and 40 ps more latency, and hold
  buffers grew by 0.07 mW. BUFx4 and BUFx8 (B2) kept the skew at 7.5 ps
  at the tree stage with 283 buffers, and the tile 0.06 mW below A2.
- Hold was the binding figure. In A and A2 the recovery let hold fall to
  the worst end it found, and sign-off read +4.1 and +1.7 ps on input ports
  into T0 registers (``rst_in`` into ``t0_reset``). A4 keeps an absolute
  hold floor and pads hold again after the recovery. M1 still read +4.3 ps
  on ``b_in[93]`` into ``t0_b_columns[93]``: the port budgets' reference,
  the register at the mean clock arrival, moves once the wires are
  extracted, which hold padded at global routing cannot see. M2 adds the
  top's routed hold repair to the tile, with the constraints read after
  extraction as sign-off reads them.
- With the spare gates in, the tree without BUFx12 (M2) and with it (M3)
  gave the same power within 0.003 mW (M3 without the routed hold repair),
  so the tree lever gained its 0.06 mW only in the earlier trials.
- A recovery floor of 10 ps gave +7.6 ps of setup at sign-off (A2), 14 ps
  gave +11.5 ps (A4).

The spare clock gates alone, on release 1.2's flow, took the tile from
14.205 to 14.123 mW: the 32 spare registers drew 0.12 uW against 48 uW on
the running clock, and the 16 gates draw 7.8 uW.

Top
---

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - top's own power
     - setup / hold at sign-off
   * - T1
     - recovery of logic cells, floor 20 ps, RVT allowed in layout
     - 15.23 mW
     - not run
   * - T2
     - T1 with registers, tree of BUFx4 and BUFx8
     - 14.12 mW
     - +6.5 / -5.6 ps
   * - T3
     - registers, floor 35 ps, tree as in release 1.2
     - 14.75 mW
     - +38.0 / +7.6 ps

- In T2 the input port registers of ``g_west[3]`` came out 47 ps after the
  port budgets' reference at FF, where the tree puts them 14 ps before it,
  and hold failed on ``a_data`` by 5.6 ps. The top's tree stays as in
  release 1.2.
- Hold repair with RVT cells allowed used 6,990 RVT buffers where release
  1.2 had 7,548 LVT ones, and they draw 2.04 mW against 2.38 mW.
- The recovery's floor of 20 ps left +6.5 ps at sign-off on the broadcast
  path into a tile. The floor is 35 ps.

Not done
--------

- The lanes' registers, 44% of the tile, were left as they are: they are
  clocked on nearly every cycle of the workload, and fewer of them would
  change the pipeline.
- Gating the top's port registers by the port valid was not tried.
