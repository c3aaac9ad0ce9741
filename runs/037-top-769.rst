037 Top at 769 ps: hold buffer census, port hold and scan enable
================================================================

The top was laid out at 769 ps (``constraints/grade.tcl``, d95eb55) on
release 1.5's tile views, which the build rewrites from release 1.5's
routed tile under the new constraints. ``make top-final`` ran with ``-o``
on the tile's verdict, its sign-off stamp and the tile GDS, so the tile
was neither signed off nor rebuilt. A build takes 2.5 to 3 minutes on 4
threads and is deterministic: the same scripts gave the same DEF twice.
Sign-off ran with ``--only timing,clocks,electrical``. Figures name their
trial build (base, exp10, extra4, final).

Baseline
--------

The scripts of d95eb55 at 769 ps, run ``base``:

::

    setup/func/SS  +44.2 ps  scan_in[0] to u_tile_r0_c0
    hold/func/FF   +11.1 ps  u_drain.capture2[144] to u_drain.pair1[74]
    fail min_period/func/SS: -0.045037 ns (at least 0), u_tile_r0_c0/clk; 16 of 16 endpoints miss
    slew/func/SS   0 pins over; worst scan_enable_trunk_1_2/A 0.3135 ns (at most 0.32)

No path of the top fails at either corner, in any class. The one failure
is the minimum period in the tile's own view: release 1.5's tile does not
run at 769 ps, and flat timing at SS shows the same inside the tiles
(-56.4 ps, ``l2_carry_d`` to ``l3_leading_zeros``). The paths expected to
be tight keep tens of ps at SS (sign-off parasitics, a plain session):

.. list-table::
   :header-rows: 1

   * - paths, setup at SS
     - base, ps
     - final, ps
   * - ``res_credit`` to its port register
     - +67.5
     - +82.3
   * - A ports to port registers
     - +72.7
     - +75.7
   * - A port registers onwards
     - +68.9
     - +103.5
   * - sequencer to launch registers
     - +97.2
     - +85.8
   * - A and B control to launch registers
     - +44.8
     - +57.8
   * - launch registers to tile pins (worst of the top)
     - +46.6
     - +49.9

Hold buffer census
------------------

Hold repair names its buffers ``holdN``. ``make top-hold-census``
(``checks/hold_census.tcl``) takes the worst hold path through each one
at FF, first in func and then in shift, and classes it by its ends. The
clock difference is the launch clock less the capture clock after the
common-path credit, on the flow's extracted wires. For a port the launch
is the reference register's early clock plus the minimum input delay,
and for a tile output the tile pin's clock plus the tile's own tree from
its view. The hold requirement and the 8 ps uncertainty come on top.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.5, 833 ps
     - base, 769 ps
     - final
     - clock difference at base, ps
   * - port to port register
     - 3,660
     - 4,047
     - 4,004
     - -33.7 (-48.8 to -10.1)
   * - launch register to tile pin
     - 0
     - 0
     - 0
     - none needed (45.8 ps of hold at the A pins)
   * - tile pin to drain capture
     - 234
     - 159
     - 324
     - -39.7
   * - scan shift
     - 334
     - 310
     - 364
     - -16.6
   * - ring
     - 17
     - 17
     - 24
     - -13.4
   * - other
     - 1,076
     - 1,547
     - 1,337
     - -25.0
   * - all, of placed cells
     - 5,321 of 24,972
     - 6,080 of 25,728
     - 6,053 of 25,642
     -

Other is the port registers' paths into their entries and launch
registers (1,183 at base) and the drain capture to pair registers (364).

The port class pads the budget itself. A port's minimum input delay is
0 ps from the reference register, whose early clock launches the data
with no common-path credit against the port register's late clock. The
early and late derates over the whole latency (about 292 ps at FF) cost
some 29 ps, and the port registers sat only 3.5 ps before the FF mean
on average (base, FF sign-off parasitics).

Clock plan tried and not kept
-----------------------------

We balanced the port branches 24 ps ahead of the mean of the top's own
registers at SS, instead of 14 ps ahead of the tiles' latency, with a
trim pad on each branch. The port class fell, but the port registers'
paths into their entries took about half of it back, and in two pairs of
builds on the same scan enable the total rose:

.. list-table::
   :header-rows: 1

   * - layout
     - port clock as before
     - port clock 24 ps ahead of the mean
   * - scan enable by quadrant
     - 5,060
     - 6,026
   * - the same, group span 149 um
     - 5,005
     - 6,280

Run to run, one layout to the next, the count moves by some 300 buffers.
The change was committed as ``a57317d`` and taken out again in
``3f68b0d``.

Port hold
---------

With the port clock as before and the new scan enable, the ports were
padded to the flow's margin alone and sign-off read them at +3.1 ps
(run ``exp10``, ``b_data[75]`` into ``g_north[0]``), 9 ps under the margin.
The routed repair's session times the clock on its own extraction at
about half its final latency (a mean arrival at FF of 145 ps against
292 ps; the same database with its extraction written and read back as
SPEF gives 292 ps), so only the repair after the tree, on estimated
wires, pads the ports. The flow now counts the stream and credit inputs'
minimum delays 6 ps earlier than sign-off (``TOP_PORT_HOLD_EXTRA``). As
extra hold uncertainty on the port registers instead, 4 ps left +4.9 ps at
sign-off (run ``extra4``), and 7 ps also padded the scan shift into the port
registers (7,485 buffers).

Scan enable
-----------

Each quadrant of the die gets its own trunk levels up to a driver at its
corner by the die centre. A centre buffer just below the middle takes the
four drivers and a root buffer beside the port the centre.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - worst slew at SS (sign-off)
     - 313.5 ps, ``scan_enable_trunk_1_2/A``
     - 161.4 ps, ``scan_enable_trunk_ne_0_5/A``
   * - widest net across / up, um (quadrant 177.4 / 171.7)
     - 261.1 / 330.8 (release 1.5)
     - 129.6 (``scan_enable_trunk_se_1_0_net``) / 167.7 (``scan_enable_root_net``)

A quadrant driver that took its quadrant's group drivers and tile pins
directly ran 600 um of thin metal and reached 1,075 ps, so the trunk
levels stay.

Final
-----

Build ``final`` on release 1.5's tile views, the scripts of ``3f68b0d``
(DEF d59684b3, built twice to the same bytes):

::

    setup/func/SS  +50.0 ps  g_north[0].u_b_slice.launch_data[22] to u_tile_r0_c0/b_in[22]
    hold/func/FF   +11.0 ps  g_west[3].u_a_slice.port_data[26] to g_west[3].u_a_slice.entry1[33]/SI
    port_skew/func/SS/clk 0.036624 ns (at most 0.03845), g_west[1].u_a_slice.port_data[58]
    slew/func/SS   0 pins over; worst scan_enable_trunk_ne_0_5/A 0.1614 ns (at most 0.32)
    fail min_period/func/SS: -0.045037 ns (at least 0), u_tile_r0_c0/clk; 16 of 16 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - setup at SS / hold at FF (sign-off)
     - +44.2 / +11.1 ps
     - +50.0 / +11.0 ps
   * - top paths failing
     - 0
     - 0
   * - placed cells / hold buffers
     - 25,728 / 6,080
     - 25,642 / 6,053
   * - SLVT share
     - 0.4%
     - 0.5%
   * - flat stall report SS (worst, latest T0, slowest feedthrough)
     - not run
     - +47.9 ps, 404.5 ps, 68.7 ps
   * - flat clock SS (insertion, skew)
     - not run
     - 510.5 ps, 65.0 ps

Both routing stages end at 0 violations (route counts: routing 2 passes,
routed hold repair 9). ``make top-check`` passed. Flat timing passed at FF
(hold +9.9 ps) and failed at SS inside the tiles only (-56.4 ps).

On the 769 ps tile
------------------

The same scripts on the tile of run 036 (build 10) gave the top of run 038:
setup at SS +31.3 ps and hold at FF +12.1 ps in the flow's own timing,
25,962 placed cells, of them 6,461 hold buffers, and the scan enable's
worst slew 111.4 ps in the flow with its widest net 138.7 um by 164.4 um.
Run 038 gives sign-off's figures.

Open and unchecked
------------------

- The largest class, port to port register, is not taken back. Its cause
  is the port budget's minimum delay of 0 ps from the mean with the full
  latency derated early and late; the one clock-plan change that took
  buffers off it moved as many onto the paths behind the port registers.
- The earliest port register stands 36.6 ps before the mean at SS, 1.9 ps
  inside sign-off's window; the branches still land up to half a pad
  from their target.
- The trial builds ran no drc, ir, power or other sign-off groups; run
  038 runs them all on the 769 ps tile.
- The census runs on the flow's parasitics, not sign-off's.
