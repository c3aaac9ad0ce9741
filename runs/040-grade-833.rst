040 The 1.2 GHz grade on release 1.6's layouts
===============================================

``make signoff-833 THREADS=8`` ran at ``425a468`` after run 039, in the
same folder: each level's sign-off with ``--only timing,power``,
``MXU_CORE_PERIOD=833`` and ``-D bench_period=0.833``, each in its own
output folder, and then the targets' power check at 833 ps.

::

    SIGNOFF PARTIAL mxu_tile (not signed off): 9 passed
    SIGNOFF PARTIAL mxu_top (not signed off): 9 passed
    pass unit power at TT 227.31 mW at 833 ps (at most 231.0 mW)

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - power at TT
   * - tile
     - +24.8 ps
     - +10.8 ps
     - 12.359 mW
   * - top
     - +45.1 ps
     - +10.5 ps
     - 227.31 mW, of it the top's own 14.14 mW

The unit's figure is wrong. Sign-off counts each copy of a hardened
block with the power of the block's own whole run, and the only whole run
of the tile is the release run at 769 ps (13.323 mW). The top's run at
833 ps thus added sixteen tiles at 769 ps to its own power at 833 ps:
14.14 + 16 x 13.323 = 227.31 mW. The targets took that figure as the
unit's, since it held tile power. An earlier trial on run 038's layout
had given 211.88 mW, its top's own power with sixteen tiles of 12.359 mW
added by the targets; why that trial's top run counted no tile power was
not recorded.

The fix (design review R51): the top's configuration names the tile's run
whose power it counts (``tile_report``), the 1.2 GHz run names the tile's
run at 833 ps, which sign-off does not count since it is a run of part of
the checks, and the targets add sixteen tiles of that run and fail when
the top's figure already holds any other tile power. Run 041 tried it on
the same layouts, and run 042 is the release run with it.

The timing figures stand: they do not depend on the tiles' power.
