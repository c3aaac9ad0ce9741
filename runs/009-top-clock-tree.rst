009 Top clock tree, routing and hold
====================================

We took the placed top of run 005 through the clock tree, routing, a hold
repair on the routed layout, fill and the GDS with the tiles merged in
(``make top-cts top-route top-final``, 3 to 5 threads). The tile's view in
``build/mxu_tile/views`` is still the placed one, whose clock is ideal, so
its clock pin loads 355 fF and its own tree counts 0 ps. The first runs
read the routed tile's views from ``build/mxu_tile/views_final`` instead
(``TOP_TILE_VIEWS`` on the command line), whose LEF is the same file.

Half way through, the tile was routed again at 78.515 um a side (before
80.158) and its GDS replaced, while neither view folder changed. We wrote
views of the routed tile ourselves into ``build/mxu_top/tile_views`` (LEF,
SS, TT and FF, each in a session of its own, with the tile's own abstract
script on its final database) and built the top again from synthesis. The
die shrinks from 368.29 um by 357.29 um to 361.72 um by 350.72 um.
The tables below end with that layout. The tile's own hand-off
views, which came into ``build/mxu_tile/views_final`` later, have the same
LEF and give the same slack (run 010), and the flow now reads them by
default.

Tree
----

``flow/top/clock_trunk.tcl`` builds our own part of the tree from the
positions of the tile clock pins, and ``flow/top/cts_post.tcl`` balances it.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - place
   * - trunk
     - 2 BUFx16f
     - south strip, at the clock pin and at the foot of the central channel
   * - spine
     - 2 BUFx16f
     - channel crossings 46 um below and 39 um above the centre of the tile
       clock pins, fed straight up the central channel
   * - tile rows
     - 4 BUFx16f
     - central channel crossing below each tile row
   * - tile pairs
     - 8 BUFx12f
     - channel crossings midway between two tile clock pins
   * - strip hub
     - 1 BUFx16f
     - channel crossing at the die centre, 175 to 180 um from each root
   * - strip roots
     - 4 BUFx16f
     - west, east, north and south strips
   * - register roots
     - 4 BUFx12f
     - centre of each strip's ungated registers

The trunk and H-tree nets carry a rule of double width and spacing and
route on M6 and M7. The tree builder makes the trees of 40 nets: the four
strip roots, the four register roots, the 31 clock gates and ``ring_clk``. Each clock gate
is first moved to the centre of its registers, because the placer had left
some of them by their enable logic, up to 300 um away. Each of the 36
branches of ``clk`` (tiles, four register groups, 31 gates) is then padded
with BUFx4 ahead of its root until its mean latency at SS is within half a
buffer of the latest branch. The tiles' registers count with the tile's
own tree from its slow view (``max_clock_tree_path``, about 170 ps at the
slews seen).

What did not work:

- Gated nets listed with their strip trees: the builder balanced neither
  against the other, and the registers of ``clk`` lay 313 ps apart.
- The hub net given to the tree builder, with the gates hung on it: seven
  levels of its own, and the top's registers at up to 672 ps before any
  pad.
- Balancing the early latency at FF instead of SS: the branches moved by a
  few ps, the hold cells did not fall (6,109 against 5,832 in the tree
  step) and the tree grew by 60 ps at SS.

Hold
----

Hold set the size of the top. The first complete layout held 16,118 hold
cells and 36,803 cells in all, over the sign-off ceiling of 34,000. Before
repair 3,726 ends were within the 4 ps margin of hold at FF: 1,039 port
registers, 2,280 shift paths and 407 other register paths. An input with a 0 ps minimum delay
against the mean clock arrival still misses by about 47 ps at FF, since the
early and late derates pull the port register's clock and the reference
apart by some 33 ps over a 330 ps tree::

    Startpoint: a_data[258] (input port clocked by clk)
    Endpoint: g_west[2].u_a_slice.port_data[2]$_DFF_P_
     304.5  304.5   clock network delay (propagated)
      10.2  315.3 v input949/Y (BUFx2_ASAP7_75t_L)
     348.3  348.3   clock network delay (propagated)
       6.5  362.8   library hold time
                -47.5   slack (VIOLATED)

The shift paths missed because the chains had been stitched by place
before the tree, so that neighbours hung on different branches. Their
clocks part after the strip tree, and each side carries its own pads, so
the derates work on some 100 ps that the paths do not share.
``flow/top/scan_order.tcl`` now stitches the four core chains again after
the tree, leaf by leaf in the order in which the leaves first come along the
old chains (330 leaves, chains of 1,520 to 1,522 flops). The ring chain and
the rule that a synchronizer's second stage follows its first stay.

Global routing and the detailed router then left the launch registers of
tile row 1 a few ps short of the tiles' input hold at FF (72 ps in the
tile's view). A scripted round on the routed database repairs that
(``flow/top/eco.tcl`` with the router's own round in
``tools/top_eco.tcl``). A first try with incremental global routing and a
plain detailed route left 228 opens on ``a_data`` nets at the west edge.

.. list-table::
   :header-rows: 1

   * - layout
     - hold margin (ps)
     - hold cells
     - cells
     - WNS SS (ps)
     - hold FF (ps)
   * - chains by place
     - 10
     - 16,118
     - 36,803
     - +76.7
     - +11.8
   * - chains by place
     - 4
     - 13,128
     - 33,711
     - +86.1
     - +8.8
   * - chains by leaf
     - 4
     - 8,761
     - 29,548
     - +68.5
     - +10.0
   * - chains by leaf, tile of 78.5 um
     - 4
     - 9,268
     - 30,578
     - +46.6
     - +10.2
   * - and two trunk buffers, not three
     - 4
     - 10,542
     - 31,816
     - +82.7
     - +11.6

In the last layout the three steps added 3,920, 4,463 and 2,173 hold cells,
of which 10,542 stand at the end. The trunk lost its middle repeater in the
last run, which took 10 ps off every branch; the placement of run 005 is
unchanged for the first four rows and made again with the smaller tile for
the last two. The cell counts
leave out taps and fill. The hold cells are HB1xp67 to HB4xp67 delay cells
where they serve, which layout frees from the platform's list (synthesis
still bars them).

Routed top
----------

Routing ended with no overflow and no violation from the router, about
330 mm of signal wire after the routed repair, M7 alone over the tiles and M6 in the
channels. The floorplan check passes on the routed DEF. It now also fails a
wire below M7 that crosses a tile with both ends outside it, which the old
test of wire ends missed, and it leaves fill out of the strips' share::

    FAIL layers: 1 signal wires below M7 cross tiles
    top floorplan: FAIL

.. list-table::
   :header-rows: 1

   * - figure (flow's own extraction, last layout)
     - SS
     - FF
   * - WNS (ps)
     - +82.7
     - +226.7
   * - worst hold (ps)
     - +34.0
     - +11.6
   * - top's registers, latency (ps)
     - 516 to 591
     -
   * - tile clock pins, arrival (ps)
     - 375 to 414
     -
   * - flat, all registers of both levels (ps)
     - 452 to 596
     - 281 to 375
   * - flat skew, derates in (ps)
     - 144
     - 94

The flat rows add the tile's own tree to each tile pin and take early and
late derates (5% each way), so the largest insertion delay at SS is 596 ps,
within the 600 ps of the budget. Without the derates the flat spread is
some 85 ps wide at SS, within the 100 ps. With them it is 144 ps. The
spread is the tile's own tree (147 to 190 ps, min to max in its view) on
top of the top's 75 ps.

Not done: a tree that clocks the port registers ahead of the rest, which
would halve the port hold cells but costs the port skew that sign-off
bounds, and a tree of fewer levels.
