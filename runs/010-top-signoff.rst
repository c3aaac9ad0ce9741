010 Top sign-off runs
=====================

We ran the sign-off command on the routed top of run 009 (last row), with
the committed configuration and with a draft of it. The two differ in the
tile's views alone. The committed configuration still names the placed
views in ``build/mxu_tile/views``: a tile of 80.158 um with an ideal clock
and no typical corner, while the layout and its merged GDS carry the routed
tile of 78.515 um. The draft names the routed views that we wrote into
``build/mxu_top/tile_views`` for run 009, typical corner included, and the
bumps of the last section below. All runs used 2 or 3 cores.

Committed configuration
-----------------------

``signoff run signoff/mxu_top.toml --only timing`` stops at once, and so
does every check that times or simulates the netlist::

    ERROR slack        0 of 1 items passed, 8 s
            error run: a macro's lib has no entry for TT, typical or typical

The layout group and the whole run place the tile pins where the old LEF
of 80.158 um has them, away from the routed tile's, so that thousands of
nets end short of their pins::

    FAIL  routing      2 of 22 items passed, 533 s
            fail opens: 9249 of 41541 signal nets open: _14880_ (u_tile_r3_c0/rst_in
            on M4 at 11.136 64.044 um does not reach _20816_/Y), ...
    FAIL  lvs          5 of 7 items passed, 652 s
            fail opens: 9245 of 41543 nets open: ...

The whole run (``signoff run signoff/mxu_top.toml``, 3 cores) had these
verdicts when this record was written, with drc still at work past the
55th of its 267 windows of 10 um:

.. list-table::
   :header-rows: 1

   * - verdict
     - checks
   * - PASS
     - lock, design, bench, coverage, placement, grid, macros
   * - N/A
     - frozen, rebuilt, antenna
   * - ERROR, no typical view of the tile
     - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions, power, ir, size, gatesim, equiv, rtl, structure,
       crossings
   * - FAIL, tile pins of the old LEF
     - routing (9,249 opens), lvs (9,245 opens, 29 shorts)
   * - not yet judged
     - drc, mutants, levels, goals, faults, record

With the routed tile's LEF, the draft's lvs finds neither the opens nor
the shorts, so both come from the old LEF.

The 55 windows that drc had finished hold, beside the rules that stock
blocks break, 162 markers of V0.AUX.1-2, 104 of GCUT.AUX.1, 14 of M4.W.5,
11 of V1.M2.EN.2 and one each of M2.A.1 and M3.A.1. In the first 39
windows some 60 of the V0.AUX and GCUT markers lay in the HB1xp67 and
HB2xp67 delay cells, which the
platform's list of cells not to use bars and which run 009 freed for hold
repair, and most of the rest in SDFHx1 flops beside them. Whether the
tile's SDFHx1 flops show the same markers where the tile's own run did not
sample them is not known.

Draft configuration
-------------------

The draft ran the timing, layout, logic, lvs and levels checks separately
(``--only``), on the same layout.

.. list-table::
   :header-rows: 1

   * - group
     - verdict
     - figures
   * - timing
     - every check passes (slack 36 of 36, clocks 16 of 16, sdc 21 of 21,
       constrained, exceptions, electrical, parasitics, corners)
     - setup +91.9 ps at SS, +177.8 at TT, +222.9 at FF (func); hold
       +34.1 at SS, +19.0 at TT, +11.4 at FF; clock latency 540 ps, skew
       65 ps and port skew 10 ps over the top's own registers at SS; clock
       slew 27 ps
   * - layout
     - placement, grid, macros, routing and power pass; antenna is N/A
     - 31,816 cells, 4,328 um2, no router marker, 332 mm of wire; 14.5 mW
       for the top's own cells
   * - ir
     - passes without the tiles' power, fails with it
     - 1.06% without; with 14 mW for each tile, 3.15% (VDD) and 3.29% (VSS)
   * - logic
     - size, structure, equiv, crossings and rtl pass
     - scan outputs left out of the comparisons as ``[[inserted]]`` says
   * - lvs, levels
     - pass
     - lvs 7 of 7, with the tiles traced to their pins; levels finds the
       tile's own whole run passed on this GDS
   * - drc
     - not run in the draft
     - the whole run above reads the same GDS

The report's lines for the closest checks::

    setup/func/SS 0.091863 ns (at least 0), u_a_control.read_pointer$_DFF_P_/QN
        to g_west[2].u_a_slice.launch_data[8]$_DFF_P_/D
    hold/func/FF 0.01139 ns (at least 0), g_west[3].u_a_slice.port_data[5]$_DFF_P_/QN
        to g_west[3].u_a_slice.port_data[4]$_DFF_P_/SI
    port_skew/func/SS/clk 0.0098262 ns (at most 0.04165), ... 0 of 1290 port registers over

The tile's own hand-off views in ``build/mxu_tile/views_final`` came out
during these runs, with the same LEF byte for byte and Liberty from the
parasitics of the tile's sign-off. Timed by them (``--only
slack,parasitics,corners,electrical``) the top gives the same figures to
the ps, setup +91.9 ps and hold +11.4 ps, and all four checks pass. The top's
flow now reads that folder by default.

Sign-off's hold at FF (+11.4 ps) is within 0.2 ps of the flow's last
report (+11.6 ps), and its setup at SS 9 ps better. The flat figures of run
009 stand: the top's registers at 516 to 591 ps and the tiles' registers at
their pin plus 147 to 190 ps, 452 to 596 ps in all at SS with derates.

Supply bumps
------------

The supplies enter as bumps on M9 at a regular pitch, which sign-off takes
as ``[power] sources``. We put a VDD and a VSS bump every 43.2 um (every
other M9 strap of each net, rows staggered), 72 and 64 points, into the
committed configuration. With the top's own cells alone (14.5 mW) the drop
is 1.06%. The tiles bring 14 mW each (their own run says 13.99 mW), 238 mW
in all, and the drop then exceeds the top's 2%:

.. list-table::
   :header-rows: 1

   * - bumps
     - VDD drop
     - VSS drop
     - worst place
   * - every 43.2 um, staggered
     - 3.15%
     - 3.29%
     - centre of tile (3, 0)
   * - every 21.6 um, on every strap
     - 2.56%
     - under 2%
     - centre of tile (3, 0)
   * - a pair every 42.5 um, centred on the tiles
     - 3.40%
     - 2.83%
     - centres of tiles (1, 0) and (0, 0)

Sign-off draws each tile's current at its centre. The top's own cells in
the north strip drop 2.5% as well with the 43.2 um bumps, so the drop is
spread over the M8 and M9 straps (1.6 um wide, in pairs 3.6 um apart on a
21.6 um pitch) and not local to the tile pins. The fix is in the grid:
straps of each net interleaved across the whole pitch and about 4 um wide
on M8 and M9, which needs the floorplan and everything after it again. It
was not run.

Not run or not finished: drc to the end, mutants, gatesim and the rest of
the whole run with the routed views, and a whole run of the draft. The
committed configuration needs the tile's hand-off views, typical corner
included, before its timing, power and logic checks can judge this layout.
