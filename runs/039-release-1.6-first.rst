039 Release 1.6, first release run
===================================

``make signoff THREADS=8 TOP_THREADS=8`` ran on a clean checkout of
``3d8b749`` with ``build/`` linked to an empty folder, and took about 50
minutes. The commits up to ``425a468`` changed only the checks' notes, the
hand-off's timing comparison and ``runs/runs.csv``, and ``make handoff
HANDOFF_RUN=run-039`` ran in the same folder at ``425a468``.

::

    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock, record and DRC checks were among the passes. The tile's DEF
(md5 4058c7e1...) and the top's (md5 7863c8c9...) are those of run 038.
Every project check passed, with the figures of run 038: setup at SS tile
+8.5 ps, top +42.7 ps, flat +8.3 ps; hold at FF +10.8, +10.5 and
+10.3 ps; stall report +37.5 / +10.3 ps, latest T0 input 404.6 ps,
slowest feedthrough 71.1 ps; flat insertion 514.1 ps and skew 61.2 ps;
IR drop 0.36% / 1.17% / 1.53%; SLVT 18.9% / 0.6%; unit 228.42 mW at
769 ps; spares 336 (1.49%) and 420 (1.62%), all free; scan shift on all
21 chains; every routing stage at 0.

Hand-off
--------

The hand-off passed. Its manifest marks every view as changed against
release 1.5's content (``runs/034-handoff-content.txt``) except the
tile's abstract, which is the same, since the tile's outline and pins are
release 1.5's. Its content is that of run 042's hand-off, file for file
(``runs/042-handoff-content.txt``).

The first hand-off run at ``3d8b749`` failed its timing comparison: the
plain session, on the hand-off files with the tile's timing model, read
+37.5 ps of func setup at SS against sign-off's +42.7 ps, on the path from
``u_a_control.read_pointer`` to ``g_west[3].u_a_slice.launch_data[120]``.
Sign-off reads that path at +45.0 ps; the place-and-route tool's timer,
which the plain session runs on, reads the conditional arc of OA332x1 from
A2 to Y on it 6 ps slower. A plain figure below sign-off's is on the safe
side for the chip, so from ``425a468`` the comparison fails a plain figure
more than 2 ps above sign-off's and notes one below it
(``runs/042-handoff-timing.txt``, the same as run 039's). It was seen to
fail on a sign-off
figure 7.5 ps under the plain one.

Why this run is not the release
-------------------------------

The 1.2 GHz grade's run on the same layouts (run 040) composed the unit's
power at 833 ps from tiles at 769 ps. The fix changes
``signoff/mxu_top.toml``, so that the release run was made again at the
fixed commit (run 042), which rebuilt the same layouts.
