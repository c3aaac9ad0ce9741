Mugwort-MXU integration notes
=============================

These notes are for the chip team that places ``mxu_top`` in the cluster. The
unit is a hard macro of 354.812 um by 343.38 um with its own clock tree, its
power grid up to M9 and sixteen copies of the hardened tile ``mxu_tile``
inside. Ports, registers and the outcome of colliding requests are in
*Mugwort-MXU interface*, the plan of record in *Mugwort-MXU specification*.

Hand-off views
--------------

``make handoff`` gathers every view into ``build/handoff/``. It runs five
targets in turn:

- ``handoff-views`` copies the layouts, abstracts, timing models, netlists
  and parasitics, and writes the top's abstract from its routed layout.
- ``handoff-sdc`` writes the constraints of each level, mode and corner,
  and those of the top again for a flat session, and checks that each file
  is plain SDC.
- ``handoff-scan`` writes the chain lists of both levels from the routed
  netlists.
- ``handoff-spares`` writes the spare cell lists of both levels from their
  routed DEFs.
- ``handoff-check`` times the top from the hand-off files alone, compares
  the figures with the top's sign-off run, writes the manifest and checks
  it.

.. list-table:: Hand-off of release 1.6 (commit ``097d1b4``, run 042)
   :header-rows: 1

   * - view
     - file
     - corner or mode
     - made by
   * - layout
     - ``mxu_top.gds`` (tiles merged), ``mxu_tile.gds``
     -
     - the flow, signed off in run 042
   * - abstract
     - ``mxu_top.lef``, ``mxu_tile.lef``
     -
     - ``make handoff`` and ``tile-handoff`` from the routed layouts of run 042
   * - timing model of the tile
     - ``mxu_tile_ss.lib``, ``mxu_tile_tt.lib``, ``mxu_tile_ff.lib``
     - SS, TT, FF
     - ``tile-handoff`` from the tile's sign-off parasitics of run 042
   * - routed netlists with scan
     - ``mxu_top.v``, ``mxu_tile.v``
     -
     - the sign-off runs of run 042
   * - parasitics
     - ``mxu_top_CORNER.spef``, ``mxu_tile_CORNER.spef`` (``ss``, ``tt``,
       ``ff``)
     - SS, TT, FF
     - the sign-off runs of run 042
   * - constraints
     - ``mxu_top_MODE_CORNER.sdc``, ``mxu_tile_MODE_CORNER.sdc`` (``func``
       or ``shift``, then ``ss``, ``tt`` or ``ff``)
     - func and shift at SS, TT, FF
     - ``make handoff`` at ``af2c021``
   * - constraints of the top for a flat session
     - ``mxu_top_flat_MODE_CORNER.sdc``
     - func and shift at SS, TT, FF
     - ``make handoff`` at ``af2c021``
   * - scan chains
     - ``mxu_top_scan_chains.txt``, ``mxu_tile_scan_chains.txt``
     -
     - ``make handoff`` at ``af2c021``
   * - spare cells
     - ``mxu_top_spares.txt``, ``mxu_tile_spares.txt``
     -
     - ``make handoff`` at ``af2c021``, from the routed DEF that each
       level's sign-off run read
   * - timing check
     - ``handoff_timing.txt``
     - func and shift at SS and FF
     - ``make handoff`` at ``af2c021``
   * - manifest
     - ``manifest.txt``, with the size and sha256 of each file
     -
     - ``handoff-check`` at ``af2c021``

The netlists and parasitics are those that the sign-off run of each level
extracted from its layout. The tile's timing models were written from the
routed tile, one corner per session, from its constraints without the
driving-cell lines, so that a fast view never carries slow clock-to-output
delays. The tile's instances in ``mxu_top.v`` are named ``u_tile_rT_cU``,
tile row ``T`` from the north and tile column ``U`` from the west.

``manifest.txt`` lists every file with its level, view, corner or mode,
size in bytes and sha256, and what made it: the sign-off run that read or
wrote it, or the commit at which ``make handoff`` generated it. Its header
names the commit, any file changed against it and both sign-off reports with
their verdicts. ``handoff-check`` fails, and the manifest ends with the
reason, when a view was read or written by no passing sign-off run, when the
top's run merged or read another tile view than the one handed off, or when
the constraints differ from those that the sign-off runs read, or a spare
list comes from another DEF than its level's sign-off run read.

The release 1.6 hand-off was made by ``make handoff`` after run 042, the
``make signoff`` of a clean checkout in which both levels passed sign-off.
``handoff-check`` passed. The manifest marks each file as changed or the
same against the content of release 1.5's hand-off
(``runs/034-handoff-content.txt``), with the dates that GDS and SPEF
writers stamp in left out. Every view changed but the tile's abstract,
since the tile's outline and pins are release 1.5's
(``runs/042-handoff-manifest.txt``). The views are one set for both speed
grades (section "Release 1.6, the 1.3 GHz grade"), and the constraint
files are written at 769 ps. The figures below come from run 042 unless
they name another run. Release 1.5 (commit ``af2c021``, run 034) is the
previous hand-off, release 1.4 (commit ``dc8426d``, run 030) the one
before.

.. list-table:: Plain timing session on the hand-off files against the top's sign-off, run 042
   :header-rows: 1

   * - mode, corner
     - check
     - plain session
     - sign-off
   * - func, SS
     - setup
     - +37.5 ps
     - +42.7 ps
   * - func, FF
     - hold
     - +10.3 ps
     - +10.5 ps
   * - shift, SS
     - setup
     - +92.8 ps
     - +93.2 ps
   * - shift, FF
     - hold
     - +10.3 ps
     - +10.5 ps

The session reads the kit's stock clock gate models, which sign-off reads
with one timing condition removed, and can take another reference register
at the same mean, so a figure can differ by a few tenths of a ps. Its timer
also reads some conditional arcs of the kit's AO and OA cells slower than
sign-off's: OA332x1 from A2 to Y by 6 ps on the path from
``u_a_control.read_pointer`` to ``g_west[3].u_a_slice.launch_data[120]``,
which sign-off reads at +45.0 ps, so the session's func SS setup stands
5.2 ps under sign-off's. The check fails a plain figure more than 2 ps
above sign-off's, and notes one below it. With the tile's netlist and
parasitics in place of its timing model, the session gives +8.3 ps of
setup at SS, inside a tile (L3), and +10.3 ps of hold at FF. The flat
session reads the flat constraints (section "Constraints"), and its clock
table gives 514.1 ps of insertion and 61.2 ps of skew at SS, and 339.4 ps
and 48.9 ps at FF, in both modes, with no register unclocked
(``runs/042-handoff-timing.txt``). The check fails on an infinite
insertion or skew at any corner, and on one over the limits of section
"Clock" at SS.

Constraints
-----------

Each SDC file was read by the timer on the routed netlist and parasitics of
its level at one corner and written out again, so it holds only SDC
commands with numbers, no variables and no sourced files. Its first line
says that it was generated and by which script, and its header gives the
mode, the corner and the reference registers. Times are in ps and loads in
fF, the units of the kit's Liberty files.

The port budgets count from the mean clock arrival at the top's own
registers of the port's clock, the tiles' registers left out. Each port
delay names, by ``-reference_pin``, the clock pin of the register nearest
that mean, which is the form the sign-off run times. The mean moves with
the corner, so each corner has a file of its own, and a file must be used
with the views of its corner. Object names from synthesis carry ``$``
(``u_drain.pair0[76]$_DFF_P_``), and these stand inside braces, where Tcl
substitutes nothing. The tile's files hold the tile's own budgets at its
pins, which the top meets, and serve to time the tile alone.

A session that links each tile to ``mxu_tile.v`` must read
``mxu_top_flat_MODE_CORNER.sdc`` in place of the top's file. It is the
top's file of the same mode and corner with 256 more lines at the end,
which hold the enables of the tiles' spare clock gates at 1
(``u_tile_r0_c0/spare_g00_gate_0/ENA`` and the rest, section "Spare
cells"). The project's flat checks read the same constraints.

.. list-table:: Mean clock arrival at the top's registers, hand-off constraints, run 042
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 456.7 ps
     - 355.4 ps
     - 297.7 ps
   * - ``ring_clk``
     - 273.0 ps
     - 210.4 ps
     - 173.8 ps

The input port registers stand within 32.2 ps of the mean of ``clk`` at
SS, 27.5 ps at TT and 25.3 ps at FF (sign-off's ``clocks`` check, limit
5% of the period, 38.45 ps at 769 ps).

.. list-table:: Port budgets, maximum delay from that mean
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - inputs ``a_valid``, ``a_data``, ``b_valid``, ``b_data``
     - ``clk``
     - 375 ps
     - 4.0 ns
   * - outputs ``a_ready``, ``b_ready``
     - ``clk``
     - 375 ps
     - 4.0 ns
   * - input ``res_credit``
     - ``clk``
     - 415 ps
     - 4.0 ns
   * - outputs ``res_valid``, ``res_data``
     - ``clk``
     - 335 ps
     - 4.0 ns
   * - ring inputs, with ``ring_node_id``, and ring outputs
     - ``ring_clk``
     - 2.0 ns
     - 4.0 ns
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 100 ps
     - 4.0 ns
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``ring_clk``
     - 100 ps
     - 4.0 ns

Every minimum delay is 0 ps. The periods are 769 ps for ``clk`` (the
1.3 GHz grade; 833 ps for the 1.2 GHz grade) and 5.0 ns for ``ring_clk``
in func, and 10 ns for both in shift. Setup uncertainty is
25 ps and hold uncertainty 8 ps, with 5% early and late derates on cells and
nets. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 6 fF.
``rst_n`` and ``ring_rst_n`` are asynchronous, and each is bounded to one
core period (769 ps in the hand-off's files) from its pin to its
synchronizer with no hold check. The configuration crossing between the
two clocks is bounded to one core period in each direction, also with no
hold check.

The feeders and the receiver must be clocked from the same spine as
``clk``, within these limits, for the budgets to hold.

Clock
-----

``clk`` is on M5 at the south edge, 10.0 um from the southeast corner
(x = 344.796 um), where the cluster's clock spine ends. ``ring_clk`` is on
M5 at the south edge at x = 20.22 um.

.. list-table:: Insertion delay of ``clk``, flat over every register of both levels, run 042
   :header-rows: 1

   * - corner
     - insertion (latest arrival)
     - skew
     - hand-off session
   * - SS
     - 514.1 ps
     - 61.2 ps
     - 514.1 ps, 61.2 ps
   * - FF
     - 339.4 ps
     - 48.9 ps
     - 339.4 ps, 48.9 ps

The specification allows 600 ps of insertion and 100 ps of skew at SS, skew
being the spread of the late arrivals. Both columns read sign-off's
parasitics. With the early derate on the earliest register and the late
one on the latest, the spread reads 117.9 ps at SS. The tiles' clock pins
see 287.7 to 303.3 ps of the insertion at SS, tile rows 1 and 3 about
13 ps after rows 0 and 2, and each tile adds up to about 199 ps from its
pin to its latest register. The H-tree's buffers are fixed, and a
metal-only change leaves the tree as it is.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous and active low,
and each is synchronized in its own domain. A reset is complete within eight
cycles of its own clock after the pin falls, and each pin must stay low for
at least eight cycles of its own clock.

At power-up both pins must be low together for at least eight ``ring_clk``
cycles (40 ns), and ``rst_n`` must not rise before the ring domain's reset is
complete. If the core leaves reset first, it takes the offer of a ring node
whose registers are still unknown. After power-up either pin may be pulsed
alone.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what the chip sees
   * - core
     - The block in progress is lost with its unsent results. During the
       reset ``a_ready``, ``b_ready`` and ``res_valid`` are 0 and
       ``res_credit`` is ignored. The credit count restarts at eight. The
       ring node then transfers its committed set again, and the readys rise
       once the core has applied it. The feeders and the result receiver
       must be reset with ``rst_n`` and restart at a block boundary.
   * - ring
     - The ring registers return to their defaults and a transfer in flight
       is dropped. The core keeps its applied set and goes on computing.
       During the reset ``ring_out_valid`` and ``ring_out_data`` are 0, and
       the node acts on ring beats again within six ``ring_clk`` cycles after
       ``ring_rst_n`` rises.

Register ring
-------------

The ring beat and the registers are given in *Mugwort-MXU interface*,
section "Ring node". Every beat is forwarded one ``ring_clk`` cycle later,
and a write to this node returns to the sender unchanged as its
acknowledge. ``ring_node_id`` must be strapped. To program a set:

1. Write FORMAT and KLEN of this node.
2. Write COMMIT with a tag not in use by an applied set.
3. Read APPLIED until it returns that tag. If STATUS bit 2 is set, a commit
   was already pending, so wait for it to be applied and commit again.
4. Start the operand streams.

Until the first commit the unit runs with the defaults (E4M3 on both ports,
biases 0, K = 256). After a core reset the unit reapplies the last committed
set by itself. After a ring reset the node holds the defaults until the next
commit, and a later core reset alone brings them into the core.

Scan and test mode
------------------

Scan is full scan with synchronous resets. ``scan_en`` at 1 selects shift on
every flop and opens every clock gate. Shift runs at 100 MHz on both clocks
with the 4.0 ns port budgets above. In func ``scan_en`` must be held at 0.

.. list-table:: Chains of the top, hand-off of run 042
   :header-rows: 1

   * - chains
     - clock
     - path
     - length
   * - 0 to 15
     - ``clk``
     - chain ``c mod 4`` of the four tiles of tile column ``c div 4``, north
       to south
     - 4,028 flops for chains 0, 4, 8 and 12, 4,032 for the others
   * - 16 to 19
     - ``clk``
     - the top's core registers
     - 1,532, 1,532, 1,532 and 1,530 flops
   * - 20
     - ``ring_clk``
     - the ring registers
     - 154 flops

The 21 chains hold all 70,776 flops of the unit, the 552 spare registers
(32 in each tile, 40 at the top) among them. ASAP7 scan flops pass on
their inverted output, and every chain of the top has an even number of
inversions, so data shifts out uninverted. ``mxu_top_scan_chains.txt``
lists, for each chain, its ports, clock, length and inversions, and then
every cell from ``scan_in`` to ``scan_out`` with the tile instance in its
name and whether its state is inverted from ``scan_in`` and towards
``scan_out``. ``mxu_tile_scan_chains.txt`` does the same for the tile's four
chains alone. From release 1.4 the tile's chains are stitched by clock gate
and leaf buffer after its clock tree: they hold the same flops and ends as
before, in a new order.

The chains were checked by a four-state shift simulation of the routed
netlists, core chains with ``ring_clk`` stopped and then chain 20 with
``clk`` stopped. No test patterns have been generated.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only changes, placed and
fixed before global placement and kept through every repair. The plan is in
*Mugwort-MXU specification*, section "Spare cells". The hand-off lists
every spare cell with its group, master, place and orientation in
``mxu_tile_spares.txt`` and ``mxu_top_spares.txt``, made from the routed
DEF that each level's sign-off run read.

.. list-table:: Spare cells, release 1.6
   :header-rows: 1

   * - level
     - groups
     - cells
     - where
   * - ``mxu_tile`` (in each of the sixteen tiles)
     - 16
     - 336, 1.49% of the tile's cells
     - a 4 by 4 grid over the core, one group every 19 um
   * - ``mxu_top``
     - 20
     - 420, 1.62% of the top's cells
     - three in the sequencer corner, four in the west strip and five in
       the east strip (one beside each tile row, and one at mid-height by
       the result registers), four each in the north and south strips (one
       beside each tile column)

From release 1.3 on, every spare of both levels is free. Release 1.2
used nine of the top's spares on release 1.1's layout (section "Release
1.2, a metal-only change"). The hand-off's list leaves out any used spare and names
it in its header.

Each group has two NAND2x1, two NOR2x1, an AND2x2, an OR2x2, two INVx2, an
AOI21x1, an OAI21x1, an AOI22x1, an OAI22x1, an AO22x1 (with an inverter, a
two-input multiplexer), an XOR2x2, a BUFx8, an ICGx1 clock gate, two SDFHx1
registers, two TIELOx1 cells and a TIEHIx1 cell, all LVT. Cells are named
``spare_gNN_<kind>_<k>`` (kinds ``nand2``, ``nor2``, ``and2``, ``or2``,
``inv``, ``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``ao22``, ``xor2``,
``buf``, ``gate``, ``reg``), the tie-low cells ``spare_gNN_tie_<k>`` with
nets ``spare_gNN_tie_<k>_net``, and the tie-high cell ``spare_gNN_tie_high``
with the net ``spare_gNN_tie_high_net``, which has no load in a free group.

The gate ``spare_gNN_gate_0`` takes its clock from a leaf of the tree, holds
its enable on a tie-low net and its test enable on ``scan_en``. Its output
``spare_gNN_clock`` clocks the group's two registers and nothing else, so
they toggle in scan shift only. Releases 1.1 and 1.2 were built before the
gate and the tie-high cell were added (19 cells a group, registers on the
ungated clock). The next base-layer build has them, with 336 spare cells in
the tile and 420 at the top.

How a change reaches them:

- A gate: take the inputs it needs off the tie net, join them and its
  output to the new nets. Every spare is dont_touch in the databases, so
  clear that on the cells and tie nets that the change edits.
- A register: it is already on its group's clock gate and on a scan chain
  (``SE`` on ``scan_en``). Rewire ``D`` from the tie net, move the gate's
  ``ENA`` from the tie-low net to ``spare_gNN_tie_high_net``, and take the
  output from ``QN``, which keeps feeding the chain, through a spare inverter
  where the true value is wanted. Leave ``CLK``, ``SI``, ``SE``, the gate's
  ``CLK`` and ``GCLK`` and the chain as they are, so that the chain lists stay
  true. The group's other register is then clocked too and loads the 0 of
  its tie net.
- Routing: incremental global routing, ``dbWire_destroy`` on each edited
  net, then detailed routing. On the top, the router's check at the end of
  a pass opens untouched port nets near the die's edge. Destroy and route
  again every net that it names until none is left, then run the wiring and
  rule checks. ``make spare-trial`` does all this on a copy of each routed
  layout, wiring every free spare output (240 nets in the tile, 291 at the
  top of release 1.2, 300 before its patch), and ends with no violation at
  either level. It also takes one register through its gate as above and
  fails unless the register has a setup check in functional mode clocked
  through the gate.
- Sign-off: a change of function is judged against the new RTL's
  synthesised netlist (``equiv``) and the RTL (``rtl``), and ``frozen`` with
  ``keep = ["base_layers"]`` against the release database confirms that
  the cells and their places are unchanged. At the top ``keep`` also names
  ``clock_tree``, which compares the tree's cells, places and sinks. By our
  reasoning a change that uses a register leaves all three as they are. The
  gate and both registers stand on the tree from the base on, the clock nets
  keep their connections, and only the net on the gate's ``ENA`` changes,
  which is not a clock net. No such change has been signed off yet.
- Timing: OpenSTA passes no clock through an ICG whose enable is tied low,
  even with ``scan_en`` high. Both levels' constraints therefore hold
  ``spare_g*_gate_0/ENA`` at 1 by case analysis in every mode, so that the
  spare registers and their chain stages are timed, and sign-off's
  equivalence check holds the same pins at 1. Chip-level timing that reads
  its own constraints must do the same, or it will report the spare
  registers as unclocked. A flat session must hold the tiles' gates too,
  as ``mxu_top_flat_MODE_CORNER.sdc`` does.

The spare registers count in the chain lengths below and in the clock
figures, and sign-off times their shift paths like those of any other
chain stage, through the case analysis above.

Release 1.6, the 1.3 GHz grade
------------------------------

Release 1.6 is a faster speed grade of release 1.5. The outline (354.812
um by 343.38 um), the pins with their edges, layers and places, the ports
and their order, the function, the registers, the ring map and REVISION
(0x0102) are those of release 1.5, so the chip's floorplan takes the
unit without change. The same layout serves two grades:

.. list-table::
   :header-rows: 1

   * - grade
     - core clock period
     - setup at SS, top / tile
     - power at TT on the workload
   * - 1.3 GHz, for HBM3 at 5.2 Gb/s
     - 769 ps
     - +42.7 / +8.5 ps
     - 228.4 mW
   * - 1.2 GHz, for HBM3 at 4.8 Gb/s
     - 833 ps
     - +45.1 / +24.8 ps
     - 211.9 mW

Hold at FF is +10.5 ps at the top and +10.8 ps in the tile at both
grades. The ring clock stays at 200 MHz and scan shift at 100 MHz.

What chip integration does again:

- Time the unit at the chip's grade with the new timing models. The views
  are one set for both grades, since no arc of the tile's or the top's
  models depends on the period, and only the clock's period in the chip's
  own constraints changes between grades. The hand-off's constraint files
  are written at 769 ps. At 833 ps the unit's own bounds (the resets and
  the clock crossings, one core period each) are longer, and its port
  budgets in ps are the same.
- The port budgets in ps are unchanged (375 ps on A, B and their valids,
  415 ps on the result credits, 375 ps on the readys, 335 ps on the
  results, 2.0 ns on the ring), so at 769 ps each port path of the chip has
  64 ps less than at 833 ps. The port registers stand within 5% of the
  period of the mean clock arrival, 38.5 ps at 769 ps (32.2 ps measured).
- The supply: the unit draws 228.4 mW at 1.3 GHz, 7.8% more than at 1.2
  GHz, at about the same energy a cycle (176 pJ). The static IR drop at
  1.3 GHz is 1.17% in the top and 0.36% in a tile, 1.53% together, against
  the 3% budget.

Release 1.5, a new tile outline and a top laid out anew
--------------------------------------------------------

Release 1.5 has release 1.4's function: the RTL, the ports and their
edges and order, the registers, the ring map and REVISION (0x0102) are
unchanged, and so are the testbench and its cases. The tile's outline is
sized again for 57% to 58% utilization, and the top, whose outline follows
from the tile's, is laid out anew. What changes for chip integration:

- The outline. The unit is 354.812 um by 343.38 um (121,835.3 um2), against
  361.72 um by 350.72 um (126,862.4 um2): 5,027 um2 less a unit, 2.6 mm2
  over the chip's 512 units. The tile is 76.788 um by 76.68 um (5,888.1
  um2) against a 78.515 um square.
- The pins. Every port keeps its edge, layer and order, and the pins of a
  group keep their pitch. The groups move with the tiles they serve:

  .. list-table::
     :header-rows: 1

     * - pin
       - edge, layer
       - release 1.4, um
       - release 1.5, um
     * - ``a_data[0]`` to ``a_data[127]`` (tile row 0)
       - west, M4
       - y = 330.636 to 272.172
       - y = 324.252 to 265.788
     * - ``a_data[511]``
       - west, M4
       - y = 17.148
       - y = 16.236
     * - ``b_data[0]``, ``b_data[511]``
       - north, M5
       - x = 14.172, 341.58
       - x = 16.62, 332.268
     * - ``res_data[0]`` to ``res_data[255]``
       - east, M4
       - y = 150.876 to 199.836
       - y = 147.228 to 196.188
     * - ``res_credit``
       - east, M4
       - y = 348.732
       - y = 341.388
     * - ``clk``
       - south, M5
       - x = 351.708
       - x = 344.796
     * - ``ring_clk``
       - south, M5
       - x = 21.084
       - x = 20.22
     * - ``rst_n``, ``scan_en``
       - south, M5
       - x = 177.42, 178.38
       - x = 173.964, 174.924

  The clock pin stays 10.0 um from the southeast corner, so the cluster's
  clock spine has to end 6.9 um further west and 7.3 um further south
  against the unit's origin, wherever the chip places the unit.
  ``mxu_top.lef`` gives every pin's place.
- The power. The M9 straps keep their width and pitch from the core's
  corner, and the bumps keep the chip's 42 um pitch, so one row of VDD
  bumps (y = 348 um) falls off the smaller unit (section "Power").
- Every view of both levels is new: layouts, abstracts, netlists,
  parasitics, timing models, constraints, scan chain lists and spare
  lists. The scan chains hold the same flops in an order that follows the
  new layouts.

What chip integration runs again: the floorplan (the unit's outline and
its place among its neighbours), the end of the clock spine at the new
clock pin, the power connection to the unit's M9 straps and the bump map
over it, the GDS merge, LVS and DRC of the merged layout, and chip-level
timing with the new netlists, parasitics and timing models of both levels,
with the chip's power and IR analysis on the new figures.

Release 1.4, a smaller tile in the same outline
-----------------------------------------------

Release 1.4 lays the tile out again for area from the RTL of release 1.2
and keeps release 1.3's top. The function, the ports, the pin places, the
outlines, the registers and the ring map are release 1.2's, REVISION still
reads 0x0102, and the testbench and its cases are unchanged. What changed
for chip integration:

- The tile. Its cells take 3,135.9 um2 against 3,461.3 um2 in the same
  outline, with the kit's small drives (xp33 to xp67) among them, its
  scan chains are stitched in a new order, and it draws 12.22 mW on the
  workload against 13.48 mW. Its GDS, netlist, parasitics, timing models,
  constraints as written for the hand-off, scan chain list and spare list
  are new. Its abstract is release 1.3's byte for byte: the outline, the
  pins and their shapes, and the obstructions are the same.
- The top. Its layout is release 1.3's with one more routed hold repair on
  the new tile's timing models: 225 buffers added (197 of them for slews into
  the tiles' pins and on long wires, 28 for hold), 118 cells resized and
  152 moved by a few sites, and 739 nets routed again on M1 to M7. No port,
  pin, clock tree cell or power stripe moved; sign-off's ``frozen`` check
  compares the top with release 1.3's routed top (*Mugwort-MXU
  specification*, section "Sizes and floorplan"). Its abstract has release
  1.3's outline, pins and pin order, but its obstructions follow the new
  wires, so the file is new; its GDS (with the new tiles), netlist and
  parasitics are new too.
- Timing at the tile's pins. On the new tile's views the drain outputs
  reach the top's capture registers at least 5 ps earlier at FF on the
  worst such path, and the setup requirement at some T0 inputs, such as
  ``b_in[72]``, is higher; the top's own timing on the new views reads
  +6.0 ps of setup at SS and +7.2 ps of hold at FF.
- Scan chains. The tile's chains hold the same flops and ends in a new
  order, so the unit's chain lists are new; their lengths are the same.

What chip integration runs again: the GDS merge of the new top with the
new tiles, LVS and DRC of the merged layout, chip-level timing with the new
netlists, parasitics and timing models of both levels, the chip's power and
IR analysis with the new figures, and any scan pattern generation on the
new chain order. The floorplan, the pin places and the power connections
of the unit stay as in release 1.3.

Release 1.3, a new base-layer build
-----------------------------------

Release 1.3 lays both levels out again from the RTL of release 1.2. The
function, the ports, the pin places, the outlines, the registers and the
ring map are release 1.2's, REVISION still reads 0x0102, and the testbench
and its cases are unchanged. Every mask of both levels changes, base layers
included, and every view of the hand-off is new. What changed for chip
integration:

- Power. Cells with slack to spare moved to RVT and to smaller sizes after
  global routing, the tile's clock tree lost its BUFx12 leaves, and the
  spare registers now run on a spare clock gate that is tied off. The
  unit's power on the workload and its split are in section "Power".
- Threshold mix. Both levels now hold RVT cells, registers among them, so
  chip-level timing and power need the RVT Liberty files of the kit as
  well as LVT and SLVT. The tile's Liberty views already include them.
- Spare gates. Both levels' constraints hold ``spare_g*_gate_0/ENA`` at 1
  by case analysis (section "Spare cells"); chip-level constraints must do
  the same.
- Hold. The tile's hold is repaired on the routed tile with extracted
  wires, as the top's is.

What chip integration runs again: the GDS merge of the new top (with the
tiles), LVS and DRC of the merged layout, chip-level timing with the new
netlists, parasitics and Liberty views of both levels, and the chip's power
and IR analysis with the new figures. Release 1.2's metal-only change does
not carry over to these masks by patch: it is part of the RTL that release
1.3 was built from.

Release 1.2, a metal-only change
--------------------------------

Release 1.2 changes two functions of the top on the routed layout of
release 1.1 with spare cells and new wires only (*Mugwort-MXU
specification*, sections "Drain", "Register ring node" and "Metal-only
changes"):

- A credit that returns while the unit holds eight credits is dropped, so
  the count never exceeds eight.
- Ring address 5 reads REVISION, 0x0102.

The tile is unchanged. Its views are release 1.1's, byte for byte.

At commit ``40a5995``, ``make top-final`` builds the base from release
1.1's netlist of the top, committed there as ``flow/top/base/mxu_top.v``, so
the base layout is release 1.1's DEF byte for byte (sha256
``a63900d3...``) while the RTL moves on. The patch stage (``make
top-patch``, ``flow/top/patch.tcl``) then works on the routed base:

1. Synthesis of the current RTL is compared with the base netlist, registers
   paired by name, and lists the registers whose next state differs
   (``build/mxu_top/changed_points/changed.txt``): ``credits[3:0]`` and
   ``credits_left`` of the sequencer, ``out_data[1]`` and ``out_data[8]``
   of the ring node.
2. ``flow/top/patch_1_2.tcl`` (at ``40a5995``) builds the difference from spare gates of the
   nearest group with the kinds it needs, found by name, and takes their
   inputs off the tie nets. The stage fails unless every changed register
   sees a used spare and every used spare reaches a changed register.
3. The touched nets lose their wires and are routed again, with the loop
   over the port nets that the router opens near the die's edge (section
   "Spare cells"), until the wiring and rule checks are clean.
4. The finishing steps run on the patched database as a flow variant of
   their own (``build/mxu_top/results/asap7/mxu_top/patch``).

.. list-table:: Spare cells used by release 1.2
   :header-rows: 1

   * - cell
     - becomes
   * - ``spare_g02_inv_0``
     - ``credits[3]``, from the register's ``QN``
   * - ``spare_g02_or2_0``
     - complement of the credit taken, ``~credit_port | credits[3]``, into
       the credit adder in place of ``~credit_port``
   * - ``spare_g16_nor2_0``, ``spare_g16_nand2_0``, ``spare_g16_nor2_1``,
       ``spare_g16_and2_0``
     - a read of address 5 (``ring_in_data[28:25]`` and the node's read
       decode)
   * - ``spare_g16_ao22_0``
     - ``out_data[8]``'s next state, or'ed with a read of address 5 outside
       the ring reset
   * - ``spare_g16_aoi22_0``, ``spare_g16_inv_0``
     - the same for ``out_data[1]``

No cell was added, removed, moved or resized. The sign-off check ``frozen``
compares the final layout with the base DEF and finds no change of base
layers, pins, outline, ports or clock tree. It counts 262 rerouted nets.
Our own comparison of the wires (``build/mxu_top/patch_wires.txt``) finds 263
nets whose wires changed, 22 of them touched by the patch and the rest
routed again by the loop or moved as their neighbours. They lie on every
routing layer:

.. list-table:: Layers with changed wires, release 1.2 against 1.1
   :header-rows: 1

   * - layer
     - nets
   * - M1, M2, M3, M4, M5, M6, M7
     - 94, 228, 214, 177, 161, 72, 15
   * - V1 (VIA12), V2, V3, V4, V5, V6
     - 94, 195, 173, 147, 72, 15

So release 1.2 changes the metal masks M1 to M7 and the via masks V1 to V6
of the top. No base-layer mask changes, and M8, M9 and the tiles are as in
release 1.1. Chip integration must merge the new ``mxu_top.gds``, and time
the top again with the new ``mxu_top.v`` and ``mxu_top_CORNER.spef``. The
tile's views and the top's abstract pins are unchanged.

.. list-table:: The patched paths, worst slack, flat timing of both levels with the flow's extracted parasitics, run 021
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - credit adder (``credits`` and ``credits_left``)
     - +332.5 ps
     - +52.4 ps
   * - REVISION bits (``ring_clk``, 5 ns)
     - +2363.0 ps
     - +20.8 ps

Power
-----

The unit has one supply pair, VDD and VSS. Their pins are the M9 straps,
1.8 um wide on a 6.0 um pitch, and M8 and M9 carry power only. The
sign-off run fed each net at bump points on M9 every 42 um, one of each net
staggered by 21 um, as many as the unit holds:

.. list-table::
   :header-rows: 1

   * - net
     - points
     - first and last point (x, y)
   * - VDD
     - 72, 9 columns by 8 rows
     - (12.08, 12.0) um to (348.08, 306.0) um
   * - VSS
     - 64, an 8 by 8 array
     - (33.08, 33.0) um to (327.08, 327.0) um

The top's sign-off run gives 228.4 mW on the workload bench at TT and
0.70 V at 769 ps, of which 213.2 mW is the sixteen tiles at 13.32 mW each,
and 211.9 mW at 833 ps, of which 197.7 mW is the tiles at 12.36 mW
(release 1.5: 207.7 mW at 833 ps). At 769 ps that is about 326 mA in each
supply, 4.5 mA for each VDD point and 5.1 mA for each VSS point on
average. Both levels hold RVT cells besides LVT and SLVT, so the chip's
power and timing analysis reads all three threshold libraries.

.. list-table:: Static IR drop at 769 ps, budget and sign-off figure
   :header-rows: 1

   * - level
     - budget
     - measured
     - run
   * - tile
     - 1%
     - 0.36% VDD, 0.29% VSS
     - run 042
   * - top, with each tile at its own run's power
     - 2%
     - 1.08% VDD, 1.17% VSS
     - run 042
   * - both together
     - 3%
     - 1.53%
     - run 042

The IR drop is judged at 769 ps only, where the current is higher; the
1.2 GHz run times and powers the same layouts and runs no IR check.

Open items and thin margins
---------------------------

Nothing is pending. The thinnest margins are these, at 769 ps:

- Setup at SS: +8.5 ps inside the tile, on a lane path from
  ``l2_carry_d`` to ``l3_leading_zeros`` (L3), and +8.3 ps on the same
  path in flat timing with sign-off's parasitics. The tile's
  pass-throughs keep +11.8 ps (``drain_in[63]`` to ``drain_out[63]``),
  and the top +42.7 ps (``a_data[481]`` into its port register).
- Hold at FF: +10.8 ps inside the tile (``a_in[57]`` into its T0
  register), +10.5 ps at the top and +10.3 ps flat, both on an A port
  register into its launch register, also the stall report's worst at
  FF.
- The tile clock pins arrive over 15.6 ps at SS (287.7 to 303.3 ps in the
  flat clock report), most of it the step between tile rows that the
  H-tree has by construction. The flat skew of 61.2 ps includes it.
- The tile's routed utilization is 57.87%, 0.13 points under the window's
  ceiling of 58.0%, so a change that adds area to the tile has to recover
  it elsewhere in the tile.
- The hand-off's plain timing session reads func setup at SS 5.2 ps under
  sign-off (section "Hand-off views"), on the safe side.
- A metal-only change at the top has to route again, until none is left,
  the port nets that the router opens near the die's edge at the end of a
  pass (section "Spare cells").
- A reset of the receiver alone leaves the credit count equal to the
  receiver's free entries only if no result beat leaves while its eight
  credits return. Reset the core with the receiver.
- The hand-off constraints hold one reference register for each corner. A
  chip flow that loads several corners in one session should take the file
  of each corner in a session of its own, since a reference register
  picked for several corners at once sat up to 24 ps from the mean at FF
  in the project's own flow (the flow now repairs port hold against the FF
  mean).
- No scan test patterns have been generated.

