035 Release 1.5 timed at 769 ps
===============================

Release 1.5 (``af2c021``) is signed off at 833 ps. Before any change for
the 1.3 GHz grade we timed its routed layouts, unchanged, at 769 ps, with
the grade's constraints of commit ``d95eb55`` on a copy of run 034's build.
The tables come from ``make timing-read`` (``checks/timing_read.mk``),
which reads each level and the flat design once on sign-off's netlist and
parasitics and once on the flow's routed results, and from sign-off's
timing group run alone at each level.

At 769 ps the tile fails by 44 ps on its lane pipeline and the top fails
by 7 ps on one sequencer path. Every other path class at both levels
still meets, and hold does not move.

Results
-------

Setup at SS and hold at FF, functional mode. "Plain session" is a
session on sign-off's netlist and parasitics, one corner loaded, which
gives the endpoint lists that sign-off does not write. It reads setup 0 to
1.1 ps below sign-off and hold within 0.1 ps on the paths of sign-off's
reports.

.. list-table::
   :header-rows: 1

   * - Level
     - Reading
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing endpoints
     - Hold WNS at FF (ps)
   * - tile
     - sign-off
     - -43.9
     - -4540
     - 348 of 8083
     - +10.2
   * - tile
     - plain session, sign-off's parasitics
     - -44.9
     - -4665
     - 356
     - +10.2
   * - tile
     - flow's final report
     - -56.4
     - -10292
     - 696 (71 are scan-enable paths)
     - +5.8 (port), +10.4 (registers)
   * - top
     - sign-off
     - -6.8
     - -6.8
     - 1 of 17079
     - +10.4
   * - top
     - sign-off, minimum period of the tile views
     - -45.0
     - -720.6
     - 16 of 16 tile clock pins
     -
   * - top
     - plain session, sign-off's parasitics
     - -7.2
     - -7.3
     - 2
     - +10.5
   * - top
     - flow's final report
     - -20.4
     - -32.5
     - 9
     - +11.9
   * - flat
     - flat check (flow's parasitics)
     - -56.4
     - -160148
     - 10009
     - +9.6
   * - flat
     - flat check with sign-off's parasitics
     - -44.9
     - -74646
     - 5699
     - +3.7

From the sign-off logs::

    fail setup/func/SS: -0.043908 ns (at least 0), g_lane[0].g_present.u_lane.l2_carry_d[0]$_DFF_P_/QN to
      g_lane[0].g_present.u_lane.l3_leading_zeros[4]$_DFF_P_/D; 348 of 8083 endpoints miss, by 4.54 ns in all
    fail setup/func/SS: -0.006763 ns (at least 0), u_sequencer.beat[0]$_DFF_P_/QN to u_sequencer.block_closed$_DFF_P_/D;
      1 of 17079 endpoints miss, by 0.006763 ns in all
    fail min_period/func/SS: -0.045037 ns (at least 0), u_tile_r0_c0/clk; 16 of 16 endpoints miss, by 0.7206 ns in all

Hold is the same at both periods in every reading (tile +10.2 ps, top
+10.4 ps, flat +9.6 ps and +3.7 ps at FF), as it should be. The flow's
tile figure is +5.8 ps with constraints/ at both 769 ps and 833 ps, and
+5.3 ps with the stage's own 833 ps SDC copy, so that 0.5 ps comes from
the constraints and not from the period.

The top's minimum-period failure follows from the tile. The tile's timing
views carry a minimum_period arc of 814.04 ps, which is the tile's worst
register path (769 + 45 ps). We wrote the slow view again from the same
layout and sign-off parasitics at 769 ps and at 833 ps, and both files are
byte for byte equal to build/mxu_tile/views_final/mxu_tile_ss.lib. The
views' arcs do not depend on the period, so the top's reading on the
833 ps views is valid at 769 ps, and its min_period item clears once the
tile closes.

Failing paths by class
----------------------

Classes are taken from the register names of the RTL (checks/path_classes.py).
A lane path belongs to the stage of its capturing register (p1\_, p2\_, l1\_,
l2\_, l3\_, and the accumulator and shadow entries for L4). Counts are from
the plain session on sign-off's parasitics. The flat counts are exactly sixteen
times the tile's.

.. list-table::
   :header-rows: 1

   * - Class
     - Tile count
     - Tile worst (ps)
     - Flat count
     - Worst start point
     - Worst end point
   * - L3 (adder, magnitude, leading zeros)
     - 25
     - -44.9
     - 400
     - l2_carry_d[0]
     - l3_leading_zeros[4]
   * - P1 (decode, multiply, exponent sum)
     - 88
     - -38.6
     - 1408
     - t0_b_columns[110]
     - p1_tops[46]
   * - L1 (accumulator select, exponent compare, distances)
     - 117
     - -35.4
     - 1872
     - p2_group[1]
     - l1_distances[5]
   * - L2 (align, carry-save levels)
     - 58
     - -32.6
     - 928
     - l1_accumulator_distance[4]
     - l2_sum_e[3]
   * - P2
     - 16
     - -24.9
     - 256
     - p1_products[56]
     - p2_top_max[1]
   * - L4 (normalize, write back)
     - 52
     - -13.9
     - 832
     - l3_leading_zeros[3]
     - g_entry[2].shadow[23]
   * - sequencer (top)
     - 1
     - -6.8
     - 1
     - u_sequencer.beat[0]
     - u_sequencer.block_closed
   * - drain (top)
     - 0
     - -0.1 (plain session; passes in sign-off)
     - 1
     - u_drain.pair_row[0]
     - u_drain.pair0[4]

All four lanes fail (worst -44.9, -43.1, -41.9 and -38.6 ps in lanes 0 to
3). The classes that still meet, with their worst setup slack in our
session (sign-off's item where it has one):

.. list-table::
   :header-rows: 1

   * - Class
     - Level
     - Worst (ps)
     - Path
   * - feedthrough
     - tile
     - +1.1 (sign-off +2.2)
     - a_in[80] to a_out[80]
   * - drain
     - tile
     - +27.8 (output port, plain session)
     - drain[38] to drain_out[230]
   * - T0 input
     - tile
     - +87.5
     - a_in[109] to t0_a_rows[109]
   * - clock gate
     - tile
     - +113.9
     - t0_control[0] to u_gate_l2 enable, lane 1
   * - stall
     - top
     - +1.1
     - u_a_control.empty to g_west[1].u_a_slice.launch_data[51]
   * - ports
     - top
     - sign-off +52.5
     - u_a_control.ready to a_ready
   * - clock gate
     - top
     - +20.5
     - u_drain.capture_row[0] to g_capture_gate[1] enable
   * - T0 input (launch to first tile)
     - top
     - +43.9
     - g_north[0].u_b_slice.launch_data[21] to u_tile_r0_c0/b_in[21]

The worst lane path (L3, lane 0) spends 749 ps from the launching clock pin
to D. Clock to output of l2_carry_d[0] is 79 ps. The next 530 ps run
through five full adders (FAx1, seven arcs) and the AOI21, OAI321, AO331,
OAI21, AO21 and OA331 gates that make the last two carry-save levels, the
carry-propagate adder and the magnitude select. The last 140 ps are the
leading-zero count (OAI22, OR2, NOR3, NAND4, INV). The adder dominates.
Five of its 18 cells are LVT (three of the full adders, the AOI21 and the
AO21), the rest SLVT. The attribution is by position on the path, since
the cells carry synthesis names.

The top's failing path is the sequencer's beat decode into
block_closed, 15 cells and 633 ps of logic after the register, all of
them RVT. The top's synthesis leaves RVT out, so these cells were swapped
in layout, where RVT serves hold repair and power recovery. The flow
reads this path at -20.4 ps, 13 ps worse than sign-off. The drain path
that reads -0.1 ps in the plain session is the pair_row[0] select through an
inverter and nine RVT buffers to an OAI22.

Correlation and repair targets
------------------------------

Flow slack minus sign-off slack on the worst 200 endpoints of our
sign-off-parasitics session, matched by endpoint pin. Output ports are left
out of the main rows because a plain session reads their budgets 15 to 40 ps below
sign-off's output items (drain_out[51] hold at FF +6.9 against +21.9 ps,
a_ready setup +12.7 against +52.5 ps), and that applies equally to both
sides of the difference.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Mean (ps)
     - Std. dev. (ps)
     - Min (ps)
     - Max (ps)
   * - tile
     - setup SS
     - -10.2
     - 3.2
     - -18.9
     - +0.7
   * - tile
     - hold FF
     - +0.4
     - 0.2
     - 0.0
     - +1.9
   * - tile
     - setup SS, feedthrough outputs
     - +3.2
     - 1.5
     - 0.0
     - +6.5
   * - top
     - setup SS
     - -5.1
     - 3.8
     - -13.2
     - +9.8
   * - top
     - hold FF
     - +1.7
     - 1.7
     - -1.2
     - +5.6
   * - flat
     - setup SS, flow's against sign-off's parasitics
     - -8.6
     - 4.2
     - -13.2
     - -0.5

The feedthrough outputs are the one port group that we do compare. Their
bound is a set_max_delay that ignores clock latency, and there the plain session
reads a_out[80] at +1.1 ps against sign-off's +2.2 ps. The row covers the
worst 200 of the tile's 471 pass-through outputs.

The flow reads the tile's setup 10 ps worse than sign-off on average, but
its pass-throughs 3.2 ps better, and up to 6.5 ps (a_out[80] reads +7.5 ps
in the flow). On the top's register D pins it is 5.4 ps worse (at most -0.3 ps), but it
reads the drain's capture clock gate enables up to 9.8 ps and
u_tile_r0_c3/scan_in[1] 7.7 ps better than sign-off. At FF the top's flow
reads the b_data port registers up to 5.6 ps better.

The flat check's worst lane path agrees with this. With the flow's
parasitics it reads +7.6 ps at 833 ps and -56.4 ps at 769 ps. With
sign-off's parasitics it reads +19.1 ps at 833 ps, the hand-off's flat
figure exactly, and -44.9 ps at 769 ps. The offset is 11.5 ps at both
periods. Note that ``make flat-timing`` takes sign-off's output only when
CHECK_TILE_SIGNOFF and CHECK_TOP_SIGNOFF name it. By default it reads the
flow's 6_final.spef of both levels, one extraction for both corners, which
is what release 1.5's +7.6 ps was read with.

We propose these targets for the flow's own final timing, each as 5 ps
plus the largest optimistic offset seen, rounded up:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup target (ps)
     - Hold target (ps)
     - Reason
   * - tile, registers
     - +6
     - +7
     - offsets up to +0.7 (setup) and +1.9 (hold)
   * - tile, feedthrough outputs
     - +12
     -
     - setup offsets up to +6.5
   * - top, register D pins
     - +5
     - +11
     - setup offsets at most -0.3; hold up to +5.6 at b_data port registers
   * - top, clock gate enables and tile scan pins
     - +15
     - +11
     - setup offsets up to +9.8

The plain session reads setup up to 1.1 ps below sign-off, so these targets err
on the safe side. Because the tile's flow is pessimistic by 10 ps on
average, a +6 ps target leaves most tile endpoints near +16 ps in
sign-off. The flow's hold repair margins (HOLD_SLACK_MARGIN of 10 ps in
the tile and 12 ps in the top) are above the hold targets.

Stall and broadcast at 769 ps
-----------------------------

From build/checks/flat_stall_report_SS.txt (flow's parasitics)::

    worst slack -2.5 ps, latest T0 input 409.7 ps, slowest feedthrough 68.8 ps
    FAIL stall report SS: negative slack -2.5 ps
    sequencer and buffers to launch           -2.5      56.2  g_west[3].u_a_slice.launch_data[127]$_DFF_P_/D
    res_credit to port register                8.1     131.8  u_sequencer.credit_port$_SDFF_PP0_/D

* The latest T0 input arrives at 409.7 ps (u_tile_r2_c3, a_in[25]), which
  leaves 51.3 ps of the 461 ps budget.
* The slowest feedthrough takes 68.8 ps (u_tile_r0_c0, b_in[13]), which
  leaves 13.2 ps of the 82 ps budget.
* At FF the figures are 237.7 ps and 44.3 ps, and the worst segment is
  +9.6 ps.

The arrivals are the same as at 833 ps, so only the budgets moved. The
-2.5 ps segment is the global advance from u_a_control.empty to the A
launch registers (61.5 ps at 833 ps). Sign-off's parasitics read the same
class at +1.1 ps on the top.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Reading
     - 833 ps (release 1.5)
     - 769 ps
   * - tile sign-off, register setup
     - +20.1
     - -43.9
   * - tile sign-off, feedthrough setup
     - +6.0
     - +2.2
   * - tile sign-off, hold FF
     - +10.2
     - +10.2
   * - top sign-off, setup
     - +43.9
     - -6.8
   * - top sign-off, tile minimum period
     - +19.0
     - -45.0
   * - top sign-off, hold FF
     - +10.4
     - +10.4
   * - tile flow, setup / hold
     - +7.6 / +5.3
     - -56.4 / +5.8
   * - top flow, setup / hold FF
     - +39.4 / +11.9
     - -20.4 / +11.9
   * - flat check, setup / hold FF
     - +7.6 / +9.6
     - -56.4 / +9.6
   * - flat with sign-off's parasitics, setup / hold FF
     - +19.1 / +3.7
     - -44.9 / +3.7
   * - stall report, worst segment
     - +61.5
     - -2.5

Cause and fix
-------------

The layouts were closed at 833 ps with 20 ps of register margin in the
tile, so a 64 ps shorter period leaves the lane stages short by up to
45 ps in sign-off and 56 ps in the flow. Every lane stage fails, led by
the L3 adder with its leading-zero count, then P1 and L1. Closing the
tile needs faster lane logic, the L3 adder first. The five LVT cells on
its worst path are candidates for SLVT, but we have not checked how much
of the 45 ps a swap would give. The top needs the sequencer's
block_closed cone out of RVT (and the drain select, which has 0 to 1 ps),
and in the flow's own reading 2.5 ps more on the advance paths.

What was run
------------

* ``signoff run --only timing`` of both levels at 4 threads (about 4.5 and
  8 minutes). Only the slack check fails at either level.
* ``make flat-timing flat-stall-report`` on the flow's parasitics, and the
  same flat timing with sign-off's parasitics at 769 ps and at 833 ps.
* The flow's final report of both levels at 769 ps. The tile's report
  script reads its SDC ahead of the wires and sets no built tree, which
  with ``constraints/mxu_tile.sdc`` would time ideal clocks, so
  ``checks/flow_final_timing.tcl`` marks the tree built and reads the SPEF
  ahead of the SDC, as the tile's hold repair does. Run with the stage's
  SDC at 833 ps it gives the release's +7.6 / +5.3 ps exactly, and the
  top's at 833 ps gives its +39.4 / +11.9 ps.
* Plain one-corner sessions on sign-off's netlist and parasitics (SS setup,
  FF hold) for the endpoint lists, and flat endpoint lists of both flat
  readings. ``make timing-read`` reproduces every table of this record
  from run 034's build, and fails on a missing or truncated SPEF.
* The tile's slow view written again at 769 ps and 833 ps.

What was not run or not checked
-------------------------------

* The TT corner and shift mode beyond sign-off's own items.
* Correlation on output ports, for the reason given above.
* The flat hold of +3.7 ps at FF with sign-off's parasitics
  (b_data[21] to g_north[0].u_b_slice.port_data[21]) against +10.4 ps in
  the top's sign-off on the same path. It is the same at 833 ps. We take it
  for the flat session's port reference, which averages the tiles'
  registers too, but have not proved it. In the flat session the top's
  launch-to-tile bounds find no endpoint (the tile pins are hierarchical),
  so those paths are timed there as ordinary register paths.
* No repair was tried.
