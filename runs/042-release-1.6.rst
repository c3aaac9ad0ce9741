042 Release 1.6
================

``make signoff THREADS=6 TOP_THREADS=6`` ran on a clean checkout of
``097d1b4`` with ``build/`` linked to an empty folder, and took 3,169 s,
part of it beside run 041's last steps. ``make signoff-833 THREADS=6``
(12 minutes) and ``make handoff HANDOFF_RUN=run-042`` (1 minute) followed in
the same checkout.

::

    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed at both levels, the record checks passed against
the rows renewed in run 038 (24 of 24 at the tile), and the top's DRC
passed. The tile's DEF (md5 4058c7e1...) and the top's (md5 7863c8c9...)
are those of runs 038, 039 and 041, built there at 8 threads.

Project checks
--------------

::

    pass  utilization: 56.37% of the core's 5561.3 um2, window 55.5% to 57.5%
    pass  utilization: 57.87% of the core's 5561.3 um2, window 57.0% to 58.0%
    top floorplan: PASS
    setup_wns_ps 8.3 ... PASS flat timing SS       hold_wns_ps 10.3 ... PASS flat timing FF
    worst slack 37.5 ps, latest T0 input 404.6 ps, slowest feedthrough 71.1 ps   PASS stall report SS
    worst slack 10.3 ps, latest T0 input 238.4 ps, slowest feedthrough 44.9 ps   PASS stall report FF
    insertion_ps 514.1, skew_ps 61.2   PASS clock report SS
    scan shift: all 21 chains passed
    four-state: no unknown control output in 1131 sampled cycles
    pass mxu_top: SLVT 158 of 25962 cells, 0.6% (at most 25.0%)
    pass IR drop of the levels together 1.53% (at most 3.0% per rail)
    pass unit power at TT 228.42 mW at 769 ps (at most 250.2 mW)
    SPARES PASS, SPARE TRIAL PASS (both levels), ROUTE COUNTS PASS

The tile's SLVT share is 18.9% (4,258 of 22,523 cells), its IR drop
0.36% VDD and 0.29% VSS, the top's 1.08% VDD and 1.17% VSS.

The 1.2 GHz grade
-----------------

::

    SIGNOFF PARTIAL mxu_tile (not signed off): 9 passed        setup +24.8 ps, hold +10.8 ps, 12.359 mW
    SIGNOFF PARTIAL mxu_top (not signed off): 9 passed         setup +45.1 ps, hold +10.5 ps, 14.143 mW
    pass unit power at TT 211.88 mW at 833 ps (at most 231.0 mW), the top's 14.14 mW and 16 tiles of 12.359 mW

The top's run named the tile's run at 833 ps, counted no tile power, and
the targets added sixteen tiles of that run (design review R51).

Hand-off
--------

The hand-off passed. Its manifest marks every view as changed against
release 1.5's hand-off content, except the tile's abstract, which is the
same (``runs/042-handoff-manifest.txt``). The content of every file equals
that of run 039's hand-off (``runs/042-handoff-content.txt``). The plain
session reads the top's sign-off figures within 0.4 ps, except func setup
at SS, 5.2 ps under sign-off on the OA332x1 arc that run 039's record
describes, which the comparison notes; the flat session's clock table
reads 514.1 ps and 61.2 ps at SS and 339.4 ps and 48.9 ps at FF in both
modes, with no register unclocked (``runs/042-handoff-timing.txt``).

The tile's area by function and origin is ``runs/042-area-tile-1.6.txt``.
