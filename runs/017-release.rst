017 Release run: both levels from a clean checkout
==================================================

``make signoff`` ran on a clean checkout of commit ``63f9ed1`` with
``build/`` linked to an empty folder, on 8 threads, with
``TILE_SIGNOFF_ARGS=--record TOP_SIGNOFF_ARGS=--record`` so that the run
wrote the figures of ``runs/signoff.csv`` (committed in ``468b4f2``). It
rebuilt the tile from synthesis to GDS, signed it off, wrote its views,
rebuilt the top on them, signed it off and ran the project's own checks. It
took 5,409 s. ``make handoff`` followed on the same checkout and passed.
The top's layout came out identical, byte for byte, to the one built in the
working tree for runs 015 and 016.

::

    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 3902 s
    PASS  clocks       16 of 16 items passed, 1027 s
        port_skew/func/SS/clk | 0.03092 ns (at most 0.04165), 0 of 1294 port registers over
    PASS  goals        4 of 4 items passed, 0 s

The record check was not compared, since the run wrote the record. The lock
check compared the limits with the locked copies and passed.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS (ps)
     - +11.2
     - +109.5
   * - hold at FF (ps)
     - +5.3
     - +7.1
   * - static IR drop
     - 0.28%
     - 1.04% VDD, 1.20% VSS
   * - power at TT on the workload
     - 13.99 mW
     - 239.4 mW, 223.9 mW of it in the tiles
   * - placed cells
     - 20,958
     - 27,609 besides the tiles
   * - mutants caught, all and control
     - 100%, 100% (with the tile bench)
     - 29 of 30, 19 of 20
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - DRC beyond the kit's stock classes
     - 0
     - 0 (258 rules)

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - result
   * - flat timing, SS
     - setup +9.5 ps, hold +23.4 ps
   * - flat timing, FF
     - setup +236.5 ps, hold +5.9 ps
   * - stall and broadcast report, SS
     - worst slack +32.4 ps, latest T0 input 356.2 ps (tile (3, 0)
       ``b_in[57]``), slowest feedthrough 65.1 ps
   * - stall and broadcast report, FF
     - worst slack +8.2 ps, latest T0 input 231.4 ps, slowest feedthrough
       42.5 ps
   * - flat clock report, SS
     - insertion 517.4 ps, skew 65.5 ps (122.8 ps with derates mixed)
   * - flat clock report, FF
     - insertion 341.7 ps, skew 47.1 ps (84.0 ps with derates mixed)
   * - scan shift
     - all 21 chains pass in both domains
   * - four-state reset check
     - no unknown control output in 1,131 sampled cycles, RTL and netlists
   * - SLVT share, tile and top
     - 14.8% and 2.5%
   * - IR drop of the levels together
     - 1.49%
   * - hand-off plain session against sign-off
     - within 0.4 ps at every mode and corner; flat insertion 516.4 ps and
       skew 62.9 ps at SS with the sign-off parasitics

The clock report's table of levels in this run listed one register a level,
because the mixed-derate figure added in ``b05dc8b`` reused a loop variable.
Its insertion, skew and verdict lines were right. The fix is in ``468b4f2``,
and the table, run again on the same layouts, gives the top's registers 451.9
to 508.0 ps and the tiles' 466.8 to 517.4 ps at SS.

Not checked: no test patterns were generated, and the antenna check has
nothing to judge on ASAP7. The flow's routed repair left 10 router
violations in its last round, and sign-off's DRC found none beyond the
stock classes in the merged GDS.
