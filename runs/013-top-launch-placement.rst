013 Control launch registers placed beside their tiles
======================================================

The stall report of run 011 gave the control bundle at tile (3, 3) 547.2 ps
after the launching edge at SS, against the specification's 500 ps T0
budget::

    u_tile_r3_c3        547.2  ctl_in[2]                    57.9  a_in[78]

Each launch net has exactly one load in the netlist, the first tile's pin
(and the next scan input). The loads came from the layout: the placer put
the row launch registers next to their inputs, which come from the
sequencer in the northwest corner, rather than next to their only output.
Bit 2 of row 3 stood at y = 282 um, 275 um north of its tile's pin, and
reached it through six BUFx2 repeaters that repair had added for slew.
Bit 20 of row 0 stood in the north strip, 40 um east of the corner. The
top's constraints did not bound the segment, so repair only fixed slew.

Fixes, in one run:

- The constraints carry the specification's 215 ps from a launch register
  to the first tile's pin (500 ps less three feedthroughs of 95 ps) as
  ``set_max_delay -ignore_clock_latency`` on the control, A and B launch
  registers. On the layout of run 011 this bound failed on three control
  bits, by up to 84 ps, and passed on every A (+16.7 ps) and B (+83.3 ps)
  pin.
- Each row's 23 control launch registers are held in a region of the west
  strip level with the tile's ``ctl_in`` and ``rst_in`` pins, 3.7 um tall.
- The sequencer region loses its arm down the west strip. The legalizer
  keeps other cells out of a region, and that arm had pushed 200 of the 515
  A registers of tile row 0 round the corner into the north strip (see run
  014 for what that did to the clock).
- Each gated register more than 60 um from the median of its gate's
  registers is moved there after global placement, with its input mux. Four
  A registers of rows 2 and 3 had been left at y = 285 um.

A first attempt also held each A ingress slice in a region of its own. The
legalizer then pushed the clock buffers and repair cells out of the whole
west strip, and the tree step ended 2.4 ns short. It was dropped.

.. list-table:: Flat stall report at SS, before (run 011) and after (layout of commit 6a612dd)
   :header-rows: 1

   * - figure
     - before
     - after
   * - latest T0 input (ps)
     - 547.2, tile (3, 3) ``ctl_in[2]``
     - 355.4, tile (3, 0) ``b_in[57]``
   * - control bundle at tile (3, 3)
     - 547.2
     - under 343.3 (not the latest port)
   * - slowest feedthrough (ps)
     - 67
     - 65.1
   * - worst slack, SS / FF (ps)
     - +17.8 / +3.1
     - +32.8 / +9.7
   * - sequencer and buffers to launch, setup (ps)
     - +133.0
     - +141.7

Every launch net of bit 2 now has three pins and its register stands within
3 um of the pin's height (rows 0 to 3 at y = 321.0, 236.2, 151.2 and
66.2 um). Both corners of the stall report pass. The sign-off run's figures
are in run 016.
