029 Release 1.4, first release run, repeated as run 030
=======================================================

``make signoff THREADS=8 TOP_THREADS=8`` on a clean checkout of commit
``cbd74f5``, with ``build/`` linked to an empty folder, and then ``make
handoff HANDOFF_RUN=run-029`` in the same checkout. The run took 40 minutes
(2,428 s) and ended with exit 0.

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  frozen       11 of 11 items passed, 60 s
   PASS  drc          3 of 3 items passed, 1692 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mxu_top: 31 passed; not applicable: antenna, rebuilt, faults

Every project check passed and the hand-off passed. At that commit the
start of the top's ``[frozen]`` section, release 1.3's routed DEF, was a
committed file of 2.8 MB (``flow/top/release_1_3/mxu_top_final.def.xz``).
Commit ``dc8426d`` removes it: the flow writes the same DEF from the
rebuilt layout and checks it against run 025's checksum. Run 030 repeated
this run at ``dc8426d`` and gave the same tile and top DEFs
(``6e77eb64...``, ``e99d02f7...``), the same sign-off figures and verdicts,
the same project check results and a hand-off of the same content; its
record (``runs/030-release-1.4.rst``) holds the figures and the hand-off
files, and names release 1.4.
