011 Top supply grid, hold cells and whole sign-off
===================================================

We closed the two open items of run 010 on the routed top, the kit's rules
in the delay cells and the IR drop with the tiles' power, and ran the whole
sign-off command on the result. The tile is the signed-off one of run 008
(``build/mxu_tile/mxu_tile.gds`` and its hand-off views), and was not built
again. Every layout below went from the floorplan to the merged GDS with
``make top-final`` on 4 threads, about four minutes each.

Delay cells
-----------

Run 009 freed HB1xp67 to HB4xp67 from the platform's list of cells not to
use, for hold repair, and run 010 put many of the markers outside the stock
classes in or beside them. Layout now takes the platform's whole list
(``*xp*``), so hold repair has buffers only, BUFx2 in nearly every place.
The routed top holds no cell of the list apart from the FILLERxp5 fillers,
which the platform's fill uses as well.

The counts of run 010 came from the deck's report of each window. That
report also covers the 0.6 um margin round the window, where a shape can
lose a partner that lies just outside, and sign-off counts only the markers
that touch the window itself. The 164 V0.AUX.1-2 markers of one window,
for one, lie on a single row boundary (y = 155.25 um). A clip of 13 um by
8 um round them, through the same deck, shows none, and clips of 8 um round the M4.W.5, V1.M2.EN.2 and M2.A.1
places show markers only on the clip's own edge.

.. list-table::
   :header-rows: 1

   * - rule
     - window reports, run 010 (69 windows)
     - window reports, this run (267 windows)
     - counted by sign-off, this run
   * - V0.AUX.1-2
     - 162
     - 279
     - 0
   * - GCUT.AUX.1
     - 158
     - 518
     - 0
   * - M4.W.5
     - 20
     - 72
     - 0
   * - V1.M2.EN.2
     - 11
     - 28
     - 0
   * - M2.A.1
     - 2
     - 16
     - 0
   * - M3.A.1
     - 1
     - 1
     - 0

Whether the delay cells broke the deck themselves is therefore not shown
by run 010. They stay barred because the platform bars them.

Hold cells
----------

With buffers alone, the flow as it stood put 14,852 hold cells into the
top, and 35,724 cells in all, over the 34,000 that the specification plans
for the top (sign-off's size check counts logic without buffers, 12,200
cells, and would have passed). The repair log
shows where they went. The repair after the tree added 8,434 to ends that
missed hold by up to 60 ps. The repair after global routing found 11 ends
under the margin and still added 4,285, and the routed round 2,133 more,
nearly all at ends that met hold by 7 to 9 ps::

    Iteration | Resized | Buffers | ... |   WNS   |   TNS   | Endpoint
            7 |     171 |     449 | ... |   7.333 |   0.000 | u_ring_node.out_valid$_SDFF_PP0_/D
           22 |     377 |    3825 | ... |   9.197 |   0.000 | u_ring_node.out_data\[24\]$_DFF_P_/D
        final |     512 |    4421 | ... |   9.663 |   0.000 | u_ring_node.transfer_set\[6\]$_DFFE_PP_/SI

Both later repairs now pad only the ends under the margin (the router's
option is set in the tool layer). A smaller margin of 2 ps for them alone
had saved 60 cells.

.. list-table::
   :header-rows: 1

   * - layout
     - hold cells
     - cells
     - WNS SS (ps)
     - hold FF (ps)
   * - run 009, delay cells freed
     - 10,542
     - 31,816
     - +82.7
     - +11.6
   * - platform's list, buffers
     - 14,852
     - 35,724
     - +56.9
     - +5.0
   * - and 2 ps margin after the tree
     - 14,793
     - 35,665
     - +64.5
     - +6.5
   * - and padding only where hold misses
     - 8,615
     - 29,487
     - +85.5
     - +4.0
   * - and M7 straps at 10.8 um (final)
     - 8,451
     - 29,193
     - +81.2
     - +4.2

The figures are the flow's own, with its extraction. In the final layout
5,643 of the 8,451 hold cells sit between the A, B and credit input pins
and their port registers, about five BUFx2 a register. The input budgets
count from the mean clock arrival with a minimum delay of 0 ps, and at FF
the port register's clock comes some 33 ps after the early reference once
the derates are in, so each register needs about 50 ps of data delay. We
looked at three ways to give it without touching a budget:

- Clock the port registers ahead of the mean. Sign-off allows them 41.65 ps
  from the mean at every corner (5% of the period), and they already lie up
  to 25 ps early at SS. Moving them all to about 35 ps early at SS is some
  20 ps at FF, about 1.5 BUFx2 a register, so some 1,500 cells. It needs a
  branch of the tree for the port registers alone, which the tree does not
  have today.
- A slower input buffer. BUFx2 is already the slowest buffer left. An RVT
  BUFx2 would give about a fifth more delay a cell, but layout keeps RVT
  for the ports' driving cell alone.
- Wire between pin and register. A 50 um run on M3 gives 1 to 2 ps at FF,
  far too little.

We kept the port registers as they were. The top is 4,800 cells under the
plan, and the early branch stays the next step if the count must fall.

Supply grid
-----------

Run 010 traced the drop to the M8 and M9 straps, 1.6 um wide in pairs on a
21.6 um pitch. The voltage file of that layout also shows how sign-off
draws a tile's current: at the tile's centre column, on each of its 14 M6
pins of the net, from where it runs along the pin to the nearest M7 strap.
The straps of both nets on M8 and M9 now alternate across the whole pitch,
1.8 um wide with 1.2 um between them (6.0 um a pair). That is the widest
strap below the deck's 2 um maximum (M8.W.5, M9.W.5) and below the 1.805 um
at which the technology LEF asks for two cuts. The cut pitches stay as in
run 009 (0.078 um on V6, 0.114 um on V8). The bumps are one
VDD and one VSS on the M9 straps every 42 um, staggered by 21 um, 81 and 64
points, each counted as a single point.

.. list-table::
   :header-rows: 1

   * - grid
     - bumps
     - VDD drop
     - VSS drop
   * - run 010: M8, M9 1.6 um on 21.6 um, M7 10.8 um
     - every 43.2 um, staggered
     - 3.15%
     - 3.29%
   * - M8, M9 1.8 um on 6.0 um, M7 5.4 um
     - every 42 um, staggered
     - 0.73%
     - 0.87%
   * - M8, M9 1.8 um on 6.0 um, M7 10.8 um (final)
     - every 42 um, staggered
     - 1.04%
     - 1.20%

Both new grids leave the worst point at the centre of a tile in the lower
two rows. The denser M7 took about 30% more off the drop,
but the layout with it missed the flat insertion delay (next section), so
the final grid keeps M7 at 10.8 um. The drops were judged with
``signoff run ... --only ir,grid,power``, with each tile at its own run's
13.99 mW.

Flat clock and timing
---------------------

Every layout has the same tree, but the clock gates of the A slice beside
tile row 0 (``g_west[0]``, farthest from the clock pin) come out of the
tree builder at 545 to 562 ps at SS, and every other branch, the tiles
included, is padded up to the latest. With M7 at 5.4 um that branch was at
561.7 ps and the tiles' registers reached 616.3 ps. With M7 at 10.8 um it
came out at 544.9 ps, and they reach 599.0 ps. The tiles' own branch is
432.2 ps before the balance in both, so the H-tree is no slower. The gate
branch moves with the placement, which the grid changes a little, so the
insertion delay passes by 1 ps and can move with the next placement. The
fix is a shorter branch for those gates, fed from an earlier point of the
trunk, which lowers the target that all other branches are padded to.

.. list-table::
   :header-rows: 1

   * - flat figure (project's checks)
     - M7 5.4 um
     - final
   * - insertion at SS (ps), at most 600
     - 616.3
     - 599.0
   * - skew at SS (ps), at most 100
     - 85.0
     - 88.6
   * - insertion and skew at FF (ps)
     - 388.1, 63.9
     - 381.0, 65.7
   * - setup and hold WNS at SS (ps)
     - +8.6, +12.1
     - +8.6, +10.5
   * - setup and hold WNS at FF (ps)
     - +210.8, +2.7
     - +228.5, +3.1
   * - latest T0 input at SS (ps), at most 500
     - 533.4
     - 547.2

The stall report fails on the T0 budget. The control bundle for tile row 3
leaves ``g_west[3].u_control_launch.launch_control[2]`` through six levels
of BUFx2 slew buffers with 25 to 47 loads each before the first tile, and
reaches tile (3, 3) at 547 ps against the 500 ps of the specification. The
constraints do not hold that budget (run 005), so setup still passes there
with 140 ps to spare, and sign-off's timing passes. The layout with M7 at
5.4 um has the same chain of buffers. Stronger drivers at the launch registers of
the control bundle, or the budget as a constraint, would mend it.

Whole sign-off run
------------------

We ran the whole command on the final layout with ``--record``, since
``runs/signoff.csv`` had no row of the top yet, on 8 cores. It took 61
minutes, of which drc took 3,632 s.

::

    SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +71.7 ps at SS, +193.7 at TT, +231.8 at FF; hold +13.3 ps at
       SS, +6.6 at TT, +0.3 at FF
   * - clocks
     - latency 523 ps, skew 55 ps, port skew 21.3 ps (at most 41.65), clock
       slew 24 ps
   * - ir
     - 1.04% VDD, 1.20% VSS (at most 2%), 239.7 mW with the tiles
   * - drc
     - 0 markers outside the stock classes on 267 of 1,332 windows, 280,416
       in the stock classes
   * - routing, lvs
     - no router marker, 340 mm of signal wire; lvs 7 of 7
   * - placement, size
     - 29,193 cells, 4,289 um2; 12,200 logic cells against 51,000
   * - levels, goals
     - the tile's whole run passed on this GDS; 128 cycles a block, 28% stall
   * - mutants, gatesim, bench, coverage, equiv, rtl
     - pass

The closest checks::

    hold/func/FF 0.000342 ns (at least 0), g_west[1].u_a_slice.launch_data[2]$_DFF_P_/QN
        to u_tile_r1_c0/a_in[2]
    setup/func/SS 0.071748 ns (at least 0), u_tile_r1_c0/drain_out[244]
        to u_drain.capture1[52]$_DFF_P_/D
    port_skew/func/SS/clk 0.021261 ns (at most 0.04165), g_north[3].u_b_slice.port_data[16]$_DFF_P_/CLK
        at 0.5013, mean 0.5226; 0 of 1291 port registers over

Hold at FF passes by 0.3 ps, on a launch register into the first tile of
row 1, where the tile's view asks for about 72 ps of hold. The flow's own
worst hold at FF was +4.2 ps, so sign-off is 3.9 ps worse than the flow on
this layout, against 0.2 ps in run 010. The earlier layout with M7 at 5.4 um,
judged by ``--only timing``, had +1.1 ps of hold at FF and +90.8 ps of setup
at SS, and passed every timing check too. A hold margin a few ps larger for
the routed round alone, on the tile inputs, would leave room.

Not done
--------

- The early clock branch for the port registers, which would save about
  1,500 hold cells.
- A shorter branch for the clock gates of ``g_west[0]``, which would bring
  the flat insertion delay off its limit.
- Stronger launch drivers for the control bundle, or its T0 budget as a
  constraint. The stall report fails by 47 ps.
- The separate ``--only timing`` run on the final layout was stopped when
  the whole run began, which judges the same checks.
