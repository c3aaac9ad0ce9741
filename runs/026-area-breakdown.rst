026 Where release 1.3's tile area goes, and the levers for release 1.4
======================================================================

The tile of release 1.3 fills 60.07% of its core as sign-off counts it
(cells and taps over the core: 3,461.3 um2 of cells and 28.9 um2 of taps in
5,809.6 um2), against the 58% that the requirements set for the tiles. The
outline (78.515 um square) stays, so the cells must shrink to 3,340.7 um2
or less, 120.6 um2 (3.5%) fewer.

The table below was made before any change, from the layout of run 024,
whose DEF equals release 1.3's (run 025) byte for byte (``7bb979eb...``).
``flow/stage_instances.tcl`` lists each saved stage's instances and
``checks/area_breakdown.py`` makes the tables (``make tile-area``); the
whole output is ``runs/026-area-tile-1.3.txt``. Functions go by name as in
the power breakdown (run 022): registers by their stage, unnamed logic with
the register stage that it feeds. A cell's origin is the stage in whose
database it first appears, split by the name that the step gives it, so a
cell that a later step resized keeps its origin. Hold buffers are split by
the path they pad: from an input port, a scan shift path (QN to SI) or a
functional path between registers.

By function
-----------

.. code-block:: text

   group                                   cells  area um2  share  registers    um2  logic     um2
   lane stage L2                            5341     796.1  23.0%        604  220.2   4737   575.9
   lane stage P1                            3345     519.4  15.0%        576  210.0   2769   309.4
   lane accumulators and shadows            2257     494.9  14.3%       1024  373.2   1233   121.7
   lane stage L1                            2518     424.0  12.3%        628  228.9   1890   195.1
   lane stage L3                            2660     347.2  10.0%        216   78.9   2444   268.3
   lane stage P2                            2047     343.6   9.9%        608  221.6   1439   122.0
   hold buffers                             1901     151.1   4.4%          0    0.0   1901   151.1
   operand feedthrough and port buffers      883     111.2   3.2%          0    0.0    883   111.2
   T0 input registers                        288     102.6   3.0%        279  101.7      9     0.9
   drain register                            360      62.2   1.8%         64   23.3    296    38.9
   clock tree                                352      44.6   1.3%          0    0.0    352    44.6
   spare gates and ties                      304      32.4   0.9%          0    0.0    304    32.4
   clock gates                               113      20.1   0.6%          0    0.0    113    20.1
   spare registers                            32      11.7   0.3%         32   11.7      0     0.0
   total                                   22401    3461.3

By origin
---------

.. code-block:: text

   group                                       cells  area um2  share
   synthesis                                   18136    3039.0  87.8%
   hold repair after the tree                   1525     123.6   3.6%
   port buffers                                  819     108.4   3.1%
   clock tree                                    352      44.6   1.3%
   spare cells                                   336      44.1   1.3%
   design repair (slew, capacitance, fanout)     461      37.4   1.1%
   setup repair, tree stage                      385      35.9   1.0%
   hold repair after power recovery              342      25.0   0.7%
   hold repair on the routed tile                 34       2.5   0.1%
   setup repair, global routing                   11       0.8   0.0%

Hold buffers by the path they pad:

.. code-block:: text

   path                                   cells  area um2   cells used
   scan shift (QN to SI)                   1138      86.2   BUFx2 981, BUFx3 94, BUFx4 63 (RVT)
   input ports (into T0 registers)          582      51.6   BUFx4 304, BUFx2 260, BUFx3 18
   functional, register to register         181      13.3   BUFx2 169, BUFx3 12

What the table says
-------------------

- Synthesis gives 87.8% of the area: 4,031 scan flops (1,469 um2 with the
  clock gates) that the function needs one for one, and 14,813 logic cells
  of 1,617.5 um2. The logic is mapped with the kit's cells of drive 1 and
  up only: the platform's list of cells not to use bars every drive under 1
  (``*xp*``, ``*x1p*``) "to ease congestion". Those cells are 33 to 50%
  smaller than their drive-1 twins (NAND2xp5 0.216 um2 against NAND2x1
  0.324, AOI21xp5 0.270 against 0.432, AOI22xp5 0.324 against 0.540,
  XOR2xp5 0.486 against 0.594), and in synthesis's own estimate only the
  L2 to L3 adder paths of the lanes came within 20 ps of the clock.
- Hold padding is the largest addition after synthesis (151.1 um2, 4.4%),
  and three quarters of it by cell count pads scan shift paths. The chains
  are stitched by place before the tree (``flow/tile/scan_stitch.tcl``), so
  neighbours in a chain often hang on different clock gates, whose clocks
  part after the gate. The tile's worst hold path at sign-off (+9.5 ps,
  shift mode, FF) is such a path, its clocks 18 ps apart behind two gates;
  within one leaf buffer the same path would keep some 15 ps (29 ps of
  clock to output, less 5 ps of hold time and 8 ps of uncertainty). The top already orders its chains by leaf
  after its tree; the tile does not.
- Port buffers (108.4 um2) are what sign-off asks (a buffer at each port
  that switches) plus the operand feedthrough's strong buffers at both
  edges, which the feedthrough budget of 95 ps rests on; design and setup
  repair add 74 um2 together, the clock tree 44.6 um2, the spares 44.1 um2
  (kept: 1% to 2% is a requirement).

Levers and what each is expected to give
----------------------------------------

1. Scan order by clock branch after the tree (a flow stage at the tile's
   tree step, as at the top): most shift paths then start and end on one
   leaf buffer and need no padding. Expected: most of the 86.2 um2 of
   shift padding, some 70 to 80 um2.
2. Synthesis with the kit's small drives, the delay cells HB1xp67 to
   HB4xp67 still barred (the top's run 010 saw the kit's deck flag shapes
   in and beside them), at the synthesis tool's higher effort. A trial
   synthesis of the tile maps to 2,559.8 um2 against 2,798.5 um2 (-239 um2,
   -8.5%); with the small drives alone 2,611.8 um2, with the higher effort
   alone 2,775.4 um2. Expected after layout: 150 to 200 um2, as repair
   sizes some cells up again. The outline must then be given as it stands,
   since the core has followed the synthesized area (48% of it) so far.
   Weighed against: routing (the reason the platform bars them) and setup
   at SS, both read at global routing before going on.
3. Hold padding at the input ports (51.6 um2, BUFx4 in half the places):
   the port budgets' hold requirement stays; what can change is the cell.
   A BUFx4 pads 22 ps at FF for 0.102 um2, a BUFx2 17 ps for 0.073 um2;
   the delay cells, which give most delay per area (HB4xp67 38 ps for
   0.102 um2), stay barred for the reason above. Expected: little, under
   10 um2; taken only if levers 1 and 2 miss the target.
