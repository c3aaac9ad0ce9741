020 Release 1.2's function change as a metal-only patch of release 1.1
======================================================================

Release 1.2 changes two functions at the top: a credit that returns while
the count is eight is dropped, and ring address 5 reads REVISION, 0x0102
(*Mugwort-MXU specification*, sections "Drain", "Register ring node" and
"Metal-only changes"). Both are made on release 1.1's routed top with
spare cells and new wires only. Figures come from the flow at 8 threads in
the working tree that became the release commit, and from sign-off runs of
single groups of checks on it.

The base
--------

The top's layout is now built from release 1.1's synthesized netlist,
committed as ``flow/top/base/mxu_top.v`` with a header that names the
commit and target that wrote it, while ``make top-synth`` synthesizes the
changed RTL for sign-off. The floorplan from the committed netlist gave the
same database as before, the later stages were not run again, and the base
DEF is release 1.1's byte for byte (sha256 ``a63900d3...``). A touched
``tools/flow.mk`` made the tile's stamps run its synthesis and sign-off
again: the tile passed (28 checks) and its views came out byte for byte
equal to release 1.1's.

The credit rule
---------------

The first RTL held the count at eight with a beat leaving on the same edge
(``credit_port & ~(credits[3] & ~read)``). At a count of eight the receiver
has freed every beat, so any credit then is not backed by a beat, and
counting it leaves the receiver one beat short after a receiver reset. The
RTL drops every credit at a count of eight instead
(``credit_port & ~credits[3]``), which needs two spare gates where the
first form needed three.

Tests before the RTL
--------------------

The bench and the model took the change before the RTL did. The three new
tests run as one bench run, ``test=credit_cap,consumer_reset,revision``
(each from power-up, and each alone with ``+test=NAME``), since sign-off
allows twelve runs. To see them fail, the new bench and ``design.json``
were copied into a worktree of ``7b4453e`` and run there under
``signoff run ... --only bench``. On release 1.1's RTL 12 of 16 items
passed:

.. code-block:: text

   [credit_cap] cycle 258: result beat arrived with eight beats held, so it was sent without a credit
   [credit_cap] 12 result beats sent against the eight credits after credits announced at rest
   [consumer_reset] after a receiver reset with the count above zero: the receiver holds 12 beats with credits withheld, expected 8 (12 arrived)
   [revision] REVISION: register 5 reads 0000, expected 0102
   [revision] REVISION reads 0000 in the first cycle the node acts after a ring reset

``mixed``, ``ring_reset`` and ``config_traffic`` failed there too, since
their reads of address 5 now expect 0x0102. On the new RTL all 16 items
pass (``2206 checks, 1056 result rows, 3232 A beats, 0 failures`` in the
new run), the workload and stalled runs give CRC 121012146 with 128 cycles
a block and 28% stalls, as before, and every older run ends with the same
cycle, check and row counts. The model's checks fail on a model without the
limit (19 mismatches), with the count held at eight on a read (9), with
REVISION at 0 (5) and with a write to address 5 landing in FORMAT (1).

Sign-off's mutants on the new RTL: 29 of 30 and 19 of 20, the two
survivors of release 1.1 (``mxu_lane.v`` lines 178 and 355). None of its
mutants fell on the changed lines, so five were made by hand there and all
were caught: the limit removed, the count held at eight on a read,
``credits[3]`` inverted, REVISION 0x0103 and REVISION decoded at address
7.

Changed registers and the patch
-------------------------------

The equivalence checker, comparing release 1.1's netlist with the changed
RTL's synthesis register by register (``changed_points``), listed seven
registers: ``u_sequencer.credits[3:0]``, ``u_sequencer.credits_left``,
``u_ring_node.out_data[1]`` and ``u_ring_node.out_data[8]``. A plain call
had named only the five credit registers, under one counterexample, so the
search over every point is the one kept.

``flow/top/patch_1_2.tcl`` builds the difference. The credit adder read the
complement of ``credit_port`` straight from its register's ``QN``. It now
reads ``~credit_port | credits[3]``, from a spare inverter and OR2 of group
02, 8 um from ``credits[3]``. The read response's bits 1 and 8 take
``out_data_next | (read & address == 5 & ~resetting)`` from seven spares of
group 16, 10.5 um from ``out_data[1]``:

.. code-block:: text

   spare_g02_inv_0 (INVx2_ASAP7_75t_L) becomes credit_full: A=_06189_ Y=patch_credit_full
   spare_g02_or2_0 (OR2x2_ASAP7_75t_L) becomes credit_refused: A=_06205_ B=patch_credit_full Y=patch_credit_refused
   _26374_/A moves from _06205_ to patch_credit_refused
   spare_g16_ao22_0 (AO22x1_ASAP7_75t_L) becomes revision_bit8: A1=net10468 A2=net10468 B1=patch_revision_select B2=net4373 Y=patch_revision_bit8
   u_ring_node.out_data[8]$_DFF_P_/D moves from net10468 to patch_revision_bit8
   spares used 9: spare_g02_inv_0, spare_g02_or2_0, spare_g16_nor2_0, spare_g16_nand2_0, spare_g16_nor2_1, spare_g16_and2_0, spare_g16_ao22_0, spare_g16_aoi22_0, spare_g16_inv_0
   nets touched 22
   router passes: 7 on 7 nets, 14 on 14 nets, 5 on 5 nets, 26 on 26 nets, 8 on 8 nets, 0 on 0 nets
   router violations 0 (last pass and check), wiring faults 0
   PATCH PASS

No timing repair was needed, so the stage uses no spare buffer or
inverter pair for timing. The stage fails unless each changed register sees a used spare and each
used spare reaches a changed register. With ``u_sequencer.head_full``
added to the list of changed registers it failed with ``no patch gate
reaches u_sequencer.head_full$_DFF_P_``. The patch and its routing take
40 s.

Sign-off of the patched top
---------------------------

``signoff/mxu_top.toml`` gains ``[frozen]`` with the base DEF as start and
``keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]``, no
``except``. ``files.synth`` is the changed RTL's synthesis.

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 262
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.833 setup_slack_ns=0.079022 hold_slack_ns=0.00556

Setup (+79.0 ps) and hold (+5.6 ps) at the top are release 1.1's, since
neither worst path passes the patch. The flat timing of both levels also
reads as in release 1.1 (+11.5 ps setup at SS, +6.2 ps hold at FF). It now
reports the worst path through each patch net:

.. list-table::
   :header-rows: 1

   * - patch net
     - setup at SS
     - hold at FF
   * - ``patch_credit_full``
     - +332.5 ps
     - +79.3 ps
   * - ``patch_credit_refused``
     - +332.5 ps
     - +52.4 ps
   * - ``patch_revision_*`` (``ring_clk``)
     - +2363.0 ps or more
     - +20.8 ps or more

Wires
-----

Our comparison of the base and final DEFs (``flow/top/patch_wires.py``)
finds 263 nets with changed wires, one more than sign-off's count. Only 22
were touched by the patch. The others were named by the router's check at
the end of a pass, as in the spare trial, or moved as neighbours, and they
lie on every routing layer (M1 94 nets, M2 228, M3 214, M4 177, M5 161, M6
72, M7 15). The patch therefore changes all metal and via masks from M1 to
M7 of the top. A production change would hold the upper layers by routing
the patch nets alone, which this flow does not do yet.

Spare checks
------------

``make spares-check`` now tells used spares from free ones and holds the
used ones to the patch report: group 02 has 2 used and 15 free, group 16 7
used and 10 free, every other group 17 free (tie cells not counted). A
patch report that names another spare made it fail. ``make spare-trial``
on the patched top wires the 291 free spare outputs and passes in seven
router passes.

Next base-layer build
---------------------

``make top-next-grt`` takes the changed RTL through floorplan, placement,
the tree and global routing in ``build/mxu_top_next``. The flow's global
routing report gives a worst setup slack of +75.6 ps and no negative
slack, against +56.1 ps for release 1.1's base at the same stage. The
project's stage report on the same databases, with wires estimated from
placement, reads:

.. list-table::
   :header-rows: 1

   * - after global routing
     - release 1.1 base
     - changed RTL
   * - setup at SS
     - -9.4 ps
     - +29.6 ps
   * - hold at FF
     - -1.4 ps
     - -1.0 ps
   * - cells
     - 27,558
     - 27,721

Both misses are of the estimate, since the routed base closes at +79.0 ps
and +5.6 ps in sign-off. Synthesis of the changed RTL differs from release
1.1's in more places than the two functions, so this layout is a new one.
It was not taken past global routing.

Not done
--------

- The patch routes with the whole metal stack, so every metal mask of the
  top changes (see Wires).
- Our own equivalence of the patched netlist with the changed RTL's
  synthesis was not run; sign-off's ``equiv`` and ``rtl`` are the proof.
