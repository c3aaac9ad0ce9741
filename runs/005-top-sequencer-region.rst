005 Top placement and the sequencer region
==========================================

We placed the top with the tile's placed views (LEF, SS and FF Liberty, a
tile 80.158 um square with 3,345 um2 of cells) through ``make top-synth
top-floorplan top-place`` on 6 threads, about a minute from RTL to
placement. Synthesis gave 12,216 cells, 16 of them tiles, with 6,240
registers and 2,316 um2 of the top's own. The die is 368.3 um by 357.3 um, the channels are 6.48 to
6.53 um after the tiles snap to the tracks, and the strips are 10 um (west),
9 um (north), 16 um (east) and 6 um (south).

Left to itself, the placer put the sequencer amid the array, at about
(113, 114) um in the channels, and the configuration receiver in the south
strip beside the ring node. The pops, the apply decision and the control
bundle then crossed half the die twice::

    Startpoint: u_config_receiver.acknowledge$_DFFE_PP_
    Endpoint: u_b_control.read_pointer$_DFF_P_
      2   2.0  38.7  64.5   64.5 ^ u_config_receiver.acknowledge$_DFFE_PP_/QN
      1  12.5  63.1  66.4  839.4 v load_slew5209/Y (BUFx2_ASAP7_75t_L)
                         -175.3   slack (VIOLATED)

The fix is a placement region in the northwest corner, with arms 30 um down
the west strip and along the north strip, that holds the sequencer, both
ingress controls and the receiver. Three more things were needed:

- Core reset branches 0 to 3 gate the advance in the same cycle, so their
  registers go into the region as well. Without them the branch register of
  the sequencer was placed away from the corner and missed by 153 ps into
  the control launch of tile row 3. An earlier placement with the same
  region and a 9 um west strip had met timing with that register outside
  it, so the result hung on where the placer happened to put one flop.
- The ``res_credit`` port register stays in the region too (finding R11).
  Let go, it moved towards the pin and its next cycle failed: the credit
  feeds the read decision, whose control bundle must still reach the launch
  register of tile row 3 at the far end of the west strip. At the east end
  of the region's north arm, 329 um from the pin, the input path keeps
  66 ps.
- The channels between tile columns get no rows (a row halo of 3.5 um),
  because a hard blockage there covers end caps, which detailed placement
  refuses.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS at SS (ps)
     - TNS (ps)
     - worst path
   * - no region
     - -175.3
     - -1047
     - receiver to B ingress control
   * - region, reset branches outside
     - -153.0
     - -850
     - reset branch 0 to control launch, tile row 3
   * - region, credit register outside
     - -30.8
     - -31
     - credit register to control launch, tile row 3
   * - region with both
     - +46.1
     - 0
     - chain 17 to ``scan_out[17]``

The first three rows come from an earlier set of tile views (3,169 um2),
with the same strips. The final placement has 16,489 cells and 3,126 um2
(taps aside), 6,240 scan flops and the top's five chains (1,520 to 1,522
core flops each and 154 ring flops). Hold at FF is -0.2 ps before the tree,
on neighbouring scan flops. The strips are filled to 29% (west), 30%
(north), 17% (east) and 6% (south) of their whole area, halos included.

The worst paths that follow are the credit input (+65.9 ps) and the A
ingress control into the B launch gates (+90.1 ps). No failing path is left,
so nothing here points at the RTL.

The broadcast is closer to its budget than the slack shows. The control
bundle reaches tile (3, 3) at 497 ps and A rows reach column 3 at 447 ps,
of which 226 ps go from the launch register to the first tile (an SDFHx1
driving its scan neighbour, a slew buffer and an INVx1). The specification
wants every T0 input by 500 ps, but the constraints do not hold that
budget, and the tile's view still has an ideal clock, so the tile checks
pass with 245 ps to spare. We expect stronger launch drivers once the budget
is constrained or the views carry the tile's tree.

The floorplan check passed on the placed DEF, and failed as it should on a
copy with tile column 3 moved 4 um east and the clock pin moved west::

    FAIL tiles: not a regular 4x4 grid (columns at 11.088 97.776 184.416 275.056, ...)
    FAIL channels: width 10.482 um, allowed 0 to 10.0
    FAIL pins: b_data[384] is not above tile column 3
    FAIL pins: clk is not within 20 um of the southeast corner

The early sign-off run on the placed DEF, with a draft of the configuration,
ended ``SIGNOFF PARTIAL`` (lock, placement, sdc, constrained, exceptions).
The draft adds port entries for the scan ports in func, the drivers of
``clk``, ``rst_n`` and ``scan_en``, and every port in shift, and a typical
view of the tile that we wrote for the run alone. With the committed
configuration the timing checks stop, since the tile has no TT view yet.

Not run: the clock tree, routing, hold repair and the flat report of T0
arrivals. The tile's placed view gives its clock pin a low pulse of 442 ps
at least, over half the period, which the routed tile's views should lift.
