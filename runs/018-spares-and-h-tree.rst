018 Spare cells at both levels, the H-tree's balance and the router counts
=========================================================================

Commits ``636ad7f`` to ``7b4453e``. Each level gets groups of spare cells for
metal-only changes (*Mugwort-MXU specification*, section "Spare cells"),
and the top's H-tree is balanced again. Layouts were built with the flow at
8 threads in the working tree, and each figure names the step that made it.

Spare cells
-----------

A flow stage ahead of global placement (``flow/spares.tcl``, called by each
level's ``spares.tcl`` from the hook before the first global placement)
places and fixes groups of 19 cells and ties their inputs low. The placer
then works round them, and no repair touches them. Two first attempts
failed in the flow and were mended before any layout was judged:

- The database refuses to join a pin of a dont_touch cell or net, so the
  cells and tie nets become dont_touch only after every pin, supplies
  included, is joined.
- The tile's chain stitching follows each register's QN net, so a spare
  register needs a QN net of its own.

.. list-table:: Spares in the routed layouts (``make spares-check``)
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - share of the cells without taps
     - area
     - utilization with / without spares
   * - tile
     - 16
     - 304
     - 1.41% of 21,501
     - 39.2 um2
     - 58.95% / 58.27%
   * - top
     - 20
     - 380
     - 1.32% of 28,697
     - 49.0 um2
     - 16.79% / 16.61% (of the core less the tiles)

Utilization here counts every cell but fill, tap cells included, over the
core less the tiles. The flow's own report gives the tile 58.9%.

The tile's outline is unchanged (die 6,164.6 um2 against the goal of
6,165 um2). The whole tile sign-off run on this layout (``make
tile-signoff``, 8 threads, against the recorded figures of release 1.0)
passed:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   figures: ... cell_area_um2=3395.7 ... power_mw=14.205 ... setup_slack_ns=0.010142 hold_slack_ns=0.006103 ...
   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Against release 1.0 that is setup +10.1 ps (was +11.2), hold +6.1 ps (was
+5.3), 3,395.7 um2 of cells (was 3,335.5) and 14.21 mW (was 13.99). The
structure, equivalence and rtl checks took the spares as they are, with no
entry in the configuration.

``checks/spares.tcl`` checks the plan on a database: groups and mix, fixed
and dont_touch, tied inputs, unloaded outputs, registers on the clock tree
and on a chain. It failed on the tile's floorplan, which has no spares
(``FAIL 0 spare groups, the plan has 16``), and passes on both routed
layouts. Both levels' shift runs pass with the spare registers in the
chains: tile chains of 1,007 and 1,008 registers, the top's core chains of
1,530 and 1,532.

Trial of a metal-only change
----------------------------

``flow/spare_trial.tcl`` wires, on a copy of each routed database, every
spare output to an input of the next cell of its group (the last to the
first register's D), destroys the tie nets' wires that lost a pin, and
routes again with incremental global routing and detailed routing. The
tie nets already reach every spare input.

- Tile: 240 new nets and 32 tie nets. The router ended at 0 in its first pass,
  and its own rule and wiring checks found nothing.
- Top: 300 new nets and 40 tie nets routed clean in the router's first
  iterations (2, then 0), but its check at the end of the pass found 206
  opens on port nets near the die's edge (``a_data``, ``b_data``,
  ``res_data``, ``scan_in``), which no edit had touched. A run with one
  group showed that only groups near the edge's port pins bring this on
  (group 15, 9 um from the east edge, stayed clean, and group 8, 5.7 um from
  the north edge, opened 24 ``b_data`` nets). Routing again without
  destroying anything did not converge (206, 108, 244), and neither did
  holding the port nets dont_touch (69) or routing them first (213). The
  flow's own hold repair met the same thing in release 1.0: its log says
  that the route left 193 more violations and that it put 11 cells back as
  they were (excerpts in ``tools/logs/018-spare-trial-top.txt``).
  Destroying the wires of every net that the check names and routing them
  again closed in five passes (213, 166, 55, 2, 0), and the rule and wiring
  checks then find nothing. The trial now does
  that, up to eight passes, and a metal-only change at the top has to do
  the same.
- On release 1.0's tile, which has no spares, the trial fails (``new nets
  0``).

The H-tree's balance
--------------------

Run 017 clocked the tile pins of tile rows 0 and 1 about 30 ps after those
of rows 2 and 3. The arrivals along the tree at SS on that layout showed two
causes:

- The trunk's last buffer, in the south strip, drove both spines directly:
  the southern spine 85 um along that wire and the northern one 255 um. Its
  input came 30 ps later at the northern spine (173.3 against 203.5 ps),
  and the pads that balance the tiles against the strips sat on each spine.
- The row buffers were placed movable in channels that repair buffers had
  filled, and the legalizer pushed them 18 to 27 um off the centre, and the
  pair buffers of tile row 2 50 um off their tile pins (42.2 and 319.9 um
  against 93 and 265 um).

The trunk now ends at a centre buffer at the middle of the tile clock pins,
which feeds both spines, and every buffer of the H-tree is fixed where the
tree puts it, on the nearest site that no fixed cell holds, and the
legalizer moves other cells out of the way. One step remains by
construction: a spine stands in the channel of the nearer of its two rows,
so the further row's buffer hangs 85 um of wire further on.

.. list-table:: Flat clock report (``make clock-report``)
   :header-rows: 1

   * - layout
     - tile clock pins, SS
     - insertion / skew, SS
     - insertion / skew, FF
   * - run 017 (release 1.0)
     - 287.4 to 326.9 ps (39.5)
     - 517.4 / 65.5 ps
     - 341.7 / 47.1 ps
   * - centre buffer and fixed tree, release tile's views
     - 286.4 to 299.1 ps (12.7)
     - 495.6 / 55.7 ps
     - 330.5 / 43.7 ps
   * - the same and a buffer ahead of each nearer row
     - 297.9 to 310.9 ps (13.0)
     - 498.7 / 49.2 ps
     - not run
   * - final: centre buffer, fixed tree, the new tile, spare registers on
       their strip's branch
     - 285.5 to 302.1 ps (16.6)
     - 492.3 / 48.0 ps
     - 327.6 / 40.0 ps

The delay buffer, the least delay the library offers (about 22 ps at SS),
turned the nearer rows from 12 ps early to 10 ps late and was not kept.
In the final layout the further rows (tile rows 1 and 3) see the clock
about 13 ps after the nearer ones. With the mixed derates (for
information) the skew is 105.4 ps against 122.8 ps in run 017.

Spare registers on the tree
---------------------------

The tree gave each band of a strip with registers a branch of its own, so
bands that held only spare registers became eight two-register branches
behind chains of up to six pad buffers. At FF their clock came about 15 ps
later than the balance at SS foresaw, and ``signoff run --only slack``
gave the top +1.6 ps of hold at FF on a chain stage into
``spare_g11_reg_1`` (the flow itself read +15.8 ps there). The spare
registers now join the register branch of their strip whose band is
nearest. Sign-off hold at FF is then +5.6 ps (on
``u_tile_r2_c3/drain_out[229]`` into the drain's capture registers) and
setup at SS +79.0 ps, against +7.1 and +109.5 ps in release 1.0 and
+104.5 ps in the build just before (spare registers on branches of their
own). The worst setup path is now the drain chain from tile (0, 0) through
the three tiles east of it into ``u_drain.capture0[46]``, with eight repair
buffers between the tiles. Both builds balanced the capture gate's branch
to the same target (460 ps at SS, the tiles' branch). The build before was
made again from commit ``1d6d341`` in a scratch folder (the same DEF flow,
the release tile's views) and the path timed in both with the flow's
parasitics at SS: the launch and capture clocks differ by under 7 ps, and
the data path is 110 ps longer in the final build (1,121.3 against
1,010.8 ps), where timing repair buffered the wires between the tiles with
pairs of LVT BUFx2 (31 to 39 ps each) instead of SLVT BUFx3 and BUFx4f (24
to 32 ps). Repair does not revisit a path that meets timing, and in the
build before this one had 189.9 ps of flow slack. The margin stays at 9.5%
of the period.

Other own checks on the final layout (working tree at ``7b4453e``, flow
results, not sign-off's extraction): flat timing SS setup +11.5 ps, FF hold
+6.2 ps. Stall report SS +34.9 ps and FF +12.1 ps, latest T0 input
336.6 ps, slowest feedthrough 66.8 ps. Scan shift through all 21 chains
passes.

Router counts
-------------

``tools/route_counts.py`` prints each detailed-routing pass of a stage with
its count after each iteration. On the logs of run 017:

.. code-block:: text

   tile-route: 1 detailed routing pass(es), ends at 0
     pass 1: 1451 -> 319 -> 118 -> 30 -> 11 -> 0 -> 0 -> 0 after 8 iteration(s)
   top-route: 2 detailed routing pass(es), ends at 0
     pass 1: 3156 -> 440 -> 243 -> 105 -> 37 -> 0 -> 0 -> 0 -> 0 after 9 iteration(s)
     pass 2: 0 after 1 iteration(s)
   top-eco: 12 detailed routing pass(es), ends at 0
     ...
     pass 12: 0 -> 0 -> 0 -> 0 -> 10 -> 0 after 6 iteration(s)

Run 017's record said that the routed repair left 10 router violations in
its last round. The 10 was the count after one iteration inside the hold
repair's last pass. The pass itself ended at 0, as did every routing stage
of both levels, and sign-off's ``router_violations`` was 0 at both. The
record is corrected in its own text. ``make route-counts`` now runs after
every ``make signoff``.
