028 Release 1.4 candidate: the kept top, its second hold repair, and the renewed record
=======================================================================================

Both levels were built from an empty build folder on 8 threads, the tile
at commit ``b3dd649`` and the top at ``f417bbc``, and judged against the
rows of ``runs/signoff.csv`` as they stood before the top's row was renewed.

Tile
----

The tile's DEF is trial B's of run 027 byte for byte (``6e77eb64...``).
Its whole sign-off run (``make tile-signoff``, without ``--record``) gave
SIGNOFF PASS, 28 checks passed, the lock and DRC among them, and the record
check passed 24 of 24 against the tile's row. That row was renewed at commit
``6d8f3f9`` by a whole run with ``--record`` on the same layout, after a
whole run without it had failed only the record check, on the three
figures that run 027 lists:

.. code-block:: text

   FAIL  record       21 of 24 items passed, 0 s
           fail cell_area_um2: 3135.9, recorded as 3461.3 (within 69.2)
           fail power_mw: 12.222, recorded as 13.479 (within 0.27)
           fail synth_cells: 19665, recorded as 18865 (within 377)

The causes are run 027's: synthesis with the small drives at high effort
(cells -9.4%, synthesized cells +4.2%), which also lowers the power by 9.3%
(combinational power 5.574 to 4.280 mW). The full tables of the tile's
area are in ``runs/028-area-tile-1.4.txt`` (``make tile-area``).

Two more DRC runs of sign-off on the identical layout, with the sample
seeds 1 and 2, passed as well (36 of 64 windows each; 14,807 and 15,395
markers in the stock classes).

Top: release 1.3's routed top on the new tile
---------------------------------------------

The tile's LEF is release 1.3's byte for byte (``b169eeee...``), so the
top was first kept whole: laid out on release 1.3's tile views, it rebuilt
release 1.3's routed DEF byte for byte (``f224d21b...``), and sign-off
timed it with the new tile's views (all checks but ``drc``). Every check
passed but ``record`` and ``frozen``, and two margins fell:

- Hold at FF, +8.1 to +3.0 ps, under the floor of +5.0 ps: tile
  ``u_tile_r2_c3``'s ``drain_out[221]`` into ``u_drain.capture2[221]``.
  The top is the same, so the change is the tile's view: the path is at
  least 5.1 ps faster than in release 1.3, whose worst hold anywhere was
  +8.1 ps. The view's clock-to-output tables for ``drain_out[221]`` differ
  by 1 to 2 ps at their smallest slews (141.8 against 143.0 ps at the
  first entry) and use other slew indices; the rest of the change was not
  broken down.
- Setup at SS, +39.2 to +6.0 ps, above the floor:
  ``g_north[0].u_b_slice.launch_data[72]`` into ``u_tile_r0_c0/b_in[72]``.
  In the tile, ``b_in[72]`` now reaches its T0 register through a pair of
  small RVT inverters (INVxp33, INVxp67, cells that repair inserted) on
  the net that also drives the feedthrough's output buffer. The
  tile's setup requirement at that pin at SS rose from -12.7 to +79.5 ps
  at the table's slowest entry. The tile meets its own budget there (its
  worst path is +6.8 ps, elsewhere); the top's launch path was built
  against release 1.3's requirement.

``frozen`` stopped with an error: ``frozen.start is the final layout
itself``. Sign-off refuses a start whose content equals the final layout,
which is what a kept layout is. A copy of the start with one comment line
added passed all 26 items; that copy was a probe only and was not used.

A second trial laid the top out again from the same scripts on the new
tile's views (``TOP_TILE_VIEWS=build/mxu_tile/views_final``). It failed
sign-off (all checks but ``drc``) on two checks: ``electrical``, 188 pins
over the slew limit of 320 ps at SS (the scan enable of the west A slice
of row 3, 438 ps behind a BUFx2 RVT that repair had inserted), and
``slack``, hold at FF -11.8 ps from ``a_data[493]`` into a port register
of the same slice (39 ends). Setup was +40.1 ps and the unit 210.29 mW.
Both faults lie in the top's scripts and would have needed new work on its
tree and repair; the kept top needed only hold padding, so this trial was
dropped.

The candidate keeps release 1.3's top and repairs it once more
(``flow/top/top.mk``, section "Hold repair on the current tile"): the
layout stages read release 1.3's tile views as before and rebuild its
routed database, and a new stage runs the top's routed hold repair
(``flow/top/eco.tcl``) again on that database with the current tile's
views. Its first round buffered 146 nets whose slews into the tiles' pins
the new views bound more tightly (194 buffers) and 3 long wires, resized
140 cells and put 28 hold buffers at 35 ends under the margin; it was kept, and the two
rounds after it were undone, since each gained less than it cost.
The router ended each pass at 0 violations (``make route-counts``). One
build went wrong on the way: the tile views given to the finishing stage
alone reached every stage before it, and the whole top was laid out on
the new views; the setting is now private to that stage, and the top was
built again from an empty folder.

Sign-off's ``[frozen]`` now compares the final top with release 1.3's
routed DEF and passes 11 of 11: logic up to sizes and buffers, the clock
tree, ports, pins, pin order, outline, and the layers M8, M9, V0, V7 and V8
are kept. The earlier configuration also kept the netlist, the placement,
the base layers and the wires on M1 to M7; the second hold repair changes
all four (16 of 26 items failed on them, as expected), so they are no
longer claimed. Its figures: 225 cells added, none
removed, 118 resized, 152 moved (each by a few sites, beside a new
buffer), 739 nets routed again.

The top's run without ``--record`` (all checks but ``drc``; ``frozen`` ran
in its own output folder, since the start had not yet been unpacked)
failed only ``record``:

.. code-block:: text

   FAIL  record       22 of 24 items passed, 0 s
           fail power_mw: 210.13, recorded as 230.26 (within 4.61)
           fail setup_slack_ns: 0.006023, recorded as 0.039179 (within 0.0167)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4 candidate
     - cause
   * - power_mw
     - 230.26
     - 210.13
     - the tiles at 12.222 mW against 13.479 (-20.1 mW for sixteen); the
       top's own 14.574 mW against 14.590
   * - setup_slack_ns
     - 0.039179
     - 0.006023
     - the tile's setup requirement at ``b_in[72]`` (above)
   * - hold_slack_ns (within 2%)
     - 0.008138
     - 0.007206
     - ``u_tile_r2_c3/drain_out[222]`` into ``u_drain.capture2[222]``,
       padded to the repair's margin with the new views
   * - cell_area_um2 (within 2%)
     - 4,038.4
     - 4,065.1
     - the hold repair on the new views (+0.7%)
   * - wire_length_um (within 2%)
     - 321,780
     - 325,710
     - the same (+1.2%)

The run with ``--record`` followed on the same layout (section "Record").

Project checks on the candidate
-------------------------------

``make tile-check top-check flat-timing flat-stall-report clock-report
scan-shift four-state spares-check spare-trial`` on 4 threads, and ``make
route-counts``, all passed:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3 (run 025)
     - release 1.4 candidate
   * - flat setup at SS / hold at FF
     - +12.2 / +5.5 ps
     - +12.0 / +6.6 ps
   * - stall report at SS / FF
     - +29.6 / +5.5 ps
     - +36.9 / +6.6 ps
   * - latest T0 input / slowest feedthrough at SS
     - 414.2 / 69.8 ps
     - 410.6 / 69.5 ps
   * - flat insertion / skew at SS
     - 508.7 / 56.8 ps
     - 509.3 / 56.8 ps
   * - scan shift
     - 21 chains pass
     - 21 chains pass

Four-state, the spare check and the spare trial of both levels passed, and
every routing stage of both levels ends at 0 violations, the new stage
included.

Corrections
-----------

- The finishing stage of both levels now copies the hold repair's result
  over the flow's routed database every time (commit ``58c8b25``). Before,
  a rerun of the routing stage whose result had not changed left the
  routed database without the hold repair, and the top's finish read it:
  26,316 cells and -6.9 ps of hold at FF in the flow's report, against
  27,373 and +10.8 ps.
- In a working tree, ``make -s -p`` meant as a listing ran the default goal
  and started a tile sign-off run in the build folder. It was stopped, the
  tile's build was removed and built again, and nothing from it was used.

Record
------

The top's run with ``--record`` (all checks but ``drc``, ``frozen``
among them; 29 passed, ``record`` wrote 23 figures) renewed the top's row
of ``runs/signoff.csv``: power 230.256 to 210.129 mW, setup 0.039179 to
0.006023 ns, hold 0.008138 to 0.007206 ns, cell area 4,038.44 to 4,065.06
um2 and wire length 321,776 to 325,715 um, for the causes in the table
above. The other figures are unchanged. The release run (run 030)
compares against this row and the tile's row of ``6d8f3f9``.
