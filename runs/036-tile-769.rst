036 Tile: closing 769 ps in release 1.5's outline
=================================================

Release 1.5's tile reads -43.9 ps at 769 ps in sign-off, led by the L3
adder, then P1 and L1 (run 035). The outline, pins and utilization window
of 57.0% to 58.0% stay, so every picosecond bought with area has to fit in
the 38 um2 between release 1.5's 3,187.6 um2 and the top of the window.
Threshold costs no area, so we let repair take SLVT and asked how much
sizing and buffering the flow still adds, build by build. Each build went
to GDS (about 1.5 minutes at 4 threads). We read the flow's final report of
every build and sign-off's timing group on the builds that decided
something.

Builds
------

Setup is the flow's at SS on its own extraction. The flow's feedthrough
column is read against a bound shortened by the flow margin, where one was
set. Sign-off's setup is the worst endpoint at SS, hold the worst at FF.

.. list-table::
   :header-rows: 1

   * - build
     - synthesis period
     - pass-through buffers
     - flow margin
     - utilization
     - SLVT
     - flow lanes / feedthrough
     - sign-off setup / hold
   * - 1
     - 769 ps
     - repair
     - none
     - 59.2%
     - 15.2%
     - +8.4 / +14.8
     -
   * - 2
     - 833 ps
     - repair
     - none
     - 57.5%
     - 19.0%
     - +3.5 / +9.7
     - +5.1 (a_in[72]) / +10.7
   * - 3
     - 800 ps
     - repair
     - none
     - 58.0%
     - 18.4%
     - +14.1 (worst of both)
     - +5.5 (drain_in[90]) / +10.1
   * - 4
     - 800 ps
     - repair
     - 10 ps
     - 57.8%
     - 16.8%
     - +8.0 / +5.1
     - +3.8 (drain_in[41]) / +8.3
   * - 5
     - 800 ps
     - exit BUFx6f
     - 10 ps
     - 58.2%
     - 15.9%
     - +1.8 / +10.3
     -
   * - 6
     - 833 ps
     - exit BUFx6f
     - 10 ps
     - 58.3%
     - 18.7%
     - +4.3 / +7.6
     -
   * - 7
     - 833 ps
     - exit BUFx4f
     - 20 ps
     - 57.5%
     - 16.7%
     - +1.0 / -3.4
     - +4.6 (ctl_in[12]) / +9.5
   * - 8
     - 833 ps
     - repair
     - 20 ps
     - 57.4%
     - 17.9%
     - +0.4 / -6.4
     - +3.5 (drain_in[135]) / +11.3
   * - 9
     - 833 ps
     - both BUFx6f
     - 10 ps
     - 57.8%
     - 18.2%
     - +1.3 / +8.6
     - +5.8 (a_in[64]) / +11.0
   * - 10
     - 833 ps
     - both BUFx6f
     - 10 ps
     - 57.9%
     - 18.2%
     - -0.2 / +11.4
     - +8.5 (L3) / +10.8

Builds 2 to 9 have the launch share of 215 ps and feedthroughs of 82 ps,
build 10 the launch share of 200 ps and feedthroughs of 87 ps. Builds
with a lower leakage price in synthesis (0.01 against 0.04) at 769, 800
and 833 ps came out at 59.8%, 59.3% and 58.0%, and a lower setup floor of
the power recovery (8 ps) or hold margin (8 ps) on build 10 moved its
area by under 2 um2, so none of these is kept.

Findings
--------

Mapped for the grade's own period, synthesis gives 2,653.5 um2 (833 ps:
2,575.1 um2), and the routed tile 3,294 um2, 70 um2 over the window. L1
alone grew 72 um2 when mapped for 800 ps. Mapped for 833 ps, the lane
stages come out as in release 1.5 and repair takes them to 769 ps by
threshold: the tile's SLVT share rises from 13.9% to about 18%, mostly on
L3 and the port buffers.

The pass-throughs, not the lanes, bind in sign-off. Their worst paths are
two buffers and a 64 um wire on M6, 68 to 72 ps pin to pin. Two effects
take their margin. Sign-off's reference register sits 5 to 6 ps above the
mean arrival that the constraints add to the bound, and the flow reads
these paths 10 to 12 ps faster than sign-off (builds 4, 7 and 8: the flow
showed +15.1, +16.6 and +13.6 ps against the unshortened bound where
sign-off read +3.8, +4.6 and +3.5 ps). With a margin in the flow alone,
repair and power recovery still left entries of BUFx4f and exits of BUFx3
on some of them. The exit's own size moves a path by about 4 ps (BUFx4f
45.8 ps, BUFx6f 42.0 ps with the wire), the entry's by about 4 ps more.

Fix
---

* Synthesis maps the tile for 833 ps (``TILE_SYNTH_PERIOD``), and repair
  closes 769 ps with SLVT.
* Both port buffers of every pass-through are a fixed BUFx6f in SLVT,
  dont_touch (``TILE_PORT_THROUGH_CELL``), and the flow's feedthrough
  bound is 10 ps shorter than sign-off's (``TILE_FEEDTHROUGH_MARGIN``, set
  only in the flow's configuration).
* The launch share of the T0 budget is 200 ps instead of 215 ps, since the
  top's launch paths had 43.9 ps to spare, which gives each feedthrough
  87 ps.

Build 10 is the tile of this release: 3,218.2 um2 of cells and taps,
57.87% of the core, sign-off setup +8.5 ps at SS on L3 and hold +10.8 ps
at FF, the pass-throughs at +8.9 ps or more.

What was not checked
--------------------

* The builds differ by 25 to 45 um2 for changes that should move a few,
  so one build per setting does not rank settings closer than that. The
  kept setting sits 0.13 points under the top of the window.
* The lanes read 8 to 10 ps better in sign-off than in the flow, so the
  flow's -0.2 ps on build 10 is sign-off's +8.5 ps. The flat checks of
  the release therefore read sign-off's parasitics (run 038).
