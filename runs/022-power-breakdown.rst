022 Where release 1.2's power goes, and the levers for release 1.3
==================================================================

Release 1.2's layouts were rebuilt from commit ``cd69251`` in an empty
build folder (``make tile-signoff tile-handoff``, then ``make top-final``,
8 threads). The tile's DEF (``36629d9f...``), the top's base DEF
(``a63900d3...``) and its patched DEF (``b2d23b2b...``) equal run 021's
byte for byte. The tile's whole sign-off run passed again, and
``signoff run signoff/mxu_top.toml --only power,ir`` gave the top's
figures. The unit draws 243.23 mW at TT on the workload, as in run 021:
the top's own 15.95 mW and 16 tiles of 14.20 mW.

``checks/power_breakdown.py`` makes the tables from a run's
``report.json``, ``power/instances.tsv`` and routed netlist. Cells keep
their names only where synthesis or the flow gave one, so each unnamed
logic cell is counted with the register stage that it feeds, found by
walking forward through the netlist; registers, clock tree, clock gates,
hold buffers, port buffers and spares go by name. The whole output is in
``runs/022-power-tile.txt`` and ``runs/022-power-top.txt``.

Tile
----

.. code-block:: text

   class            mW      group                                cells   total mW  share
   internal       8.816     lane stage L2 (regs and logic)        5325      3.224  22.7%
   switching      5.328     clock tree                             254      2.120  14.9%
   leakage        0.061     lane stage L1                         2486      1.826  12.9%
   clock          2.195     lane stage P1                         3335      1.767  12.4%
   sequential     6.192     lane stage P2                         2036      1.477  10.4%
   combinational  5.817     lane stage L3                         2645      1.310   9.2%
                            lane accumulators and shadows         2213      0.794   5.6%
                            operand feedthrough, port buffers      883      0.656   4.6%
                            T0 input registers                     284      0.613   4.3%
                            hold buffers                          1267      0.219   1.5%
                            spare registers                         32      0.048   0.3%

   threshold   cells    mW          drive   cells    mW
   LVT         18272  12.613        x1      15269  9.364
   SLVT         3229   1.592        x12        89  1.122
                                    x8        189  0.967

- Registers are 44% of the tile (6.19 mW for 4,031 scan flops). A
  register of a lane stage draws about 1.7 uW, nearly all of it the
  clock pin's internal energy, because the stages are clocked whenever
  ``go`` is high, which is most of the workload. The accumulators and
  shadows, written only at a block's end, draw 0.4 uW each.
- The clock tree takes 2.12 mW. Its 254 buffers are 89 BUFx12, 156 BUFx8
  and 9 BUFx4, with about 18 registers on each of the 221 leaves, and buy
  a skew of 6.4 ps at the tree stage, far below what the tile's budgets
  need.
- Leakage is 0.4% at TT. SLVT cells are 15% of the cells and 11% of the
  power, and carry about 9% more internal energy a transition than their
  LVT twins (an RVT cell some 5% less than LVT).

Top
---

.. code-block:: text

   class            mW      group                                cells   total mW  share
   internal      11.250     clock tree (H-tree, pads, leaves)      636      3.970  24.9%
   switching      4.648     broadcast launch                      3849      2.554  16.0%
   leakage        0.056     hold buffers                          7548      2.383  14.9%
   clock          4.022     port registers                        1093      2.241  14.0%
   sequential     6.711     ingress buffers                       3248      2.141  13.4%
   combinational  5.221     drain capture                         4523      0.824   5.2%
   macro        227.279     drain chain                           2620      0.677   4.2%
                            port buffers                          1392      0.347   2.2%
                            spare registers                         40      0.060   0.4%

- Hold buffers are 7,548 LVT BUFx2 and BUFx4, almost all on the input
  ports, where RVT is barred today.
- The port registers (1,024 data bits) are clocked every cycle and draw
  2.2 uW each.

Levers and what we expect of each
---------------------------------

.. list-table::
   :header-rows: 1

   * - lever
     - reason in the breakdown
     - expected saving
   * - Spare registers behind a spare clock gate with its enable tied off
     - 72 spare registers clock every cycle (0.048 mW a tile, 0.060 mW at
       the top)
     - about nothing: the gate's clock pin is 2.27 fF against 0.98 fF for
       the two registers, so it gives back most of what the registers
       save. We build it because a metal change that takes a register
       must still be able to clock it, and report the figure
   * - Leaf buffers of the tile's tree no larger than needed
     - 2.12 mW in the tree, leaves of BUFx8 and BUFx12 for 6.4 ps of skew
     - 0.3 to 0.5 mW a tile, 5 to 8 mW for the unit
   * - Threshold and size recovery by slack after global routing, both
       levels, registers included, drain chain buffers in scope
     - 1.59 mW in SLVT cells and 12.6 mW in LVT cells of the tile, most
       of the top's logic in LVT. A trial on release 1.2's routed tile
       with the flow's own estimate gave 3.8% less power
     - 0.3 mW a tile and 0.5 mW at the top, 5 mW for the unit
   * - RVT buffers for the top's hold repair
     - 2.38 mW in 7,548 LVT hold buffers
     - 0.5 to 1 mW, since a slower buffer pads more delay
   * - Leaf buffers of the top's tree
     - 3.97 mW in the top's tree
     - 0.3 mW
   * - RTL: gate the top's port registers with the port's valid
     - 2.24 mW in registers clocked every cycle
     - at most the share of the workload's cycles without a valid beat,
       which we have not measured; held back, because the valid pin would
       reach a gate's enable from the port's budget

The lane stages clock on ``go`` already, and in the workload operands
stream on nearly every cycle, so gating the T0 registers or the stages
further gains nothing there. Together the levers we take are expected to
give 11 to 15 mW, around the 12.2 mW that the target of 231.0 mW needs.
