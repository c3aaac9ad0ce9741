019 Release 1.1: both levels signed off with the spares in
===========================================================

``make signoff THREADS=8 TOP_THREADS=8 TILE_SIGNOFF_ARGS=--record
TOP_SIGNOFF_ARGS=--record`` on a clean checkout of commit ``7b4453e``, with
``build/`` linked to an empty folder, then ``make handoff
HANDOFF_RUN=run-019`` in the same checkout. The run took 92 minutes
(5,540 s) and ended with exit 0; the hand-off took 96 s and its check
passed.

.. code-block:: text

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3904 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both routed DEFs equal, byte for byte, those of the working builds at the
end of run 018 (tile ``36629d9f...``, top ``a63900d3...`` by sha256).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS / hold at FF
     - +10.1 / +6.1 ps
     - +79.0 / +5.6 ps
   * - placed cells, cell area
     - 21,501, 3,395.7 um2 (58.9%)
     - 28,558, 4,298.1 um2
   * - power at TT
     - 14.20 mW
     - 243.2 mW (227.3 mW of it the tiles)
   * - static IR drop
     - 0.29%
     - 1.06% VDD, 1.22% VSS
   * - clock
     - 173 ps mean latency, 7.7 ps skew
     - port registers within 28.1 ps of the mean (41.65 ps allowed)
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 29 of 30 / 19 of 20
   * - router violations, DRC beyond the stock classes
     - 0, 0
     - 0, 0

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - SS setup +11.5 ps, FF hold +6.2 ps
   * - stall and broadcast report
     - SS +34.9 ps (latest T0 input 336.6 ps, slowest feedthrough 66.8 ps),
       FF +12.1 ps
   * - flat clock report
     - SS insertion 492.3 ps, skew 48.0 ps (105.4 ps with the derates
       mixed); FF 327.6 ps, 40.0 ps
   * - scan shift, four-state
     - all 21 chains pass; no unknown control output in 1,131 cycles, RTL
       and netlists
   * - targets
     - SLVT 15.0% tile, 3.0% top; IR together 1.51%
   * - spare check
     - tile 304 cells in 16 groups (1.41%), top 380 in 20 (1.33%); all
       registers on chains
   * - spare trial
     - tile 240 new nets, clean in one pass; top 300 new nets, passes of
       213, 166, 55, 2 and 0 violations, then the rule and wiring checks
       clean
   * - router counts
     - every stage ends at 0 (below)

.. code-block:: text

   mxu_tile-route: 1 detailed routing pass(es), ends at 0
     pass 1: 1547 -> 360 -> 140 -> 61 -> 29 -> 0 -> 0 -> 0 after 8 iteration(s)
   mxu_top-route: 1 detailed routing pass(es), ends at 0
     incremental global route of 0 nets left an overflow of 107, rerouted
     pass 1: 3021 -> 448 -> 225 -> 74 -> 33 -> 0 -> 0 -> 0 -> 0 -> 0 after 10 iteration(s)
   mxu_top-hold-repair: 4 detailed routing pass(es), ends at 0
     pass 1: 0 after 1 iteration(s)
     pass 2: 32 -> 4 -> 0 -> 0 -> 0 -> 0 -> 0 -> 299 -> 0 after 9 iteration(s)
     pass 3: 12 -> 11 -> 11 -> 11 -> 11 -> 136 -> 136 -> 149 -> 0 after 9 iteration(s)
     pass 4: 6 -> 0 -> 0 -> 0 -> 0 -> 418 -> 0 after 7 iteration(s)

The rises late in a pass (299, 149, 418) are the router's check at the end
of the pass opening port nets near the die's edge; each pass ended at 0
(``tools/README.rst``, "Edits on a routed top").

Hand-off: the plain timing session on the hand-off files matches sign-off
within 0.3 ps at every mode and corner; flat with the sign-off parasitics
it gives insertion 502.0 ps and skew 53.4 ps at SS, and hold +5.6 ps at FF.
The manifest lists both spare lists and checks that each comes from the
DEF that its level's run read. The manifest and the timing comparison are
committed beside this record as ``019-handoff-manifest.txt`` and
``019-handoff-timing.txt``; the manifest marks the commit ``7b4453e+``
because the run had renewed ``runs/signoff.csv``.

``runs/signoff.csv`` is this run's, written with ``--record``, so the record
check was not compared in this run. The tile's layout, the same byte for
byte, was compared against release 1.0's figures in run 018 (24 of 24
within 2%). The top's figures moved more than 2% from release 1.0 in cell
count (28,558 against 27,609, the spares and their clock branches) and
setup slack (+79.0 against +109.5 ps).

CI: ``.ci/run`` on a clean clone of ``5e4512b`` (the release commit plus
documents, the tools' notes and run record 018), with an empty HOME,
passed in 14 minutes 51 s; it ran at low priority beside this run's DRC.
After the records and pictures of this release, a clean clone of
``76e3f95`` passed in 13 minutes 22 s.

Not checked: no scan test patterns were generated, and the antenna check
has nothing to judge on ASAP7.
