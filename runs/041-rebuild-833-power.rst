041 Release 1.6 rebuilt, and the 1.2 GHz power composed again
==============================================================

``make signoff THREADS=8 TOP_THREADS=8`` ran at ``425a468`` on a clean
checkout with ``build/`` linked to an empty folder, on a machine whose
build cache was empty, and took 42.5 minutes. ``make signoff-833
THREADS=8`` followed.

::

    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's DEF (md5 4058c7e1...) and the top's (md5 7863c8c9...) are those
of runs 038 and 039, and every project check passed with their figures
(flat setup at SS +8.3 ps, hold at FF +10.3 ps; flat insertion 514.1 ps;
scan shift on all 21 chains; targets 228.42 mW at 769 ps).

The 1.2 GHz run repeated run 040's figures: tile +24.8 ps setup at SS,
+10.8 ps hold at FF, 12.359 mW; top +45.1 ps and +10.5 ps; the top's run
227.31 mW with ``macro_power_mw`` 213.16 mW, sixteen tiles of the tile's
769 ps run, and 14.14 mW of its own.

The fix of ``097d1b4`` was tried on these layouts before it was committed:
the top's run at 833 ps with ``-D
tile_report=build/signoff/t-tile-833/report.json``, the tile's run at
833 ps, gave 14.14 mW with no tile power, and the note "the power of
mxu_tile is only what Liberty and power.macro_mw state", since that tile
run is a run of part of the checks. Its timing figures were those above.
The targets then read::

    pass unit power at TT 211.88 mW at 833 ps (at most 231.0 mW), the top's 14.14 mW and 16 tiles of 12.359 mW

The new targets check failed on this run's own 833 ps top report, as it
should::

    FAIL unit power: build/signoff/mxu_top-833/report.json: its tiles draw 213.16 mW, but 16 tiles of build/signoff/mxu_tile-833/report.json at 0.833 ns draw 197.74 mW

The hand-off of this run was not used; run 042 is the release run.
