024 Release 1.3 candidate: sign-off without the record, then the record renewed
================================================================================

Both levels were built in the working tree at 8 threads from the flow of
commit ``69702b8`` (tile) and ``a6e859b`` (top), and judged against
release 1.2's ``runs/signoff.csv`` before it was renewed.

Tile
----

The tile's whole sign-off run passed (``make tile-signoff
TILE_SIGNOFF_ARGS=--record``, 28 checks), and wrote the tile's row. A second
whole run without ``--record``, started beside it, compared with that new
row rather than release 1.2's, because both read ``runs/signoff.csv`` from
the same tree. The comparison with release 1.2 was therefore made again on
the same layout, with release 1.2's row in place (``--only
size,routing,power,slack,exceptions,constrained,record``):

.. code-block:: text

   FAIL  record       9 of 11 items passed
           fail exceptions: 5, recorded as 4 (within 0.02)
           fail power_mw: 13.479, recorded as 14.205 (within 0.284)

- ``power_mw`` moved by -5.1%: the power recovery, the tree without
  BUFx12 and the spare clock gates (runs 022, 023).
- ``exceptions`` rose by one: the case analysis that holds the spare
  gates' enables open (*Mugwort-MXU specification*, section "Spare
  cells").
- Within 2%: cell area 3,395.7 to 3,461.3 um2 (+1.9%), wire length
  122,912 to 125,042 um (+1.7%), longest max delay +0.4%, setup +10.1 to
  +10.0 ps. Hold went from +6.1 to +9.5 ps.

An unplanned ``make -B`` in the working tree later rebuilt the tile from
synthesis and ran its sign-off again. The layout that sign-off exported was
the same, byte for byte (``8a589079...``), and that run passed with the
renewed row (record 24 of 24).

Top
---

The first top layout failed the hold floor at sign-off: +4.6 ps from tile
``u_tile_r2_c3``'s drain output into ``u_drain.capture2[243]``, with the
capture registers moved to RVT by the recovery. Its run without
``--record`` (all checks but ``drc``) failed only ``record``:

.. code-block:: text

   FAIL  record       19 of 24 items passed
           fail cell_area_um2: 4056.2, recorded as 4298.1 (within 86)
           fail exceptions: 14, recorded as 13 (within 0.02)
           fail power_mw: 230.32, recorded as 243.23 (within 4.86)
           fail setup_slack_ns: 0.039889, recorded as 0.079022 (within 0.0167)
           fail wire_length_um: 3.2206e+05, recorded as 3.3369e+05 (within 6.67e+03)

Keeping the capture registers LVT gave +5.0 ps. The routed hold repair
then saw 3 ps more hold uncertainty at those registers
(``flow/top/eco.tcl``), and the third layout read +8.1 ps. Its run with
``--record`` (all checks but ``drc``, 28 passed) wrote the top's row:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 candidate
     - cause
   * - power_mw
     - 243.233
     - 230.256
     - recovery at both levels, tile tree, spare gates (-5.3%)
   * - setup_slack_ns
     - 0.079022
     - 0.039179
     - recovery down to its floor of 35 ps in the flow; the worst path runs
       from the A ingress control into the launch registers of row 3
   * - hold_slack_ns
     - 0.00556
     - 0.008138
     - capture registers LVT and padded with 3 ps more
   * - cell_area_um2
     - 4298.08
     - 4038.44
     - smaller and fewer cells after the recovery and RVT hold buffers
       (-6.0%)
   * - wire_length_um
     - 333,688
     - 321,776
     - new layout (-3.6%)
   * - exceptions
     - 13
     - 14
     - the spare gates' case analysis
   * - synth_cells
     - 12,232
     - 12,207
     - synthesis of the same RTL without release 1.1's netlist in the
       layout (the figure is from synthesis either way)

A run without ``--record`` on the third layout, with release 1.2's row in
a second checkout of the same commit, ran at the same time. It failed only
``record``, on the same five figures:

.. code-block:: text

   FAIL  record       19 of 24 items passed
           fail cell_area_um2: 4038.4, recorded as 4298.1 (within 86)
           fail exceptions: 14, recorded as 13 (within 0.02)
           fail power_mw: 230.26, recorded as 243.23 (within 4.86)
           fail setup_slack_ns: 0.039179, recorded as 0.079022 (within 0.0167)
           fail wire_length_um: 3.2178e+05, recorded as 3.3369e+05 (within 6.67e+03)
   SIGNOFF FAIL mxu_top (not signed off): 28 passed; failed: record

The project's own checks on the third top layout (flow parasitics):
flat timing +12.2 ps setup at SS and +5.5 ps hold at FF (``a_data`` into a
port register), stall report +29.6 ps at SS (latest T0 input 414.2 ps,
slowest feedthrough 69.8 ps) and +5.5 ps at FF, clock insertion 508.7 ps
and skew 56.8 ps at SS. On the first layout scan shift (21 chains), the
four-state check, the spare check (tile 336 of 22,401 cells, top 420 of
27,654), the spare trial (one register of each level captured through its
gate, ``spare_g00_reg_1/D`` setup +644.1 ps in the tile, +598.7 ps at the
top) and the router counts passed.

Not run here
------------

- ``drc`` of the top: a run on the first layout was stopped when the
  layout changed. The release run checks it.
- CI passed on a clean checkout of ``69702b8`` with an empty HOME
  (1,074 s, on a loaded machine).
