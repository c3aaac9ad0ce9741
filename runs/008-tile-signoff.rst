008 Tile outline at 58% and the whole sign-off run
==================================================

The routed tile of run 004 went through sign-off in three steps: the
timing, layout and logic groups and then the decks on the layout of run
004, and the whole run on the layout with the smaller outline described
below. Every check that had something to judge passed in each step, so no
fix to the flow or the constraints was needed. The only failure was the
check ``record`` of the first whole run, because the tile had no row in
``runs/signoff.csv`` yet.

Outline
-------

The routed tile of run 004 filled 56.0% of its core, two points under the
58% that the specification sizes it for. The floorplan had allowed 12% of
growth from the scan netlist to the routed tile, for port buffers, repair
and the tree. The routed tile grew by 21% from the synthesized netlist
instead (2,799 to 3,394 um2), and most of that was already in place after
placement (3,375 um2).

We kept the 58% and shrank the core. The final cell area at 58% needs
3,394 / 0.58 = 5,852 um2 of core, which the synthesized netlist fills to
47.8%, so ``CORE_UTILIZATION`` went from 46 to 48. Placement, the tree and
routing were run again on the same netlist (``make tile-final``, 2 threads,
2 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - run 004 (46%)
     - this run (48%)
   * - die (um)
     - 80.16 x 80.16
     - 78.52 x 78.52
   * - core (um)
     - 77.98 x 77.76
     - 76.30 x 76.14
   * - cell area, placed (um2)
     - 3,375
     - 3,372
   * - cell area, routed (um2)
     - 3,394
     - 3,369
   * - utilization, routed
     - 56.0%
     - 58.0%
   * - cells
     - 22,369
     - 22,023
   * - hold buffers after the tree
     - 1,091
     - 823
   * - clock buffers
     - 263
     - 248
   * - WNS at SS, flow (ps)
     - +9.1
     - +8.6
   * - worst hold, flow (ps)
     - +1.4
     - +1.4
   * - clock latency at SS (ps)
     - 186 to 196
     - 183 to 194
   * - SLVT share
     - 14.0%
     - 14.8%
   * - routing overflow, router DRC
     - 0, 0
     - 0, 0

The smaller core took 268 fewer hold buffers, since the scan paths between
neighbouring flops are shorter. Pins keep their edges, order and pitch
(0.144 um on the west and east edges, 0.528 um on the north and south) and
stay centred on their edge, so each pin moves about 0.82 um along its edge
towards the origin, and the east and north edges come in by 1.64 um. The
clock pin is now at x = 39.516 um on the south edge. The top must place the
tiles at the new size.

The placed tile now lies at 58.0% as well, which the floorplan check's old
window (50% to 58% when placed) would have failed at its upper end. That
window assumed that the tree and repair add area after placement. In both
runs they added little or took some away, so the check now holds the
placed tile within a point of 58%. It fails on a floorplan of the old
outline (51.3%), which the old window passed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - checks
     - result
   * - ``--only timing,layout,logic`` (6 cores, 12 minutes)
     - run 004, die 80.16 um
     - 18 judged
     - all pass
   * - ``--only decks`` (4 cores, 11 minutes)
     - run 004
     - drc, lvs
     - both pass
   * - whole run (``make tile-signoff``, 6 cores, 22 minutes)
     - this run, die 78.52 um
     - 27 judged
     - 26 pass, ``record`` fails (no row yet)
   * - whole run with ``--record`` (6 cores, 23 minutes)
     - this run
     - 26 judged
     - all pass, SIGNOFF PASS
   * - ``--early`` on the placed tile (4 cores, 3 minutes)
     - this run, placed
     - 5 judged
     - all pass

The first whole run on the new layout, as it ended::

    PASS  gatesim      22 of 22 items passed, 1290 s
    PASS  drc          3 of 3 items passed, 1311 s
            note: the deck ran on 36 of the die's 64 windows; --seed draws others
            note: 13897 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1341 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mxu_tile: run once with --record, and commit it
    SIGNOFF FAIL mxu_tile (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The second run, with ``--record``, wrote 22 figures into
``runs/signoff.csv`` and gave the same figures::

    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mxu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its output in ``build/signoff/mxu_tile`` is the run that the top's
``levels`` check reads. The figures, per check:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +8.7 ps at SS (``a_in[76]`` to ``a_out[76]``, the 95 ps
       pass-through bound) and +16.4 ps on register paths, hold +6.0 ps at
       FF (a scan path between shadow registers) and +17.7 ps at SS
   * - clocks
     - mean latency 172 ps at SS, 126 ps at TT and 100 ps at FF, skew
       10.4 ps, port registers within 5.5 ps of the mean, clock slew 24 ps
       at TT
   * - electrical
     - worst slew 196 ps of 320 at SS, worst load 12.1 fF of 23.0 at FF,
       a buffer at every port
   * - sdc, constrained, exceptions, corners, parasitics
     - pass in both modes at SS, TT and FF, with 4 exceptions over 942
       endpoints
   * - placement
     - 21,033 cells and 3,340 um2 without taps, 58.0% with taps, a tap
       within 12.4 um of every cell
   * - routing
     - 0 router markers, opens or shorts, nothing above M6, 121 mm of
       wire
   * - grid, ir
     - drop 0.27% on VDD and 0.28% on VSS (limit 1%)
   * - power
     - 14.0 mW on ``test=workload`` at TT, of which 0.06 mW leakage and
       2.1 mW clock
   * - drc, lvs
     - 0 markers in judged rules, and 0 opens, shorts or unlabelled ports
   * - equiv, rtl
     - pass, with ``scan_en`` at 0 and the scan outputs left out
   * - structure, crossings, size
     - pass, with 18,389 logic cells of 54,000
   * - design, bench, gatesim
     - 11 bench runs pass on the RTL, and on both netlists from four starts,
       and a block takes 128 cycles
   * - coverage, mutants
     - 100% of lines and branches, 29 of 30 and 19 of 20 mutants caught

Two mutants survived, both within the bars. One inverts a bit of the
leading-zero count (``mxu_leading_zeros.v``, line 22), the other holds
``~t0_reset`` at 1 in the enable of the drain register's clock gate
(``mxu_tile.v``, line 91). Neither is a layout matter.

Hand-off views
--------------

``make tile-handoff`` writes the views from the routed tile once the whole
run has passed or is open. Each Liberty file comes from a session that
loads only its own corner, with the constraints read without driving
cells, and with the parasitics that sign-off extracted.

.. list-table::
   :header-rows: 1

   * - view
     - path
   * - abstract
     - ``build/mxu_tile/views_final/mxu_tile.lef`` (78.515 um square)
   * - timing at SS, TT, FF
     - ``build/mxu_tile/views_final/mxu_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - layout
     - ``build/mxu_tile/mxu_tile.gds``
   * - netlist
     - ``build/mxu_tile/views_final/mxu_tile.v`` (sign-off's final netlist)
   * - parasitics
     - ``build/mxu_tile/views_final/mxu_tile_ss.spef``, ``_tt.spef``, ``_ff.spef``
   * - constraints as read, without driving cells
     - ``build/mxu_tile/views_final/mxu_tile.sdc``

The corners differ as they should, so no view carries another corner's
delays. From ``clk`` to ``drain_out[255]`` the first table entry is 254 ps
at SS, 184 ps at TT and 144 ps at FF, and ``a_in[0]`` to ``a_out[0]`` is
39, 30 and 25 ps. ASAP7 has one set of extraction rules, so the three
parasitic files are the same extraction under three names. The placed views
in ``build/mxu_tile/views`` still show the old outline of 80.158 um.

Not run or not judged
---------------------

- ``levels``, ``goals``, ``faults`` and ``rebuilt`` have nothing to judge at
  this level. The top's ``levels`` check reads this run.
- The decks were run on 36 of the 64 windows of 10 um. A scan flush of the
  chains in simulation was not run here.
- No check compares the hand-off views with the layout. We read their size
  and a few arcs by hand, as above.
- The log lines of the layout tools are in
  ``tools/logs/008-tile-signoff.txt``.
