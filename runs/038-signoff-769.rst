038 Sign-off at 769 ps, without and then with --record
======================================================

Both levels were signed off at 769 ps on the layouts of run 036 (build
10, the tile) and run 037's scripts on that tile (the top), first without
``--record``, so that the record check would list every figure that moved
against release 1.5's rows, and then with it. The project's checks ran on
the same layouts, the flat ones on sign-off's netlists and parasitics.

Without --record
----------------

::

    SIGNOFF FAIL mxu_tile (not signed off): 27 passed; failed: record
    SIGNOFF FAIL mxu_top (not signed off): 29 passed; failed: record

Every other check passed at both levels, the top's DRC among them (1,742
s). The record check named these figures:

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - release 1.5
     - 769 ps
     - cause
   * - tile
     - period_ns
     - 0.833
     - 0.769
     - the speed grade
   * - tile
     - max_delays_ns
     - 1.4597
     - 1.3852
     - the feedthrough bounds, T0 arrival 461 ps and feedthrough 87 ps
       against 500 ps and 95 ps
   * - tile
     - power_mw
     - 12.103
     - 13.323
     - the clock at 769 ps (12.359 mW at 833 ps on the same layout, run
       040), SLVT and the fixed pass-through buffers
   * - top
     - period_ns
     - 0.833
     - 0.769
     - the speed grade
   * - top
     - max_delays_ns
     - 1.048
     - 0.969
     - the reset and crossing bounds of one core period
   * - top
     - power_mw
     - 207.70
     - 228.42
     - sixteen tiles of 13.323 mW and the top's own 15.26 mW at 769 ps

The tile's cell area (3,163.4 to 3,194.0 um2) and everything else stayed
within the record's tolerances. A first tile run had failed its power and
IR checks because the bench ran the workload at its own 0.834 ns against
the constraints' 0.769 ns, and the power check asks for the same period;
the power workload now takes ``+period_ns`` from ``bench_period``.

With --record
-------------

::

    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's run with ``--record`` followed on the same layout, and both
rows of ``runs/signoff.csv`` were renewed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
     - flat
   * - setup at SS
     - +8.5 ps (L3)
     - +42.7 ps
     - +8.3 ps
   * - hold at FF
     - +10.8 ps
     - +10.5 ps
     - +10.3 ps
   * - port registers from the mean at SS (at most 38.45 ps)
     - 10.3 ps
     - 32.2 ps
     -
   * - static IR drop
     - 0.36%
     - 1.17%
     - 1.53% together
   * - SLVT share (targets)
     - 18.9%
     - 0.6%
     -
   * - power at TT on the workload
     - 13.32 mW
     - 228.42 mW (unit)
     -

Stall and broadcast report: +37.5 ps at SS and +10.3 ps at FF, the latest
T0 input at 404.6 ps (budget 461 ps), the slowest feedthrough 71.1 ps
(budget 87 ps). Flat clock: insertion 514.1 ps and skew 61.2 ps at SS.
Scan shift passed on all 21 chains, four-state on both levels, the spare
check on both levels (336 and 420 spares, all free), the floorplan checks
(tile 57.87% routed, 56.37% placed), route counts and the targets.

The spare trial failed at first on the top: the router's passes over the
trial's 300 new nets left 37 open port pins along the north and east
edges, swinging between 26 and 86 for 20 passes. Each pass now also rips
up the nets of the cells within 3 um of a violation, and a change that
twelve passes do not close is routed again whole from the guides, which
ends at 0 violations and 0 wiring faults (``flow/spare_trial.tcl``). The
tile's trial closes in its first pass. The metal-only patch stage
(``flow/top/patch.tcl``) keeps the passes alone and was not run.

What was not checked
--------------------

* The top's hold buffers are 6,461 of 25,962 placed cells (run 037's
  census), up from 5,321 in release 1.5.
