021 Release 1.2: release 1.1's layout with a metal-only patch, signed off
=========================================================================

``make signoff THREADS=8 TOP_THREADS=8`` on a clean checkout of commit
``40a5995``, with ``build/`` linked to an empty folder, then ``make handoff
HANDOFF_RUN=run-021`` in the same checkout. No ``--record`` was given, so
each level's record check compared the run with release 1.1's
``runs/signoff.csv``. The run took 89 minutes (5,338 s) and ended with exit
0; the hand-off took 117 s and its check passed.

.. code-block:: text

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PATCH PASS
   PASS  frozen       5 of 5 items passed, 181 s
   PASS  drc          3 of 3 items passed, 3694 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mxu_top: 31 passed; not applicable: antenna, rebuilt, faults

The tile's DEF (``36629d9f...``) and the top's base DEF (``a63900d3...``)
equal release 1.1's byte for byte, and the patched top's DEF
(``b2d23b2b...``) equals the one built in the working tree in run 020.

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
     - 243.2 mW
   * - static IR drop
     - 0.29%
     - 1.06% VDD, 1.22% VSS
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 29 of 30 / 19 of 20
   * - frozen against the base DEF
     - not set
     - base layers, pins, outline, ports and clock tree unchanged; 0 cells
       added, removed, resized or moved; 262 nets rerouted
   * - router violations, DRC beyond the stock classes
     - 0, 0
     - 0, 0

The record check passed at both levels. Against release 1.1's row, two of
the top's figures moved, both well inside 2%: ``synth_cells`` from 12,199 to
12,232, since ``files.synth`` is now the changed RTL's synthesis while the
layout keeps release 1.1's netlist, and ``wire_length_um`` from 333,529 to
333,688 um, the patch's wires. Every other recorded figure is equal to the
digits kept. After the run, ``signoff run signoff/mxu_top.toml --only
size,routing --record`` in the same checkout renewed those two figures in
``runs/signoff.csv``.

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - SS setup +11.5 ps, FF hold +6.2 ps; through the patch nets at worst
       +332.5 ps setup (credit adder) and +20.8 ps hold (REVISION, on
       ``ring_clk``)
   * - stall and broadcast report
     - SS +34.9 ps (latest T0 input 336.6 ps, slowest feedthrough 66.8 ps),
       FF +11.7 ps
   * - flat clock report
     - SS insertion 492.3 ps, skew 47.9 ps (105.3 ps with the derates
       mixed); FF 327.6 ps, 40.0 ps
   * - scan shift, four-state
     - all 21 chains pass; no unknown control output in 1,131 cycles, RTL
       and netlists
   * - targets
     - SLVT 15.0% tile, 3.0% top; IR together 1.51%
   * - spare check
     - tile 304 free in 16 groups; top 9 used (2 in group 02, 7 in group
       16) as the patch report lists, 371 free
   * - spare trial
     - tile 240 new nets; top 291 new nets on the free spares, 9 used ones
       left out; both clean
   * - router counts
     - every stage ends at 0, the patch in six passes

Two figures of release 1.1 moved by tenths of a ps: the stall report at FF
(+12.1 to +11.7 ps) and the flat skew at SS (48.0 to 47.9 ps). The patch's
routing loop routed again 263 nets, among them port nets near the die's
edge, and the ring clock's mean arrival at its registers moved by 0.3 ps
with them. Setup, hold, power and IR drop at sign-off did not move.

Hand-off
--------

``make handoff`` passed. Its manifest first compared raw checksums with
release 1.1's manifest, which marked the tile's GDS and SPEF files as
changed: they differ only in the dates that the GDS writer stamps in each
structure and the SPEF's ``*DATE`` line. ``b688a86`` makes the manifest
compare content with those dates left out, against
``runs/019-handoff-content.txt`` written from release 1.1's hand-off, and
``make handoff-check`` with it passed. Every tile view is then the same as
in release 1.1 except the spare list, whose header now names the used
spares, and the top's scan chain list is the same too
(``runs/021-handoff-manifest.txt``). The plain timing session matches
sign-off within 0.1 ps (``runs/021-handoff-timing.txt``).

Not done
--------

- The next base-layer build was taken only through global routing (run
  020).
- The top's patch changes every metal and via mask from M1 to M7.
- No scan test patterns were generated.
