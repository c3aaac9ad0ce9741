025 Release 1.3: a new base-layer build with the power recovered, signed off
============================================================================

``make signoff THREADS=8 TOP_THREADS=8`` on a clean checkout of commit
``760b55d``, with ``build/`` linked to an empty folder. No ``--record`` was
given, so each level's record check compared the run with the rows that
run 024 renewed. The run took 97 minutes (5,837 s) and ended with exit 0.
``make handoff HANDOFF_RUN=run-025`` followed in the same checkout, after it
was brought to ``9628e3e``, whose commits since ``760b55d`` change only
documents, run records, the pictures and the hand-off's comparison with
release 1.2.

.. code-block:: text

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 4132 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's record check passed 24 of 24. The tile's DEF (``7bb979eb...``)
and the top's (``f224d21b...``) equal those of run 024 byte for byte.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS / hold at FF
     - +10.0 / +9.5 ps
     - +39.2 / +8.1 ps
   * - placed cells, cell area
     - 22,401, 3,461.3 um2 (60.1%)
     - 27,373, 4,038.4 um2
   * - power at TT on the workload
     - 13.48 mW
     - 230.26 mW, 14.59 mW of it the top's own
   * - static IR drop
     - 0.27%
     - 1.00% VDD, 1.15% VSS
   * - SLVT share
     - 11.6%
     - 1.4%

The project's own checks in the same run all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - SS setup +12.2 ps, FF hold +5.5 ps
   * - stall and broadcast report
     - SS +29.6 ps (latest T0 input 414.2 ps, slowest feedthrough
       69.8 ps), FF +5.5 ps
   * - flat clock report
     - SS insertion 508.7 ps, skew 56.8 ps; FF 333.8 ps, 44.0 ps
   * - scan shift, four-state
     - all 21 chains pass; no unknown control output in 1,131 cycles
   * - targets
     - SLVT 11.6% tile, 1.4% top; IR together 1.43%
   * - spare check
     - tile 336 of 22,401 cells (1.50%), top 420 of 27,373 (1.53%), all
       free
   * - spare trial
     - both levels clean; ``spare_g00_reg_1`` captures through its gate,
       setup +644.1 ps (tile) and +598.7 ps (top)
   * - router counts
     - every stage ends at 0

Hand-off
--------

``make handoff`` passed. Its manifest compares content with release 1.2's
hand-off (``runs/021-handoff-content.txt``): every view is changed, none is
the same and none is new (``runs/025-handoff-manifest.txt``). The content
list of this hand-off is ``runs/025-handoff-content.txt``, for the next
release. The plain timing session is ``runs/025-handoff-timing.txt``.

Not done
--------

- The power target holds by 0.7 mW (230.26 against 231.0 mW).
- No scan test patterns were generated.
