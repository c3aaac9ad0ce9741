Mugwort-MXU release notes
=========================

Every release of Mugwort-MXU is one commit at which both levels, the tile
(``mxu_tile``) and the control top (``mxu_top``), passed their whole
sign-off run. The release run is ``make signoff`` on a clean checkout of
that commit with ``build/`` linked to an empty folder, followed by ``make
handoff``. Only the sign-off command's verdict SIGNOFF PASS counts as
signed off. The figures of each release below come from its release run,
whose record is in ``runs/``.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - RTL from
     - release run
     - what it changed
   * - 1.6
     - ``097d1b4``
     - ``fccecca``
     - 042
     - the 1.3 GHz grade (769 ps) in release 1.5's outlines, the same
       function
   * - 1.5
     - ``af2c021``
     - ``fccecca``
     - 034
     - the tile's outline sized again for 57% to 58%, the top laid out
       anew on it
   * - 1.4
     - ``dc8426d``
     - ``fccecca``
     - 030 (029 at ``cbd74f5``)
     - the tile laid out again for area, release 1.3's top kept with a
       second routed hold repair
   * - 1.3
     - ``760b55d``
     - ``fccecca``
     - 025
     - both levels laid out again for power
   * - 1.2
     - ``40a5995``
     - ``fccecca``
     - 021
     - two functions of the top changed in metal alone
   * - 1.1
     - ``7b4453e``
     - ``b28f65b``
     - 019
     - spare cells at both levels, the H-tree balanced again
   * - 1.0
     - ``63f9ed1``
     - ``b28f65b``
     - 017
     - first release

The RTL of each release is the last commit that changed ``rtl/`` before
it. ``b28f65b`` has the function of ``6fbcd0a``, the first freeze, with one
comment changed. ``fccecca`` adds the credit drop at a count of eight and
REVISION, and releases 1.3 to 1.6 changed no RTL.

In releases 1.0 to 1.3 the sign-off configurations name no committed view
to compare with a rebuilt one and no fault, so ``rebuilt`` and ``faults``
had nothing to judge at either level. ``antenna`` (both levels) and
``macros`` and ``levels`` (tile) were not applicable for the reasons given
under release 1.4. Each section gives the other checks that sign-off gave
as not applicable.

Release 1.6
-----------

Release 1.6 is a faster speed grade of release 1.5: the same RTL, ports,
pins, edges, outlines and REVISION (0x0102), signed off at a core period
of 769 ps (1.3 GHz), with the same layout timed again at 833 ps for the
1.2 GHz grade. The testbench and its cases are unchanged. Its figures come
from run 042 at commit ``097d1b4``, ``make signoff`` on a clean checkout
followed by ``make signoff-833`` for the 1.2 GHz grade and ``make
handoff``. Run 039, the first release run at ``3d8b749``, built the same
layouts; its 1.2 GHz run (run 040) had counted sixteen tiles at 769 ps
into the unit's power at 833 ps (227.31 mW), which ``097d1b4`` fixes
(design review R51). Release 1.5's layouts read -43.9 ps in the tile and
-6.8 ps in the top at 769 ps (run 035).

What changed:

- The speed grade is one value, ``constraints/grade.tcl``, which sets the
  period and the budgets that follow it in both levels' constraints, the
  stall report and the stages' stamps. It stops a run on a period that is
  not a whole number of ps.
- The budgets at 769 ps: T0 arrival 461 ps, launch share 200 ps (215 ps
  before), feedthrough 87 ps (95 ps), drain register to pin 200 ps, port
  registers within 38.5 ps of the mean (*Mugwort-MXU specification*,
  section "Budgets").
- The tile is mapped for 833 ps and closes 769 ps by threshold: its SLVT
  share rises from 13.9% to 18.9%, and its utilization from 57.32% to
  57.87%. Mapped for 769 ps it came out at 59.2% (run 036). Of the
  tile's 4,258 SLVT cells, 1,428 are in L3 and 1,026 are port buffers;
  1,319 were made SLVT by synthesis, 2,114 at placement and 818 at the
  tree stage (``runs/042-area-tile-1.6.txt``, by function and by the
  step that set the threshold). The top holds 158 SLVT cells (0.6%).
- Both port buffers of every pass-through are fixed BUFx6f cells in SLVT,
  and the flow's feedthrough bound is 10 ps shorter than sign-off's, since
  the flow reads the pass-throughs faster and repair had left the slowest
  at +3.5 ps (run 036).
- The flat checks read sign-off's parasitics; the flow's extraction read
  the tile's lane paths 11.5 ps slower (run 035).
- The top keeps its clock plan. Its port hold is counted 6 ps earlier than
  sign-off's, and its scan enable tree gives each quadrant its own trunk,
  so that no net spans more than a quadrant (worst slew 161 ps at SS, 279
  ps before). The hold buffer census by path class is ``make
  top-hold-census`` (run 037).
- The power workload runs at the grade's period, and the targets hold the
  unit to 231.0 mW at 833 ps, the same energy a cycle at any period. The
  spare trial routes a change again whole when the router's passes do not
  close it (run 038).
- The top's configuration names the tile's run whose power each tile
  counts with (``tile_report``); the 1.2 GHz run names the tile's run at
  833 ps, and the targets fail when the tiles' share of the unit's power
  is not sixteen copies of the tile's run at the top's period (runs 040
  to 042).

Power at TT on the workload, release 1.5 at 833 ps against release 1.6 at
833 ps and at 769 ps (``checks/power_breakdown.py``, which ``make
power-breakdown`` runs, on run 034 and on run 042's runs at 833 ps and
769 ps).
At one period the new layout costs 0.26 mW a tile, 4.2 mW a unit, and the
shorter period the rest.

.. list-table::
   :header-rows: 1

   * - tile, by function
     - 1.5, 833 ps
     - 1.6, 833 ps
     - 1.6, 769 ps
   * - lane stages and accumulators
     - 8.787
     - 8.941
     - 9.633
   * - clock tree
     - 1.806
     - 1.841
     - 1.991
   * - pass-throughs and port buffers
     - 0.596
     - 0.668
     - 0.717
   * - T0 input registers
     - 0.653
     - 0.656
     - 0.708
   * - hold buffers
     - 0.123
     - 0.115
     - 0.124
   * - clock gates, drain, spares
     - 0.138
     - 0.137
     - 0.148
   * - tile, total (leakage)
     - 12.103 (0.039)
     - 12.359 (0.052)
     - 13.323 (0.052)
   * - unit (top's own)
     - 207.70 (14.05)
     - 211.88 (14.14)
     - 228.42 (15.26)

By class, the new layout's 0.26 mW a tile at one period is threshold and
sizing on the lane stages (0.15 mW, SLVT 4,258 cells against 3,112),
sizing of the pass-through buffers (0.07 mW) and the clock tree
(0.04 mW), against 0.01 mW less in hold buffers. The top's own power at
833 ps rose from 14.05 to 14.14 mW.

Figures against release 1.5, both timed at their own sign-off period
(release 1.5 at 833 ps, run 034; release 1.6 at 769 ps, run 042):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5, 833 ps
     - release 1.6, 769 ps
   * - tile setup at SS / hold at FF
     - +6.0 / +10.2 ps
     - +8.5 / +10.8 ps
   * - top setup at SS / hold at FF
     - +43.9 / +10.4 ps
     - +42.7 / +10.5 ps
   * - flat setup at SS / hold at FF
     - +7.6 / +9.6 ps (the flow's parasitics)
     - +8.3 / +10.3 ps (sign-off's parasitics)
   * - stall report SS / FF
     - +43.5 / +9.6 ps
     - +37.5 / +10.3 ps
   * - latest T0 input / slowest feedthrough at SS
     - 409.7 / 68.8 ps (budgets 500 / 95 ps)
     - 404.6 / 71.1 ps (budgets 461 / 87 ps)
   * - flat insertion / skew at SS
     - 508.0 / 58.8 ps
     - 514.1 / 61.2 ps
   * - port registers from the mean at SS
     - 31.4 ps (at most 41.65 ps)
     - 32.2 ps (at most 38.45 ps)
   * - IR drop, tile / top / together
     - 0.27% / 1.06% / 1.33%
     - 0.36% / 1.17% / 1.53%
   * - SLVT share, tile / top
     - 13.9% / 0.4%
     - 18.9% / 0.6%
   * - tile utilization
     - 57.32%
     - 57.87%
   * - placed cells, tile / top
     - 22,335 / 24,972
     - 22,523 / 25,962
   * - top hold buffers
     - 5,321
     - 6,461
   * - unit power at TT
     - 207.70 mW
     - 228.42 mW (211.88 mW at 833 ps)

Margins lost, and why: the stall report's setup at SS (43.5 to 37.5 ps)
and the top's setup (43.9 to 42.7 ps) pay for the 64 ps shorter period on
the top's own paths; flat insertion and skew (+6.1 and +2.4 ps) come with
the top's new tree build and were not analysed further; the IR drop rises
with the current at 769 ps; the SLVT share and the tile's utilization rise
with the threshold and sizing that close 769 ps in the tile; the top's
hold buffers rise by 1,140, most of them in the port class, which the
clock plan does not take back (run 037).

The checks that sign-off gives as not applicable are those of release
1.5: ``frozen`` at both levels (both layouts are new and freeze nothing),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed
layout to compare), ``faults`` (none declared), and at the tile
``macros`` and ``levels`` (no hardened block inside).

Release 1.5
-----------

Release 1.5 is a derivative of release 1.4's function with a new tile
outline, and the top laid out anew on it. The RTL, the ports with their
edges and order, the testbench and its cases are unchanged (REVISION still
reads 0x0102). The tile's outline is sized again for 57% to 58% of the core:
76.788 um by 76.68 um (5,888.1 um2, 4.5% less than release 1.4's 6,164.6
um2), which its cells fill to 57.32%. The top's outline follows from the
tile's abstract, 354.812 um by 343.38 um (121,835.3 um2, 4.0% less than
126,862.4 um2), a saving of 5,027 um2 a unit and 2.6 mm2 over the chip's 512
units. The top is laid out by its own scripts on the new tile, with no
earlier layout as a start. The unit draws 207.7 mW at TT on the workload,
against 210.1 mW in release 1.4, and every floor of the release holds.

Its figures come from run 034 at commit ``af2c021`` (55 minutes on 8
threads). Both levels passed their whole sign-off run (SIGNOFF PASS, the
lock check, the record checks and the top's DRC among the passes), and
every project check passed. The runs without ``--record`` had listed the
figures that moved against release 1.4 (the tile's core and die; the
top's cell area, core, die, setup and wire length), and the runs with it
renewed both rows (runs 032 and 033). The hand-off's manifest marks every
view as changed against release 1.4.

What changed:

- The tile's outline: a core of 1,382 sites by 276 rows (74.628 um by 74.52
  um) inside a margin of 1.08 um, set from seven builds of the flow, two of
  which fell outside the window (run 032). The floorplan check holds the
  routed tile to 57% to 58% as sign-off counts it and its sides to 2%
  (``make tile-check-final``), and fails on release 1.4's outline.
- Pass-through taps. Each pass-through wire carries its two port buffers
  and one tap buffer at the centre of the tile's own load on it, with the
  pin net and the wire dont_touch. ``b_in[72]``'s setup requirement at SS
  stood 96 ps above the B bus's median in release 1.4; now no input stands
  more than 31 ps above its bus's median (``make tile-inputs``, run 032).
- The top is laid out anew. Release 1.3's tile views, the stage that
  rebuilt release 1.3's routed top, the second routed hold repair and
  sign-off's ``[frozen]`` section are gone. Its scan enable is a planned
  tree of leaf buffers, group drivers and a trunk, dont_touch through
  repair (``flow/top/scan_enable.tcl``). Its ports' hold is repaired
  against the FF mean that sign-off takes, not the reference register that
  the flow shares between corners (``flow/top/port_reference.tcl``). Its
  M6 straps centre a pair on every channel between tile rows (run 033).
- The hand-off's flat constraints hold the tiles' spare gates open, as the
  flat clock report does, from one file (``constraints/mxu_flat.sdc``), and
  the hand-off fails on an infinite or over-limit flat clock figure (run
  031).
- Two analysis checks: ``make tile-inputs`` (the tile's input setup
  requirements by bus) and SLVT tables in ``make tile-area``.

Cell area of the tile by function and by origin, release 1.4 (run 028,
whose layout run 030 rebuilt) against release 1.5 (run 034). Placed cells
with spares, taps and fill left out (``runs/028-area-tile-1.4.txt``,
``runs/034-area-tile-1.5.txt``). The taps count among the T0 input
registers, where they carry the inputs' hold padding, so the hold buffers
at the input ports fell from 571 to 12.

.. list-table::
   :header-rows: 1

   * - by function
     - cells, 1.4
     - um2, 1.4
     - cells, 1.5
     - um2, 1.5
   * - lane stage L2
     - 5,777
     - 720.1
     - 5,702
     - 715.7
   * - lane accumulators and shadows
     - 2,245
     - 479.9
     - 2,268
     - 481.7
   * - lane stage P1
     - 3,321
     - 465.2
     - 3,326
     - 466.4
   * - lane stage L1
     - 2,653
     - 398.7
     - 2,631
     - 397.0
   * - lane stage L3
     - 2,989
     - 324.4
     - 3,013
     - 325.9
   * - lane stage P2
     - 2,076
     - 320.4
     - 2,075
     - 320.6
   * - T0 input registers
     - 302
     - 103.3
     - 569
     - 127.7
   * - operand feedthrough and port buffers
     - 883
     - 98.9
     - 1,075
     - 123.2
   * - hold buffers
     - 751
     - 63.3
     - 588
     - 51.1
   * - drain register
     - 414
     - 54.5
     - 412
     - 54.3
   * - clock tree
     - 258
     - 43.2
     - 218
     - 35.7
   * - spare gates and ties
     - 305
     - 32.5
     - 304
     - 32.4
   * - spare registers
     - 32
     - 11.7
     - 32
     - 11.7
   * - clock gates
     - 119
     - 19.6
     - 120
     - 19.7
   * - other registers
     - 2
     - 0.2
     - 2
     - 0.2
   * - total
     - 22,127
     - 3,135.9
     - 22,335
     - 3,163.4

.. list-table::
   :header-rows: 1

   * - by origin
     - cells, 1.4
     - um2, 1.4
     - cells, 1.5
     - um2, 1.5
   * - synthesis
     - 19,131
     - 2,832.8
     - 18,919
     - 2,816.5
   * - port buffers
     - 819
     - 96.1
     - 1,011
     - 120.4
   * - design repair (slew, capacitance, fanout)
     - 705
     - 48.1
     - 956
     - 72.4
   * - setup repair, tree stage
     - 107
     - 7.1
     - 281
     - 21.3
   * - setup repair, global routing
     - 20
     - 1.2
     - 26
     - 1.8
   * - hold repair after the tree
     - 519
     - 46.0
     - 232
     - 20.0
   * - hold repair after power recovery
     - 231
     - 17.2
     - 356
     - 31.1
   * - hold repair on the routed tile
     - 1
     - 0.1
     - 0
     - 0.0
   * - clock tree
     - 258
     - 43.2
     - 218
     - 35.7
   * - spare cells
     - 336
     - 44.1
     - 336
     - 44.1
   * - total
     - 22,127
     - 3,135.9
     - 22,335
     - 3,163.4

Power per class, release 1.4 (run 030) against release 1.5 (run 034):

.. list-table::
   :header-rows: 1

   * - class, mW
     - tile, 1.4
     - tile, 1.5
     - top's own, 1.4
     - top's own, 1.5
   * - internal
     - 7.373
     - 7.265
     - 10.154
     - 10.082
   * - switching
     - 4.817
     - 4.799
     - 4.402
     - 3.956
   * - leakage
     - 0.033
     - 0.039
     - 0.017
     - 0.012
   * - clock
     - 1.995
     - 1.885
     - 4.030
     - 4.076
   * - sequential
     - 5.947
     - 5.944
     - 6.403
     - 6.388
   * - combinational
     - 4.280
     - 4.274
     - 4.139
     - 3.587
   * - total
     - 12.222
     - 12.103
     - 14.574
     - 14.050
   * - unit, with 16 tiles
     - 210.13
     - 207.70
     -
     -

Threshold mix of the placed cells with spares, taps left out:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.4
     - release 1.5
   * - tile
     - RVT 14,193, LVT 5,027, SLVT 2,907; 3,135.9 um2
     - RVT 14,121, LVT 5,102, SLVT 3,112; 3,163.4 um2
   * - top's own
     - RVT 23,540, LVT 3,676, SLVT 382; 4,065.1 um2
     - RVT 21,166, LVT 3,712, SLVT 94; 3,871.0 um2

The tile's SLVT share rose from 13.1% to 13.9%. From release 1.3 to 1.4
(11.6% to 13.1%) the 304 new SLVT cells were lane logic that setup repair
at global routing swapped from LVT (164 to 434 such cells). From 1.4 to 1.5
the port buffers gained 203 SLVT cells (815 to 1,018), which we take to
come from repair now being able only to size the buffers on the dont_touch
pass-through wires (not checked path by path), and lane stage L3 gained 98
while L1 lost 87 (run 032).

Margins against release 1.4, with the reason for each one lost, are in run
record 034. Every floor holds: setup at SS +6.0 ps (tile), +43.9 ps (top),
+7.6 ps (flat); hold at FF +10.2, +10.4 and +9.6 ps; the stall report +43.5
and +9.6 ps, the latest T0 input 409.7 ps, the slowest feedthrough 68.8 ps;
flat insertion 508.0 ps and skew 58.8 ps; IR 0.27%, 1.06% and 1.33%; SLVT
13.9% and 0.4%; 207.70 mW; spares 1.50% and 1.68%; channels 6.49 to 6.54
um; the clock pin 10 um from the southeast corner; scan shift on all 21
chains; every routing stage ending at 0 violations. The margins lost are
the tile's setup (+6.8 to +6.0 ps, the feedthrough ``a_in[80]``, whose
buffers repair may now only size) and hold (+10.7 to +10.2 ps), flat setup
with the flow's parasitics (+12.0 to +7.6 ps, a lane path that reads +19.1
ps in the hand-off's flat session with the sign-off parasitics), flat skew
(+2.0 ps), IR (+0.03 and +0.01 points) and the tile's SLVT share.

Checks that sign-off gives as not applicable, with the reason (run 034):

- ``antenna``, both levels. The kit's technology files have no antenna
  rules.
- ``frozen``, both levels. Both are laid out anew, so their configurations
  freeze nothing. Release 1.4's ``[frozen]`` compared its top with release
  1.3's routed top, and with a new outline and a new layout nothing of an
  earlier top is kept.
- ``rebuilt``, both levels. No committed file is a view that this commit's
  build makes.
- ``macros`` and ``levels``, tile. It holds no macro or hardened block. At
  the top both checks pass for the tile.
- ``faults``, both levels. No fault special to the project is listed.

Release 1.4
-----------

Release 1.4 is a new base-layer build of the tile for area, with release
1.2's function. The RTL, the ports, the pin places, the outlines, the
testbench and its cases are unchanged (REVISION still reads 0x0102). The
tile's cells fill 54.5% of its core as sign-off counts it, against 60.1% in
release 1.3 and the 58% that the requirements set. That is 3,135.9 um2 of
cells against 3,461.3 um2 (-9.4%) in the same 78.515 um square outline. The
top keeps release 1.3's routed layout, to which one more routed hold repair
on the new tile's views adds 225 buffers. The unit draws 210.1 mW at TT on
the workload, against 230.3 mW in release 1.3 (-8.7%), and every floor of
the release holds.

Its figures come from run 030 at commit ``dc8426d`` (44 minutes on 8
threads). Both levels passed their whole sign-off run (SIGNOFF PASS, the
lock check among the passes, the top's ``frozen`` and DRC too). The record
checks compared against the rows renewed in run 028 and passed (24 of 24,
25 of 25), and every project check passed. The runs without ``--record``
had listed the figures that moved against release 1.3, and the runs with it
renewed both rows (the tile at ``6d8f3f9``, the top in run 028). The
hand-off's manifest marks the tile's abstract as the same as release 1.3's
and every other view as changed. Run 029, the same run at ``cbd74f5``, gave
the same layouts, figures and hand-off content. That commit still held
release 1.3's routed DEF as a 2.8 MB file, which the flow now rebuilds and
checks by its checksum instead (runs 029 and 030).

What changed:

- The area breakdown came first (run 026, ``checks/area_breakdown.py``,
  ``make tile-area``). Synthesis gave 87.8% of the tile's area, and hold
  padding 151 um2, of which 86 um2 padded scan shift paths between flops
  on different clock branches.
- The tile's scan chains are taken again after the tree, by clock gate and
  leaf buffer (``flow/tile/scan_order.tcl``, as the top does). 3,639 of
  4,027 shift paths now start and end on one leaf, and shift-path padding
  fell from 86.2 to 4.4 um2 (run 027).
- The tile is synthesized with the kit's small drives (xp33 to xp67), at
  the synthesis tool's higher effort. Only the delay cells HB1xp67 to
  HB4xp67 stay barred. The outline is given as it stands (``DIE_AREA``,
  ``CORE_AREA``), since the core no longer follows the synthesized area.
  The power recovery may move small drives one threshold up too.
- The top keeps release 1.3's routed layout. Its layout stages read
  release 1.3's tile views (``flow/top/release_1_3``) and rebuild that
  layout byte for byte, and the flow holds the rebuilt DEF to run 025's
  checksum before sign-off compares with it. Timed with the new tile's
  views it kept only +3.0 ps of hold at FF, under the floor, so a second
  routed hold repair with the new views runs on it as a stage of the flow.
  Sign-off's ``[frozen]`` shows what stayed: the logic up to sizes and
  buffers, the clock tree, the ports, pins and outline, and the power
  layers (run 028).
- Flow fixes. The tile's sign-off stage runs again on its inputs' content,
  not their dates. The finishing stage of each level always takes the hold
  repair's result (a rerun of an unchanged routing stage had left it out).
- The project's list of open items that sign-off judges, ``tb/pending``,
  is empty.

Cell area of the tile by function and by origin, release 1.3 (run 026,
from run 024's layout, equal to run 025's) against release 1.4 (run 028,
whose layout run 030 rebuilt byte for byte). Placed cells with spares,
taps and fill left out (``runs/026-area-tile-1.3.txt``,
``runs/028-area-tile-1.4.txt``):

.. list-table::
   :header-rows: 1

   * - by function
     - cells, 1.3
     - um2, 1.3
     - cells, 1.4
     - um2, 1.4
   * - lane stage L2
     - 5,341
     - 796.1
     - 5,777
     - 720.1
   * - lane stage P1
     - 3,345
     - 519.4
     - 3,321
     - 465.2
   * - lane accumulators and shadows
     - 2,257
     - 494.9
     - 2,245
     - 479.9
   * - lane stage L1
     - 2,518
     - 424.0
     - 2,653
     - 398.7
   * - lane stage L3
     - 2,660
     - 347.2
     - 2,989
     - 324.4
   * - lane stage P2
     - 2,047
     - 343.6
     - 2,076
     - 320.4
   * - hold buffers
     - 1,901
     - 151.1
     - 751
     - 63.3
   * - operand feedthrough and port buffers
     - 883
     - 111.2
     - 883
     - 98.9
   * - T0 input registers
     - 288
     - 102.6
     - 302
     - 103.3
   * - drain register
     - 360
     - 62.2
     - 414
     - 54.5
   * - clock tree
     - 352
     - 44.6
     - 258
     - 43.2
   * - spare gates, ties and registers
     - 336
     - 44.1
     - 337
     - 44.2
   * - clock gates
     - 113
     - 20.1
     - 119
     - 19.6
   * - other registers
     - 0
     - 0.0
     - 2
     - 0.2
   * - total
     - 22,401
     - 3,461.3
     - 22,127
     - 3,135.9

.. list-table::
   :header-rows: 1

   * - by origin
     - cells, 1.3
     - um2, 1.3
     - cells, 1.4
     - um2, 1.4
   * - synthesis
     - 18,136
     - 3,039.0
     - 19,131
     - 2,832.8
   * - port buffers
     - 819
     - 108.4
     - 819
     - 96.1
   * - design repair (slew, capacitance, fanout)
     - 461
     - 37.4
     - 705
     - 48.1
   * - setup repair, tree stage and global routing
     - 396
     - 36.7
     - 127
     - 8.3
   * - hold repair after the tree
     - 1,525
     - 123.6
     - 519
     - 46.0
   * - hold repair after power recovery
     - 342
     - 25.0
     - 231
     - 17.2
   * - hold repair on the routed tile
     - 34
     - 2.5
     - 1
     - 0.1
   * - clock tree
     - 352
     - 44.6
     - 258
     - 43.2
   * - spare cells
     - 336
     - 44.1
     - 336
     - 44.1

The hold padding that remains, by the path it pads (run 028):

- Input ports, 571 cells and 50.0 um2 (582 and 51.6 in release 1.3), in
  both modes. The port budgets let a T0 input change at the mean clock
  arrival of the tile's registers (minimum input delay 0), so each path
  from a T0 input to its register must outlast the hold time, 8 ps of
  hold uncertainty and the lateness of that register's clock against the
  mean. That takes about two buffers a port. The delay cells, which would
  give the same delay in less area, stay barred.
- Functional paths between registers, 122 cells and 8.8 um2 (181 and
  13.3). These are short paths whose launch and capture clocks part at
  different gates or leaves.
- Scan shift, 58 cells and 4.4 um2 (1,138 and 86.2), on the 388 shift
  paths that still cross from one leaf buffer to another where a chain
  changes leaf.

Power per class, release 1.3 (run 025) against release 1.4 (run 030):

.. list-table::
   :header-rows: 1

   * - class, mW
     - tile, 1.3
     - tile, 1.4
     - top's own, 1.3
     - top's own, 1.4
   * - internal
     - 8.209
     - 7.373
     - 10.126
     - 10.154
   * - switching
     - 5.230
     - 4.817
     - 4.447
     - 4.402
   * - leakage
     - 0.041
     - 0.033
     - 0.016
     - 0.017
   * - clock
     - 1.948
     - 1.995
     - 4.112
     - 4.030
   * - sequential
     - 5.958
     - 5.947
     - 6.403
     - 6.403
   * - combinational
     - 5.574
     - 4.280
     - 4.075
     - 4.139
   * - total
     - 13.479
     - 12.222
     - 14.590
     - 14.574
   * - unit, with 16 tiles
     - 230.26
     - 210.13
     -
     -

The first three classes and the last three each add up to the total. The
top's own figures are its run's power less the sixteen tiles (215.67 mW in
release 1.3, 195.55 mW in release 1.4).

Threshold mix of the placed cells with spares, taps left out:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.3
     - release 1.4
   * - tile
     - RVT 15,511, LVT 4,287, SLVT 2,603; 3,461.3 um2
     - RVT 14,193, LVT 5,027, SLVT 2,907; 3,135.9 um2
   * - top's own
     - RVT 23,437, LVT 3,564, SLVT 372; 4,038.4 um2
     - RVT 23,540, LVT 3,676, SLVT 382; 4,065.1 um2

Margins against release 1.3:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 025)
     - release 1.4 (run 030)
   * - tile setup at SS / hold at FF
     - +10.0 / +9.5 ps
     - +6.8 / +10.7 ps
   * - top setup at SS / hold at FF
     - +39.2 / +8.1 ps
     - +6.0 / +7.2 ps
   * - flat setup at SS / hold at FF
     - +12.2 / +5.5 ps
     - +12.0 / +6.6 ps
   * - flat clock insertion / skew at SS
     - 508.7 / 56.8 ps
     - 509.3 / 56.8 ps
   * - latest T0 input / slowest feedthrough at SS
     - 414.2 / 69.8 ps
     - 410.6 / 69.5 ps
   * - stall report slack, SS / FF
     - +29.6 / +5.5 ps
     - +36.9 / +6.6 ps
   * - IR drop, tile / top / together
     - 0.27% / 1.15% / 1.43%
     - 0.24% / 1.05% / 1.29%
   * - SLVT share, tile / top
     - 11.6% / 1.4%
     - 13.1% / 1.4%
   * - tile utilization in its fixed outline
     - 60.1%
     - 54.5%
   * - power of the unit at TT
     - 230.3 mW
     - 210.1 mW

Margins lost against release 1.3, and why:

- Tile setup, +10.0 to +6.8 ps, on the operand feedthrough ``a_in[76]`` to
  ``a_out[76]``, release 1.3's worst path with the same cells. Its input
  buffer's net, which also feeds a hold buffer towards the T0 register,
  carries 18.9 fF against 15.9 fF, and the output buffer takes 5 ps
  longer. The flow's own timing gives this path +12 ps in both builds.
- Top setup, +39.2 to +6.0 ps, from a launch register of the north B slice
  into a tile's ``b_in[72]``. In the tile, that input now reaches its T0
  register through a pair of small RVT inverters (INVxp33 and INVxp67,
  cells that repair inserted) on the net that also drives the
  feedthrough's output buffer. The tile's setup requirement at the pin rose
  from -12.7 to +79.5 ps at SS (slowest table entry). The tile meets its
  own budget there, but the kept top was built against release 1.3's
  requirement.
- Top hold at FF, +8.1 to +7.2 ps, on a tile's drain output into a capture
  register. On the new tile's view that path is at least 5 ps faster (it
  read +3.0 ps on release 1.3's unchanged top, whose worst hold was
  +8.1 ps), and the second hold repair padded it to +7.2 ps.
- Flat setup at SS, +12.2 to +12.0 ps, and flat insertion at SS, 508.7 to
  509.3 ps, each within a ps. The cause was not analysed further.
- Tile SLVT share, 11.6% to 13.1% (2,907 SLVT cells against 2,603), under
  the floor of 15.0%. The cause was not analysed further.

Kept or better: tile hold, flat hold, the stall report at SS and FF, the
latest T0 input and the slowest feedthrough, flat skew, IR drop at both
levels, power, the top's SLVT share and the tile's area.

Checks that sign-off gives as not applicable, with the reason (run 030):

- ``antenna``, both levels. The kit's technology files have no antenna
  rules, so there is nothing to check the wires against.
- ``frozen``, tile. The tile is laid out anew in this release, so its
  configuration freezes nothing. Its outline and pins are release 1.3's
  (the tile's LEF is the same byte for byte). The top's ``[frozen]``
  applies and passes.
- ``macros``, tile. The tile holds no macro. The top's sixteen tiles are
  its macros, and that check passes.
- ``rebuilt``, both levels. No committed file is a view that this commit's
  build makes. Release 1.3's kept tile views were built at ``760b55d`` and
  are read as they stand, and release 1.3's routed DEF is rebuilt by the
  flow, which holds it to run 025's checksum.
- ``levels``, tile. It holds no hardened block. At the top the check
  passes for the tile.
- ``faults``, both levels. No fault special to the project is listed, and
  sign-off's own general faults need no entry.

Release 1.3
-----------

Release 1.3 is a new base-layer build of release 1.2's function, laid out
for lower power. The RTL, the ports, the outlines, the testbench and its
cases are release 1.2's, and every mask of both levels is new. The unit
draws 230.3 mW at TT on the workload, against 243.2 mW in release 1.2
(5.3% less, 12.9 mW), and every limit and floor of the release holds.

Its figures come from run 025 at commit ``760b55d`` (97 minutes on 8
threads). Both levels passed their whole sign-off run (SIGNOFF PASS, the
lock check among the passes). The record checks compared against the rows
renewed in run 024 and passed (24 of 24, 25 of 25), and every project
check passed. ``make handoff`` ran in the same checkout brought to
``9628e3e``, whose commits since ``760b55d`` change only documents, run
records, the pictures and the hand-off's comparison with release 1.2. The
hand-off's manifest marks every view as changed against release 1.2. CI
(``.ci/run``, empty HOME) passed on clean checkouts of ``69702b8`` and
``ef992aa`` (882 s). At this commit the top is laid out on the tile's views
in ``build/mxu_tile/views_final``, which the same ``make signoff`` builds
first.

What changed:

- The breakdown came first (run 022, ``checks/power_breakdown.py``). In
  the tile, registers of the lane stages take 44% and the clock tree 15%.
  At the top, the clock tree takes 25%, the hold buffers 15% and the
  registers clocked every cycle most of the rest. Leakage is 0.4% at TT.
- Power recovery by slack after global routing at both levels
  (``flow/recover_power.tcl``). Cells whose paths keep slack above a floor
  move one threshold up (SLVT to LVT, LVT to RVT), registers included, and
  logic cells one size down where the smaller cell fits its site. A move
  that leaves a path under the setup floor at SS or a pin under the hold
  floor at FF is taken back. The floors are 14 ps in the tile and 35 ps at
  the top, in the flow's timing at global routing.
- Hold is repaired on the routed tile with extracted wires, as on the top,
  because the port budgets' reference register moves once the wires are
  extracted (run 023).
- The tile's tree is built from BUFx4 and BUFx8. BUFx12 leaves held the
  skew to 6.4 ps, tighter than any budget asks. In the final configuration
  this gained little: a build with BUFx12 (without the routed hold repair)
  drew 13.482 mW a tile against 13.479 mW (run 023). The top's tree is
  release 1.2's, because without BUFx12 its input port registers came out
  47 ps late at FF and hold failed at the A ports.
- The top's hold repair may use RVT buffers.
- Spare registers run on a spare clock gate per group with its enable tied
  low, and each group has a tie-high cell for a change that takes a
  register. The constraints hold the spare gates' enables open so that the
  chain stages through them are timed. The spare check and the spare trial
  cover the gate, and the trial takes one register through its gate.
- ``[frozen]`` left the top's sign-off configuration, since every mask
  changes. The metal-only patch stage stays as the procedure for the next
  metal change (``TOP_PATCH``).

Power per class, release 1.2 (run 022) against release 1.3 (run 025):

.. list-table::
   :header-rows: 1

   * - class, mW
     - tile, 1.2
     - tile, 1.3
     - top's own, 1.2
     - top's own, 1.3
   * - internal
     - 8.816
     - 8.209
     - 11.250
     - 10.126
   * - switching
     - 5.328
     - 5.230
     - 4.648
     - 4.447
   * - leakage
     - 0.061
     - 0.041
     - 0.056
     - 0.016
   * - clock
     - 2.195
     - 1.948
     - 4.022
     - 4.112
   * - sequential
     - 6.192
     - 5.958
     - 6.711
     - 6.403
   * - combinational
     - 5.817
     - 5.574
     - 5.221
     - 4.075
   * - total
     - 14.205
     - 13.479
     - 15.954
     - 14.590
   * - unit, with 16 tiles
     - 243.23
     - 230.26
     -
     -

The first three classes and the last three each add up to the total. The
top's own figures are its run's power less the sixteen tiles (227.28 mW in
release 1.2, 215.67 mW in release 1.3).

Threshold mix and cell area, release 1.2 against release 1.3. These are
placed cells with spares, taps left out, and the cells that the recovery
changed are from the flow's log of the release build:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2
     - release 1.3
     - recovery moves
   * - tile
     - LVT 18,272, SLVT 3,229; 3,395.7 um2
     - RVT 15,511, LVT 4,287, SLVT 2,603; 3,461.3 um2
     - 4,952 then 125 moves one threshold up, 476 one size down
   * - top's own
     - LVT 27,713, SLVT 845; 4,298.1 um2
     - RVT 23,437, LVT 3,564, SLVT 372; 4,038.4 um2
     - 7,304 then 115 moves one threshold up, 8,370 one size down

Margins against release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 021)
     - release 1.3 (run 025)
   * - tile setup at SS / hold at FF
     - +10.1 / +6.1 ps
     - +10.0 / +9.5 ps
   * - top setup at SS / hold at FF
     - +79.0 / +5.6 ps
     - +39.2 / +8.1 ps
   * - flat setup at SS / hold at FF
     - +11.5 / +6.2 ps
     - +12.2 / +5.5 ps
   * - flat clock insertion / skew at SS
     - 492.3 / 47.9 ps
     - 508.7 / 56.8 ps
   * - latest T0 input / slowest feedthrough at SS
     - 336.6 / 66.8 ps
     - 414.2 / 69.8 ps
   * - stall report slack, SS / FF
     - +34.9 / +11.7 ps
     - +29.6 / +5.5 ps
   * - IR drop, tile / top / together
     - 0.29% / 1.22% / 1.51%
     - 0.27% / 1.15% / 1.43%
   * - SLVT share, tile / top
     - 15.0% / 3.0%
     - 11.6% / 1.4%
   * - tile utilization in its fixed outline
     - 58.9%
     - 60.1%
   * - power of the unit at TT
     - 243.2 mW
     - 230.3 mW

Margins lost against release 1.2, and why:

- Top setup, +79.0 to +39.2 ps. The recovery spends setup slack above its
  floor of 35 ps in the flow. The worst path now runs from the A ingress
  control (``u_a_control.empty``) into the launch registers of row 3.
- Flat hold at FF, +6.2 to +5.5 ps, and the stall report at FF, +11.7 to
  +5.5 ps. Both are ``a_data`` into a port register with the flow's
  parasitics, where the top's hold repair now pads with RVT buffers. The
  top's sign-off reads +8.1 ps.
- Latest T0 input, 336.6 to 414.2 ps, and the slowest feedthrough, 66.8 to
  69.8 ps. Broadcast buffers and tile port buffers moved to RVT or to a
  smaller size where slack allowed. Both stay inside their budgets of 500
  and 95 ps.
- Flat insertion, 492.3 to 508.7 ps, and skew, 47.9 to 56.8 ps. The tile's
  tree without BUFx12 has 22 ps of skew inside the tile, against 8 ps.
- Tile utilization, 58.9% to 60.1% in the same outline. The hold repair on
  the routed tile, the spare gates and the smaller tree buffers add cells.

Kept or better: tile hold, top hold, flat setup, IR drop at both levels,
SLVT share, cell area (tile +1.9%, top -6.0%).

Sign-off gave as not applicable (run 025): in the tile ``frozen``,
``macros``, ``antenna``, ``rebuilt``, ``levels`` and ``faults``, at the top
``frozen``, ``antenna``, ``rebuilt`` and ``faults``. Neither configuration
has a ``[frozen]`` section, the top's because every mask changes.

Open at release:

- The power target is met by 0.7 mW (230.3 against 231.0 mW).
- The thinnest margins are hold at FF on input ports with the flow's
  parasitics, +5.5 ps in flat timing and in the stall report.
- The top's clock tree keeps its buffer list, because a tree without
  BUFx12 moved the input port registers off the port budgets' reference
  (run 023).
- No RTL change was made. The lanes' registers are 44% of the tile's power
  and clock on nearly every cycle of the workload.
- No metal change has yet taken a spare register on a real layout. The
  spare trial shows the procedure, but ``flow/top/patch.tcl`` does not yet
  move a gate's enable.
- The testbench's own list of open items is locked, and sign-off reads one
  list, so the project has none of its own (``signoff/pending`` was
  removed).
- The tile's sign-off verdict in the flow depends on file dates, so a build
  folder whose files are touched runs the tile's sign-off again. Clean
  builds are unaffected.
- The top's two mutant survivors stay survivors in sign-off's count (own
  proofs in ``tests/equivalence``). No scan test patterns are generated.

Release 1.2
-----------

Release 1.2 changes two functions of the top in metal alone, on release
1.1's routed layout:

- A credit that returns while the unit holds eight credits is dropped, so
  the count never exceeds eight. Release 1.1 counted it, and after a
  receiver reset alone the unit could put more than eight beats into the
  receiver's buffer (review rows R14 to R17).
- Ring address 5 reads REVISION, 0x0102, so software can tell the metal
  revisions apart. Release 1.1 read 0 there (R18).

Its figures come from run 021 at commit ``40a5995`` (89 minutes on 8
threads). Both levels passed their whole sign-off run (SIGNOFF PASS), and
every project check passed. The run was made without ``--record``, so its
record check compared every figure with release 1.1's
``runs/signoff.csv`` and passed (25 of 25 at the top within 2%). Two
figures moved. The synthesized cells of the top went from 12,199 to 12,232
(+0.3%), because sign-off reads the changed RTL's synthesis while the
layout keeps release 1.1's netlist, and the wire length from 333,529 to
333,688 um (+0.05%), from the patch's wires. The top's row was then renewed
for those two checks alone (``--only size,routing --record``). The commits
after ``40a5995`` change documents, run records, the patch pictures, a
variable name in the bench and how the hand-off manifest compares views
with release 1.1.

What changed:

- The change was written into the documents first, then into the bench and
  the model, whose new run (``test=credit_cap,consumer_reset,revision``)
  fails on release 1.1's RTL (a beat arriving with eight held, twelve beats
  against eight credits after a receiver reset, REVISION reading 0) and
  passes on the new RTL. The workload and stalled runs give the same CRC as
  before, 128 cycles a block, and the mutants are caught as in release 1.1
  (29 of 30 and 19 of 20 at the top). Five hand-made mutants on the changed
  lines were caught too. The receiver in every run now checks that it never
  holds more than eight beats.
- The tile is release 1.1's, byte for byte, and so is the top's base. At
  this commit the top is built from release 1.1's netlist, committed in
  ``flow/top/base/mxu_top.v``, and its base DEF keeps its checksum.
- The patch is a flow stage (``make top-patch``). The equivalence checker
  lists the seven registers whose next state changed, and
  ``flow/top/patch_1_2.tcl`` (at this commit) builds the difference from
  nine spare gates of the two nearest groups, found by name, with their
  inputs taken off the tie nets. The touched nets are routed again until
  the router, wiring and rule checks are clean (six passes, ending at 7,
  14, 5, 26, 8 and 0 violations). The patch report lists each spare, what
  it became and the nets touched.
- Sign-off of the top carries ``[frozen]`` against the base DEF. Base
  layers, pins, outline, ports and clock tree are unchanged, no cell is
  added, removed, moved or resized, and 262 nets are rerouted. ``equiv``
  against the changed RTL's synthesis and ``rtl`` against the changed RTL
  pass.
- The patched paths keep +332.5 ps of setup at SS and +52.4 ps of hold at
  FF (credit adder), and +2363.0 ps and +20.8 ps on the ring clock
  (REVISION), in flat timing of both levels with the flow's extracted
  parasitics.
- The hand-off's spare list drops the nine used spares, and the manifest
  marks each view as changed or the same against release 1.1. The tile's
  views are the same except the spare list's header, and the top's layout,
  netlist, parasitics and constraints are new.
- CI (``.ci/run``) passed on clean checkouts of ``1d9048b`` (871 s) and
  ``04cf4bc`` (881 s) with an empty HOME. The commits after ``04cf4bc``
  change documents and take an unused variable out of the patch script
  (the patched DEF rebuilt with it is the same, byte for byte).
- A base-layer build from the changed RTL has no negative setup slack at
  global routing (``make top-next-grt`` at this commit). The flow's report
  gives +75.6 ps, against +56.1 ps for release 1.1's base at that stage
  (run 020).

Margins against release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 019)
     - release 1.2 (run 021)
   * - tile setup at SS / hold at FF
     - +10.1 / +6.1 ps
     - +10.1 / +6.1 ps
   * - top setup at SS / hold at FF
     - +79.0 / +5.6 ps
     - +79.0 / +5.6 ps
   * - flat setup at SS / hold at FF
     - +11.5 / +6.2 ps
     - +11.5 / +6.2 ps
   * - flat clock insertion / skew at SS
     - 492.3 / 48.0 ps
     - 492.3 / 47.9 ps
   * - latest T0 input / slowest feedthrough at SS
     - 336.6 / 66.8 ps
     - 336.6 / 66.8 ps
   * - stall report slack, SS / FF
     - +34.9 / +12.1 ps
     - +34.9 / +11.7 ps
   * - IR drop, tile / top / together
     - 0.29% / 1.22% / 1.51%
     - 0.29% / 1.22% / 1.51%
   * - power of the unit at TT
     - 243.2 mW
     - 243.2 mW

Every release 1.1 figure is kept, except two that moved by tenths of a
ps. The stall report at FF reads +11.7 ps (was +12.1) and the flat skew at
SS 47.9 ps (was 48.0), because the patch's routing loop routed again 263
nets, among them port nets near the die's edge, whose parasitics changed a
little. Sign-off's setup and hold, power and IR drop are unchanged to the
last digit recorded.

Sign-off gave as not applicable (run 021): in the tile ``frozen``,
``macros``, ``antenna``, ``rebuilt``, ``levels`` and ``faults``, at the top
``antenna``, ``rebuilt`` and ``faults``. The tile's configuration has no
``[frozen]`` section. The top's ``frozen`` passed (5 of 5).

Correction. ``make handoff`` ran at ``40a5995`` and its check passed. Its
manifest compared raw checksums with release 1.1's manifest, which marked
the tile's GDS and SPEF files as changed, although they differ only in the
dates that the GDS writer stamps in each structure and the SPEF's
``*DATE`` line (run 021). ``make handoff-check`` then ran again with the
manifest script of ``b688a86`` (the manifest names the two changed files),
which compares content with those dates left out, and passed.

Open at release:

- Nothing stands in ``signoff/pending``.
- The patch routes with the whole metal stack, so release 1.2 changes every
  metal and via mask of the top from M1 to M7 (263 nets, 22 of them
  touched by the patch, the rest routed again by the router's end-of-pass
  loop or moved as neighbours). A production change would hold the upper
  layers and route the patch nets alone.
- A receiver reset alone leaves the count right only if no beat leaves
  while the receiver's eight credits return. Otherwise the receiver can
  still be overfilled, so the chip must reset the core with the receiver
  (*Mugwort-MXU specification*, section "Resets").
- The thinnest margins are hold at FF, +5.6 ps at the top, +6.1 ps in the
  tile alone and +6.2 ps in flat timing.
- The H-tree keeps one 13 ps step by construction (a spine stands in the
  channel of the nearer of its two tile rows).
- The top's two mutant survivors stay survivors in the sign-off count,
  which does not take our proofs (``tests/equivalence``). No mutant was
  drawn on the changed lines.
- No scan test patterns have been generated.

Release 1.1
-----------

Release 1.1 adds spare cells at both levels, balances the H-tree again and
prints each routing stage's router counts. Its figures come from run 019
at commit ``7b4453e`` (92 minutes on 8 threads). Both levels passed their
whole sign-off run (SIGNOFF PASS), and every project check passed. The
commits after it change documents, run records, the tools' notes, the
picture scripts (a close view of the top's corner), comments, and where the
spare trial takes its wiring check from (now the tools' folder). None of
them moves a layout, and the trial gives the same result on the released
layouts.

What changed:

- Both levels are signed off at one commit. ``make signoff`` from a clean
  checkout gives SIGNOFF PASS for ``mxu_tile`` and for ``mxu_top``, with
  the tile of the same run merged into the top, and every project check
  passes: flat timing, the stall and broadcast report, the flat clock
  report, the scan shift through all 21 chains, the four-state reset
  check, the SLVT and IR split, the spare check and trial, and the router
  counts. ``make handoff`` followed and its check passed.
- Spare cells for metal-only changes at both levels, 16 groups of 19 cells
  in each tile (304 cells, 1.4% of the tile's cells) and 20 groups at the
  top (380 cells, 1.3%). They are placed and fixed before global
  placement, with inputs tied low and outputs open, and kept through every
  repair. Each group has two-input gates of both polarities, inverters,
  AOI and OAI gates, an AO22 that makes a multiplexer with an inverter, an
  XOR, a strong buffer and two registers of the design's scan type, which
  sit on the clock tree and on the scan chains. The plan is in
  *Mugwort-MXU specification*, section "Spare cells", the lists in the
  hand-off, and the change procedure in *Mugwort-MXU integration notes*,
  section "Spare cells". A trial change on copies of both routed layouts
  wires every spare output and routes clean (``make spare-trial``).
  Sign-off took the spares as they are. Structure, equivalence, rtl and
  gatesim passed with no entry for them in the configuration, as did the
  scan shift with the spare registers in the chains.
- The tile rows' clock imbalance is found and mostly removed. The spines of
  the H-tree hung 85 and 255 um along the trunk's last wire, and the
  legalizer had pushed the row and pair buffers up to 50 um aside. The tree
  now starts at a centre buffer and its buffers are fixed. The tile clock
  pins spread 16.6 ps at SS instead of 39.5 ps, and flat insertion is
  492.3 ps (was 517.4) and skew 48.0 ps (was 65.5) at SS (run 018).
- Each routing stage's passes and final router count are printed by
  ``make route-counts``, and every stage of both levels ends at 0.
- CI (``.ci/run``) passed on clean checkouts of ``5e4512b`` (15 minutes,
  beside the release run's DRC), ``76e3f95`` (13 minutes), ``d45cbff`` (15
  minutes) and ``2f51f0d`` (13 minutes), with an empty HOME. The commits
  after ``2f51f0d`` change documents only.

Margins against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 017)
     - release 1.1 (run 019)
   * - tile setup at SS / hold at FF
     - +11.2 / +5.3 ps
     - +10.1 / +6.1 ps
   * - top setup at SS / hold at FF
     - +109.5 / +7.1 ps
     - +79.0 / +5.6 ps
   * - flat setup at SS / hold at FF
     - +9.5 / +5.9 ps
     - +11.5 / +6.2 ps
   * - flat clock insertion / skew at SS
     - 517.4 / 65.5 ps
     - 492.3 / 48.0 ps
   * - latest T0 input / slowest feedthrough at SS
     - 356.2 / 65.1 ps
     - 336.6 / 66.8 ps
   * - stall report slack, SS / FF
     - +32.4 / +8.2 ps
     - +34.9 / +12.1 ps
   * - IR drop, tile / top / together
     - 0.28% / 1.20% / 1.49%
     - 0.29% / 1.22% / 1.51%
   * - power of the unit at TT
     - 239.4 mW
     - 243.2 mW

The losses, with their reasons:

- Top setup fell by 30.5 ps, on the drain chain from tile (0, 0) through
  the three tiles east of it into the east capture registers. The clocks at
  both ends moved by under 7 ps, but the data path is longer, because
  timing repair buffered the wires between the tiles with pairs of LVT
  BUFx2 where the build before had SLVT BUFx3 and BUFx4f, and repair does
  not revisit a path that meets timing (110 ps longer with the flow's
  parasitics, run 018). It keeps 9.5% of the period.
- Top hold at FF fell by 1.5 ps, on a tile's drain output into a capture
  register, where sign-off reads 6 ps less than the flow's 12 ps margin.
- The feedthrough figure rose by 1.7 ps and stays under its 95 ps budget.
- Power rose by 3.8 mW (each tile 14.20 mW against 13.99, with its 32
  spare registers on the clock), and with it the IR drop by 0.02 points at
  each level.

Sign-off gave as not applicable (run 019): in the tile ``frozen``,
``macros``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record``, at the top ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and
``record``. Neither configuration has a ``[frozen]`` section. The release
run wrote ``runs/signoff.csv`` itself (``--record``), so its record check
was not compared in that run. The tile's layout of this release was
compared against release 1.0's figures in run 018 (24 of 24 within 2%).

Correction. Run 017's record, which read an iteration's count of 10 as the
end of a pass, is corrected (run 018). The hold repair's last pass ended
at 0.

Open at release:

- Nothing stands in ``signoff/pending``.
- The thinnest margins are hold at FF, +5.6 ps at the top, +6.1 ps in the
  tile alone and +6.2 ps in flat timing.
- The H-tree keeps one step by construction. A spine stands in the channel
  of the nearer of its two tile rows, so tile rows 1 and 3 see the clock
  about 13 ps after rows 0 and 2. A buffer ahead of the nearer rows
  overshot by 10 ps and was not kept.
- A metal-only change at the top must route again the port nets that the
  router opens near the die's edge at the end of a pass (``tools/README.rst``,
  "Edits on a routed top"). The trial shows the loop closing in five
  passes.
- The top's two mutant survivors stay survivors in the sign-off count,
  which does not take our proofs (``tests/equivalence``).
- No scan test patterns have been generated.

Release 1.0
-----------

Release 1.0 is the first release. Its figures come from run 017 at commit
``63f9ed1``, with ``--record``, so the run wrote the figures of
``runs/signoff.csv`` (committed in ``468b4f2``). Both levels passed their
whole sign-off run (SIGNOFF PASS). The commits after it change documents,
run records, the recorded figures, the clock report's table of levels, the
hand-off's run label and two names (a flow setting and a bench variable),
none of which moves a result. The top rebuilt after the renaming gave the
same DEF, byte for byte.

What it closed:

- Both levels are signed off at one commit. ``make signoff`` from a clean
  checkout gives SIGNOFF PASS for ``mxu_tile`` and for ``mxu_top``, with
  the tile of the same run merged into the top. Every project check passes:
  flat timing at SS and FF, the stall and broadcast report (every T0 input
  at 356.2 ps or earlier against 500 ps, every feedthrough at 65.1 ps or
  less against 95 ps), the flat clock report (517.4 ps of insertion
  against 600 ps), the scan shift through all 21 chains, the four-state
  reset check, and the SLVT and IR split.
- The control bundle's late arrival (547 ps in the previous layout) is
  mended at its cause. The row launch registers stand beside their tile's
  pins, under a 215 ps bound from launch register to the first tile's pin
  in the top's constraints (run 013).
- The clock balances to a lower target. Each strip feeds its bands from
  buffers of its own, and the A registers of tile row 0 no longer spill
  into the north strip (run 014). Insertion fell from 599.0 to 517.4 ps.
- Hold at the top. The flow reads the port budgets after the wires, as
  sign-off does, and the input port registers are clocked 14 ps ahead.
  Hold at FF rose from +0.3 to +7.1 ps with 7,650 hold cells against 8,451
  (runs 015 and 016).
- Surviving mutants. The leading-zero mutant is caught by every leading-one
  position in every lane, and the drain gate mutant by a tile-level bench.
  The two top-level survivors are proved equal to the design in their
  context (``tests/equivalence``).
- CI takes 16 minutes on a clean checkout, against 24.5 minutes before.
- The hand-off views, plain constraints per mode and corner, scan chain
  lists and the manifest are built by ``make handoff`` and described in
  *Mugwort-MXU integration notes*. A plain timing session on them matches
  sign-off within 0.4 ps.

Sign-off gave as not applicable (run 017): in the tile ``frozen``,
``macros``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record``, at the top ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and
``record``. Neither configuration has a ``[frozen]`` section, and the
record check was not compared, since the run wrote the record.

Correction. The clock report's table of levels in run 017 listed one
register a level, because the mixed-derate figure added in ``b05dc8b``
reused a loop variable. Its insertion, skew and verdict lines were right.
The fix is in ``468b4f2``, and the table, run again on the same layouts,
gives the top's registers 451.9 to 508.0 ps and the tiles' 466.8 to
517.4 ps at SS.

Open at release:

- Nothing stands in ``signoff/pending``.
- The thinnest margins are the tile's hold at FF (+5.3 ps alone, +5.9 ps in
  flat timing) and the top's hold at FF (+7.1 ps).
- The tile clock pins of rows 0 and 1 arrive about 30 ps after those of
  rows 2 and 3, an imbalance of the H-tree left as it is (skew 65.5 ps).
- The two top-level mutant survivors stay survivors in the sign-off count,
  which does not take our proofs. These use Yosys and ABC, because the
  equivalence checker gave no answer within 600 s on them.
- No scan test patterns have been generated.
