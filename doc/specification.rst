Mugwort-MXU specification
=========================

Mugwort-MXU is an FP8 matrix unit for ASAP7 at 1.3 GHz (period 769 ps), and
the same layout serves a 1.2 GHz grade (833 ps). Sixteen
copies of one hardened tile, ``mxu_tile``, sit in a 4x4 grid under a control top,
``mxu_top``. Each tile holds four lanes and each lane owns one FP32 output, so the
array computes an 8x8 block of outputs per row group and performs 512
multiply-accumulates per cycle. A 32x8 output block with K = 256 takes 128 cycles.

This document is the plan of record: numbers, data flow, pipeline, control,
resets, modes, floorplan, clocking and budgets. Port and register tables, and
the outcome wherever two requests meet on one resource, are in the interface
notes (*Mugwort-MXU interface*). The review findings and how each is covered
are in *Mugwort-MXU design review*.

Number formats
--------------

Operands are OCP FP8, E4M3 or E5M2, chosen per port by ``fmt_a`` and ``fmt_b``
(0 is E4M3, 1 is E5M2). Each port also has a signed 5-bit layer bias
(``bias_a``, ``bias_b``, -16 to +15) that is added to the exponent of every
operand on that port. It shifts the exponent range per layer as the
AdaptivFloat exponent bias does (AdaptivFloat paper, section 3.1), but it is
added after the OCP format's own bias, as the table gives, and OCP subnormals
and special values are kept. It replaces a multiplying scale with one small
add per operand, ahead of the exponent compare.

Every operand is decoded to a sign ``s``, a 4-bit integer significand ``m`` and
an exponent ``e``, so that the finite value is ``(-1)^s * m * 2^e``. Both formats
use four significand bits, so one 4x4 multiplier serves both.

.. list-table:: Operand decode (byte ``x``, bias ``b``)
   :header-rows: 1

   * - format
     - fields
     - normal (E > 0)
     - subnormal (E = 0)
     - special
   * - E4M3
     - ``E = x[6:3]``, ``M = x[2:0]``
     - ``m = 8 + M``, ``e = E - 10 + b``
     - ``m = M``, ``e = -9 + b``
     - NaN when E = 15 and M = 7; no infinity
   * - E5M2
     - ``E = x[6:2]``, ``M = x[1:0]``
     - ``m = 8 + 2M``, ``e = E - 18 + b``
     - ``m = 2M``, ``e = -17 + b``
     - infinity when E = 31 and M = 0; NaN when E = 31 and M > 0

An operand is zero when ``m = 0``. Subnormal inputs are exact. The finite
exponent range is -9 to 5 for E4M3 and -17 to 12 for E5M2 before the bias, so
``e`` lies in [-33, 27].

Products
~~~~~~~~

Lane product ``k`` (k = 0 to 7) multiplies element ``k`` of its A row and of its
B column. The significand product is ``P = m_a * m_b`` (8 bits, at most 225),
the sign is ``s_a XOR s_b`` and the exponent is ``q = e_a + e_b``, in [-66, 54].
A product is NaN when either operand is NaN, or one is infinity and the other is
zero. It is infinity when either operand is infinity and it is not NaN.

Accumulation
~~~~~~~~~~~~

Each step adds eight products to the FP32 accumulator of the row group (or to
nothing, on the first K chunk of a block). The step is defined on integers, and
the RTL and the reference model follow it bit for bit.

1. Every finite nonzero term gets a top exponent ``T``. A product has
   ``T = q + 7`` (the weight of bit 7 of ``P``, even when that bit is 0). The
   accumulator, a normal FP32 number with biased exponent ``E_acc`` and
   significand ``S_acc = 2^23 + fraction``, has ``T = E_acc - 127``. Zero
   terms, and the accumulator on a first chunk, take no part.
2. ``T_max`` is the largest ``T`` of the nonzero terms. With no nonzero term
   the result is +0.
3. Each term is placed in a 28-bit window whose most significant bit has weight
   ``2^T_max``. A product starts as ``P << 20``, the accumulator as
   ``S_acc << 4``, and each is shifted right by ``d = T_max - T``. Bits shifted
   out are dropped (truncation of the magnitude), and ``d >= 28`` gives zero.
4. The nine window magnitudes are summed with their signs into a signed integer
   ``S``. Its magnitude is below 9 * 2^28, so 33 bits hold it.
5. If ``S = 0`` the result is +0. Otherwise let ``p`` be the position of the
   leading one of ``|S|``. The result exponent is ``T_max - 27 + p``. When
   ``p <= 23`` the significand is ``|S| << (23 - p)`` and exact. When ``p > 23``
   the significand is ``|S| >> (p - 23)`` rounded to nearest, ties to even,
   from the bits shifted out. A carry out of the rounding gives significand
   2^23 and adds one to the exponent.
6. The result is packed as FP32 with the sign of ``S``.

A zero result is always +0, whatever the signs of the terms.

Special values: the result is the quiet NaN ``0x7FC00000`` when any product is
NaN, the accumulator is NaN, or infinities of both signs are among the terms
(products and accumulator). Otherwise it is infinity (``0x7F800000`` with the
sign of the infinities) when any term is infinity. Only E5M2 operands can bring
infinity in, and operands of either format can bring NaN in. Both are carried
to the end of the block.

FP32 range
~~~~~~~~~~

The largest product is 196 * 2^54 (57344 * 2^15 squared, with both biases at
+15), below 2^62. A sum of 2048 products and the rounding carry stay below
2^73, so a finite result has an unbiased exponent of at most 72, and a biased
exponent of at most 199. The smallest nonzero product exponent is
``q = -66``, with ``T = -59`` (the product itself is at least 2^-64). A nonzero result has ``p >= 0`` and ``T_max >= -59`` (or, with only
the accumulator nonzero, ``T_max`` equals the exponent of an earlier result),
so by induction every nonzero result has an unbiased exponent of at least -86,
a biased exponent of at least 41. FP32 overflow and FP32 subnormal results
therefore never occur, and the lane carries no logic for them. The flush of
FP32 subnormals to zero holds by range.

Data flow
---------

Every cycle in which the array advances on data it consumes one A beat and one
B beat.

- An A beat holds eight A rows of one row group, each row eight FP8 elements of
  one K chunk: ``a_data[64*r +: 64]`` is row ``r``, byte ``k`` of the row is
  element ``k``.
- A B beat holds the eight B columns of the same K chunk: ``b_data[64*c +: 64]``
  is column ``c``.
- Beat ``n`` of a block carries row group ``g = n mod 4`` and K chunk
  ``n div 4``. The north feeder sends each B chunk four times.
- A block is 32 rows by 8 columns, with K from 8 to 2048 in steps of 8, and
  takes K/2 beats. Block row ``8g + r`` is row ``r`` of the A beats of row group
  ``g``.

Tile (t, u), tile row ``t`` from the north and tile column ``u`` from the west,
holds lanes (i, j), i and j in {0, 1}. Lane (i, j) computes block row
``8g + 2t + i`` and column ``2u + j``. A rows 2t and 2t+1 go to the four tiles of
tile row ``t``, and B columns 2u and 2u+1 to the four tiles of tile column ``u``.

Broadcast is by feedthrough. A tile takes its A rows, the control bundle and
its reset on the west edge and passes them unregistered to the east edge, and
takes its B columns on the north edge and passes them to the south edge. One
beat reaches all four tiles of a row or column in the same cycle.

Results leave as 32 beats per block, each one block row of eight FP32 values
(``res_data[32*c +: 32]`` is column ``c``), in row order 0 to 31.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - T0
     - tile input registers: A rows, B columns, control bundle, reset. A
       transport stage that captures every cycle and is never frozen.
   * - P1
     - decode, 4x4 significand products, product exponents with both biases,
       special-value flags
   * - P2
     - largest top exponent of the eight products
   * - L1
     - read the accumulator of the beat's row group, compare its exponent,
       shift distances
   * - L2
     - align the eight products and the accumulator in the 28-bit window
   * - L3
     - signed sum of the nine terms
   * - L4
     - normalize, round, special values, write back

The pipeline registers are those at the end of P1, P2, L1, L2 and L3. L4's
result goes straight into the accumulator or shadow entry, so a beat that
enters the P1 register on advance ``a`` reads its accumulator on advance
``a + 2`` (L1) and is written on advance ``a + 5``.

The control bit ``go`` in T0 is the advance. When it is 1, every pipeline
register P1 to L4 takes its next value and L4 writes its result; when it is 0,
all of them hold. The freeze is done by clock gates in the tile, one for each
stage of each lane, enabled by T0's ``go``. An advance with ``idle`` set moves a
bubble into P1, and a bubble writes nothing in L4.

L1 to L4 form the accumulation loop. Each lane has four accumulator registers,
one for each row group. The beat of row group ``g`` reads entry ``g`` in L1 and
its L4 result is written to entry ``g`` at the end of L4. Between two beats of
one row group there are always three others, so the write lands on the edge
before the next read of the same entry, and idle advances between them only
lengthen the gap. The first K chunk of a block adds to nothing in place of the
accumulator. After the last K chunk of a row group, L4 writes the result into
entry ``g`` of the shadow set (four FP32 values per lane) instead of the
accumulator.

Control bundle
~~~~~~~~~~~~~~

The top drives one control bundle for each tile row. It travels with the beat
from the launch register, through T0, and the stage tags (``idle``, ``first``,
``last``, group, formats and biases) move along the lane pipeline with the
beat. Its fields and bit positions are in *Mugwort-MXU interface*. The drain
fields act in T0's cycle, whether or not ``go`` is set.

Top
---

Ingress
~~~~~~~

A port register at the pins captures ``a_valid``, ``a_data``, ``b_valid`` and
``b_data`` every cycle. A beat is transferred in a cycle in which valid and
ready are both 1 at the pins. Ready is a register at its pin. Behind each port
register is a two-entry buffer that the port register bypasses when it is
empty, so a beat can launch in the cycle after capture. Ready is 1 only while
the buffer has room for every beat that can still arrive, so no beat is lost
while ready is low. Each tile row has an A launch register (its two rows and
its control bundle), and each tile column a B launch register (its two
columns), loaded when the sequencer launches a beat.

Sequencer
~~~~~~~~~

The sequencer (northwest corner) joins A and B, counts row groups and K chunks
against the applied K, and decides each cycle whether the array advances:

- A data advance needs an A beat and a B beat and a valid configuration. It
  pops both buffers and launches the beat with ``go = 1``.
- Otherwise, an idle advance (``go = 1``, ``idle = 1``) is made when the last K
  chunk of some row group is in the lane pipeline short of the shadow set.
- Otherwise ``go = 0``.
- Any advance is withheld while it would write a shadow entry whose previous
  result has not been fully read out (shadow rule). A read issued in the same
  cycle counts as read.

The sequencer keeps a mirror of the tags of the five pipeline registers P1 to
L3, shifted on each advance it launches, so it knows which advance writes each
shadow entry. All launches reach the tiles in order and two cycles later, so
the mirror is exact.

Stall bound. A valid or a credit reaches the freeze of every pipeline register
on the fourth clock edge after it reaches its port: port register (1), launch
register (2), T0 (3), frozen stage (4). The feeders' skid buffers are sized for
this.

Idle advances mean that results never wait for the next block's operands.
With prompt credits, all 32 result beats of a block leave within 64 cycles of
the launch of its last beat, or within 32 cycles of the last result beat of
the block before, whichever is later, whether or not more operands arrive.
Reads need only credits, never an advance, and each shadow write waits only on
reads of results written earlier, so the shadow rule cannot deadlock.

Configuration and blocks
~~~~~~~~~~~~~~~~~~~~~~~~

The applied set (``fmt_a``, ``fmt_b``, ``bias_a``, ``bias_b``, K) is held in
registers of the sequencer. A set arriving from the ring node is applied
only when no block is open, that is, between the launch of the last beat of
one block and the launch of the first beat of the next. A block uses one set throughout, and the set
travels with each beat to the tiles. Applying a set takes one cycle in which
no beat is launched, so back-to-back blocks lose exactly one cycle for each
set applied between them. Until the core holds a valid set,
``a_ready`` and ``b_ready`` stay 0.

Drain
~~~~~

Rows leave in order 0 to 31. Row ``8g + 2t + i`` is read from entry ``g`` of
lanes (i, 0) and (i, 1) of the four tiles of tile row ``t``. The sequencer
issues one read per cycle while the row's shadow entry is full and a credit is
held. A read sets the drain fields of every tile row's bundle. Two cycles
later each tile's drain register loads its 64-bit slice, and the chain carries
the four slices of each tile row, through the feedthroughs, to the east strip.
There the four chains are captured, selected in two 2:1 stages (beside each
pair of tile rows, then at mid-height), and registered into ``res_data`` and
``res_valid`` at the pins. The selects travel from the sequencer with the
read, through registers along the north and east strips.

Credits: the counter is four bits wide and resets to eight, the depth of the
receiver. Each read takes one credit and each ``res_credit`` pulse returns one,
counted on the edge after the port register captures it. A beat is sent only
against a credit. The receiver is normally reset with the core domain, is empty
when that reset ends and grants no credits at its start. When it is reset
alone, it announces its eight entries again while the counter still holds
credits for some of them (see Resets). Unchecked, the count would then pass
eight and the unit could send more beats than the receiver holds.

The counter therefore never rises above eight. A credit that returns while the
count is eight is dropped, also on an edge with a read, because the receiver
has freed every beat and owes no credit then. The RTL tests only the counter's
top bit for a count of eight, because higher counts never occur, so a credit is
dropped at every count from 8 to 15. The equivalence check compares these
unreachable counts too.

``res_credit`` enters at the north end of the east edge and its port register
is placed along the north strip, towards the sequencer, within its input
window. The credit then reaches the sequencer's read and shadow decision in
the next cycle, which keeps the four-edge bound.

Register ring node
~~~~~~~~~~~~~~~~~~

The node (south strip, ``ring_clk`` domain) decodes 32-bit ring packets and
forwards every beat one cycle later. Writes to this node's ID go to two staging
registers, FORMAT and KLEN. A write to COMMIT copies the staged set and the
16-bit data of the write (its tag) into a pending register. If the pending
register is still full, the commit is refused and STATUS shows it. The pending
set moves into the transfer register when no transfer is open, and a
four-phase request and acknowledge handshake carries it to the core domain.
The transfer register stays unchanged while the handshake is open, so the core
samples it only after its synchronized request. The core acknowledges once it
has applied the set, and the node records the set's tag in APPLIED when the
handshake closes, so a read of APPLIED after a STATUS read with bit 1 clear
returns it. Software starts a workload with a new set only after it reads
back that set's tag in APPLIED. The last transferred set stays in the transfer
register as the committed set.

The core's valid flag is brought to the ring domain through a synchronizer.
Whenever it is 0 and no transfer is open, the node transfers the committed set
again. At power-up this sends the reset defaults (E4M3 on both ports, biases 0,
K = 256, tag 0), so the unit runs without any ring write.

REVISION (address 5) identifies the revision of the unit's function. Bits
15:8 hold the major release and bits 7:0 the minor, and releases 1.2 to 1.6
read 0x0102 (release 1.1 read 0 there). The value is a constant in the read
multiplexer, not a register. It has no reset and reads the same in the first
cycle the node acts after a ring reset. A write to it is ignored and forwarded
unchanged like every write.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous at the pins. Each
is synchronized in its own domain by a two-stage synchronizer, and all resets
inside are synchronous. The core reset reaches the top's registers through
pipelined reset registers and the tiles through the tile reset pins, which
run with the control bundle. Reset is complete within eight clock cycles of
the pin. Each reset pin must stay low for at least eight cycles of its own
clock. At power-up both pins must be low together for at least eight
``ring_clk`` cycles, so that the ring node is in reset before the core leaves
it and the core never takes a request from an uninitialized node.

.. list-table:: Each reset alone
   :header-rows: 1

   * - event
     - outcome
   * - core reset
     - The block in progress is aborted and results not yet sent are lost.
       Buffers empty, the mirror holds bubbles, the credit counter is eight,
       and the applied set returns to its defaults with the valid flag 0.
       While in reset, ``a_ready``, ``b_ready`` and ``res_valid`` are 0 and
       ``res_credit`` is ignored. The ring node sees the valid flag low and
       transfers the committed set again, and the readys rise once it is
       applied. Feeders and receiver share the reset and restart at a block
       boundary.
   * - ring reset
     - Ring registers return to their defaults: staging, pending, committed
       set (the defaults, tag 0), STATUS and APPLIED. A transfer in flight is
       dropped; the core keeps its applied set and goes on computing. While in
       reset the node forwards and accepts nothing (``ring_out_valid`` is 0).
       It acts on ring beats again within six ``ring_clk`` cycles after
       ``ring_rst_n`` rises.
       A later core reset alone then brings the defaults in.
   * - receiver reset
     - The receiver empties and announces its eight credits while the core
       runs on. Beats that it held, or that reached it during its reset, are
       lost, and the chip must run those blocks again. Credits that would take
       the count above eight are dropped. The count ends at eight, the
       receiver's free entries, when every beat sent before the reset reached
       the receiver during it and no beat is sent until the eight announced
       credits are counted. A beat sent while they return is counted against
       them as well as against the credits the unit already held, so the
       receiver can then be overfilled by as many beats as were sent in that
       time. Chip integration should therefore reset the core with the
       receiver, as in normal operation.
   * - both
     - As at power-up.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - core
     - ``clk``
     - 0.769 ns (1.3 GHz grade), 0.833 ns (1.2 GHz grade)
     - 10 ns
   * - ring
     - ``ring_clk``
     - 5.0 ns
     - 10 ns

The two clocks are asynchronous. In ``func`` ``scan_en`` is 0, in ``shift`` it
is 1. Scan is full scan, with synchronous resets, because ASAP7 scan flops
have no asynchronous reset. Each tile has four chains; the top stitches them
through the four tiles of each tile column, which gives 16 chains, and adds
four chains of its own core registers and one of ring registers, 21 in all.
Both levels stitch their chains by place before the tree and take them again
after it, so that the flops of one leaf buffer follow each other (in the
tile, from release 1.4, also those of one clock gate) and their shift paths
need little hold padding.
Clock gates are ICG cells behind a wrapper, with the test enable on
``scan_en``. Synchronizers are behind a wrapper too, and no chain ends on a
synchronizer's first stage.

Sizes and floorplan
-------------------

Tile. Estimated at 4,300 scan flops and 23,000 other cells, about 3,900 um2,
which at 58% utilization gives a core of about 82 um by 82 um. The outline is
set from the synthesized area at 58% and kept near-square. A, the control
bundle and the reset enter on the west edge at the same heights as their
outputs on the east edge. The drain chain enters west and leaves east. B
enters north and leaves south straight below. Clock and scan pins are on the
south edge, the clock pin at the same place on every tile. Signals route on
M2 to M6, with M1 and M2 rails, M5 and M6 straps and supply pins on M6.

From release 1.5 the outline follows the routed tile's cells again, held to
57% to 58% of the core. Utilization counts cells and taps over the core,
without fill and decap, as sign-off does, on the routed tile with its spare
cells. Release 1.4's routed tile held 3,135.9 um2 of cells and 28.8 um2 of
taps, which at 57.5% would need a core of 5,504 um2. Release 1.5 adds a tap
buffer on each of the 279 pass-throughs that feed the tile's own logic
(below), and the repair of a denser core moves the cell area by some 25 um2
from one outline to the next (3,151 to 3,203 um2 of cells in seven builds).
The core is therefore 1,382 sites by 276 rows of the kit's 0.054 um sites
and 0.27 um rows, 74.628 um by 74.52 um (5,561.3 um2), and with the margin
of 1.08 um (20 sites, 4 rows) the die is 76.788 um by 76.68 um (5,888.1
um2, 4.5% less than release 1.4's 78.515 um square). The sides differ by
0.14%. Release 1.5's routed tile holds 3,163.4 um2 of cells and 24.2 um2 of
taps, 57.32% of the core. With the taps, a core of 74.088 um by 74.25 um
(58.2%) and one of 74.952 um by 75.06 um (56.9%) fell outside the window,
and one of 74.844 um by 74.79 um gave 57.3% and, with the taps placed as
now, 57.0% (run 032).

The pins keep their edges and order. Each slot stands a whole number of
tracks from the next, as many as the edge less 2 um at each corner holds:

.. list-table::
   :header-rows: 1

   * - edges
     - layer, pitch
     - slots
     - tracks in the edge, release 1.4 / 1.5
     - slot pitch, release 1.4 / 1.5
   * - west and east (A, control, reset, drain)
     - M4, 0.048 um
     - 407
     - 1,552 / 1,514
     - 3 tracks (0.144 um) / 3 tracks
   * - north and south (B, clock and scan on the south)
     - M5, 0.048 um
     - 138
     - 1,552 / 1,516
     - 11 tracks (0.528 um) / 10 tracks (0.48 um)

So a pin still takes one track in three on the side edges and one in ten on
the north and south edges, and the wires that fan in from the pins keep
free tracks between slots. A pass-through's input and output stay at one
height (or one x), so abutting tiles line up across the channels.

Each pass-through wire carries exactly its two port buffers and, where the
tile's own logic also reads the input (the T0 registers, the control decode
and the reset), one tap buffer (BUFx2) at the centre of that side load.
The pin net and the wire are dont_touch, so repair sizes these cells but
adds none. Before, repair cut the side load off the wire with whatever
rebuffering fitted: in release 1.4 a pair of INVxp33 and INVxp67 in RVT on
``b_in[72]`` put that pin's setup requirement at SS 96 ps above its bus's
median (+55.0 against -40.9 ps at the table's first entry), and the top's
launch path to it kept only +6.0 ps. With the taps no input stands more than
31 ps above its bus's median (``make tile-inputs``). The hold padding of the
inputs goes behind the taps.

The cells are 5% denser in the smaller core (57.3% against 54.5% of the
core), which raises the congestion of global routing a little, so the tile
is read at placement and at global routing before detailed routing. Its
grid keeps the straps' pitch of 5.4 um, and the spare groups stand 18.7 um
apart instead of 19.1 um.

Top. Sixteen tiles in the same orientation, with channels of at most 10 um.
Strips around the array hold the top's own cells: west (A ingress, launch
registers beside each tile row), north (B ingress and launch registers above
each tile column), northwest corner (sequencer), east (drain capture, select
and result registers), south (ring node, resets, scan, clock entry). A pins
for rows 2t and 2t+1 are on the west edge beside tile row ``t``; B pins for
columns 2u and 2u+1 on the north edge above tile column ``u``; result pins at
the middle of the east edge, with ``res_credit`` at its north end; ring, reset
and scan pins on the south edge; ``clk`` within 20 um of the southeast corner.
The top routes signals on M2 to M7, and over the tiles on M7 only. M8 and M9
carry power, fed as bump points on M9 at a regular pitch. The outline
follows from the tile's abstract (``flow/top/outline.tcl``): with channels
of 6.5 um and strips of 10 um (west), 9 um (north), 16 um (east) and 6 um
(south), release 1.5's tile gives a core of 352.652 um by 341.22 um and a
die of 354.812 um by 343.38 um (121,835.3 um2), 5,027 um2 or 4.0% less than
release 1.4's 361.72 um by 350.72 um (126,862.4 um2). Across the chip's 512
units that is 2.6 mm2.

The strips keep their widths, since their widths are set by their halos and
the wires across them. They get 2.1% shorter along the array (326.2 um
instead of 333.6 um), so their cells are about 2% denser. The channels carry
the same as before: each tile row's clock pins face the channel below it,
whose rows take the tree's leaf buffers between two 2 um row halos, and the
feedthrough pins face each other across 6.5 um. The top's M6 straps, at
4.32 um, missed the rows of two of the three channels between tile rows at
the new tile pitch, and those rows then took their supply along the M1 and
M2 rails alone. The M6 pitch is therefore the tile row pitch (83.18 um)
divided by 19, 4.378 um, with an offset that centres a pair on every
channel (``flow/top/pdn.tcl``). The top's M7 straps (10.8 um pitch) cross
each tile's M6 supply pins 7 times along a tile's width, and 6 times for VSS
on the east column, whose tiles fall differently between the straps. The
H-tree's arms get 2% shorter, since the tile clock pins stand 83.29 um apart
across and 83.18 um down (85.02 um before), and the clock pin stays 10 um
from the southeast corner. The top's 20 spare groups follow the strips.

Across the boundary the wires get shorter: a feedthrough crosses 76.8 um (A)
or 76.7 um (B) of tile instead of 78.5 um, and the broadcast to the fourth
tile's T0 crosses three tiles and three channels, about 250 um instead of
255 um. Setup along the broadcast and the feedthrough budget gain a little.
Hold gains nothing and can lose: the drain outputs reach the east capture
registers over the same 16 um strip, and the tiles' input hold
requirements change with the new layout, so hold at FF is judged on the
routed tile's views at both levels and in flat timing.

The top is laid out anew on the new tile from its own scripts, with no
earlier layout as a start. Two faults of an earlier trial of that are fixed
in the scripts. The scan enable is distributed by plan
(``flow/top/scan_enable.tcl``). The enable pins of each group (a slice, a
unit, a spare group) are split by place into clusters of at most 24 pins
within 30 um (x and y extents added), each driven by a leaf buffer (BUFx4,
LVT) at its centre. Group drivers (BUFx12f) take at most 24 leaf buffers
within 150 um, and a trunk of the same cell takes the group drivers and the
tiles' scan_en pins up to one buffer at the port. The tree's nets are
dont_touch, so its slew is set by the plan and not by what repair leaves.
And the hold of
the port registers is padded against the reference that sign-off uses at
FF (``flow/top/port_reference.tcl``). With both corners loaded, the flow's
port budgets take one reference register for both, which at FF can sit
some 24 ps after the FF mean that sign-off takes with FF alone. The flow
therefore counts the core ports' minimum delays from the FF mean, and hold
repair pads each A and B input to what sign-off will read. The same offset
applies at SS, where it can be pessimistic. The sessions after the tree and
on the routed top recompute it, and the repair at global routing reads the
constraints as written after the tree.

Clock. A trunk from the southeast clock pin along the south strip and up the
central channel to the centre of the sixteen tile clock pins, on M6 and M7 at
double width and spacing, then an H-tree to the tile clock pins, and branches
to the strips balanced against the tile's internal latency. The H-tree starts
at a buffer at its centre, so that every tile clock pin is equally far from
it, and its buffers are fixed where the tree puts them. Inside the tile the tree
builder uses BUFx4 and BUFx8. With BUFx12 as well it built leaves of BUFx8
and BUFx12 for about 18 registers each and held the skew to 6.4 ps, tighter
than any budget asks. Without BUFx12 the tree has more, smaller buffers and
22 ps of skew, and the tile's power is within 0.01 mW of a build with
BUFx12, so the tree is a small lever.

Spare cells
~~~~~~~~~~~

A chip carries 8,192 tiles, so a function fix found once the base layers are
fixed has to be made in metal alone. Each level therefore carries groups of
spare cells, placed and fixed before global placement.

What a late change touches. In the tile: the control bundle's decode, the
stage tags, the drain register and its gate, and the clock-gate enables. In
the top: the sequencer, the ingress controls and readys, the credit counter,
the drain selects, the ring node and the reset pipeline. Such a fix is a few
gates of decode or enable logic, now and then a register (a flag held or
delayed by a cycle), a multiplexer in a select path, or a buffer to carry a
signal further.

Group. Each group holds 21 LVT cells, all of kinds that the flow itself uses:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - for
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2 each
     - two-input logic of both polarities
   * - ``and2``, ``or2``
     - AND2x2, OR2x2
     - 1 each
     - the same without an inversion
   * - ``inv``
     - INVx2
     - 2
     - inversions, a register's true output
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - and-or-invert and or-and-invert decode
   * - ``ao22``
     - AO22x1
     - 1
     - with one inverter a two-input multiplexer, which the library lacks
   * - ``xor2``
     - XOR2x2
     - 1
     - compare and parity
   * - ``buf``
     - BUFx8
     - 1
     - a strong buffer for a long or heavy net
   * - ``gate``
     - ICGx1
     - 1
     - the clock of the group's two registers, enable tied off
   * - ``reg``
     - SDFHx1
     - 2
     - registers of the design's own scan type
   * - ``tie``
     - TIELOx1
     - 2
     - tie-low cells that hold the others' inputs
   * - ``tie_high``
     - TIEHIx1
     - 1
     - the gate's enable once a register is used

A group takes 2.76 um2. Its cells are named ``spare_gNN_<kind>_<k>``, the
tie-low cells ``spare_gNN_tie_<k>`` with nets ``spare_gNN_tie_<k>_net``, and
the tie-high cell ``spare_gNN_tie_high`` with the net
``spare_gNN_tie_high_net``, which has no load while the group's registers are
free. The gate's output net is ``spare_gNN_clock``. A change script finds a
kind with ``get_cells spare_g*_<kind>_*`` and picks the group nearest its
logic.

Where. The tile has 16 groups on a 4 by 4 grid over the core, one every
18.7 um, since the bundle decode, the tags and the clock gates are spread over
the tile with the lanes that they drive. No cell is more than about 14 um
from a group. The top has 20 groups, all in the strips, where all its logic
lies. There are three in the
sequencer corner (inside the sequencer's region), one beside each tile row
in the west strip (A ingress and control launch) and in the east strip (drain
capture and selects) with a fifth there at mid-height by the result
registers, and one beside each tile column in the north strip (B ingress and
credit counter) and in the south strip (ring node, resets, clock entry).
None lies in a channel between tile rows or in a launch region.

Count. The tile carries 336 spare cells, 1.5% of its cells without taps,
and the top 420, 1.5% of its own. The figures of the release stand in the
README. They add 0.8 points to the tile's utilization (59.3% without them,
60.1% with them, routed, in release 1.3; 53.7% and 54.5% in release 1.4).

How they are held. Gate inputs, register D pins and the clock gate's enable
are on their group's tie-low nets, and gate outputs are unconnected. Every
spare is fixed in place and dont_touch, the registers and the clock gate from
the clock-tree stage on, because the tree builder must connect their clock
pins. No repair resizes, moves or removes them.

Registers. The two registers of a group run on the group's clock gate. The
gate's clock pin is on the ungated clock when the tree is built, so that the
tree builder clocks it from the nearest leaf (at the top, a leaf of the
register branch of its strip). Its enable is on a tie-low net and its test
enable on ``scan_en``, so the registers see clock edges in scan shift only and
draw no clock power in function. The gate's output drives the two clock pins
alone and gets no tree of its own, because its clock-pin slew is about 15 ps
at TT against the limit of 60 ps. Each register's SE is on ``scan_en``, and
the chain stitching takes it by place like every other register. A
metal-only change cannot add a balanced clock branch without new cells,
while a spare gate already stands on a leaf. On a chain, the register is
tested in shift before and after it is used, and the chains' lengths and
lists do not change when it is.

A change that uses a register rewires D from the tie net to the new logic,
moves the gate's enable from the tie-low net to the group's tie-high net, and
takes the output from QN, which goes on feeding the chain, through a spare
inverter where it needs the true value. SI, SE, CLK and the gate's clock pins
stay as they are. The group's other register is then clocked too and loads
the 0 of its tie net. A register that must hold its value is built with the
group's AO22 and an inverter as a multiplexer from QN back to D. The cost is
16 (tile) and 20 (top) clock gates on the tree, and 32 and 40 more chain
stages.

Timing of the spare registers. OpenSTA passes no clock through an ICG
whose enable is tied low, whatever ``scan_en`` is, so it would leave the
spare registers unclocked and the chain stages into and out of them untimed
in every mode. The constraints of both levels therefore hold every spare
gate's enable at 1 by case analysis, in every mode. The registers' D pins
are tied, so this adds no functional path, and hold repair and sign-off time
the chain stages through the spare registers like any other. The
equivalence check of sign-off holds the enables at 1 as well, so that the
spare registers load their tied D and compare as constants. A used register
is shown to capture by a setup check in functional mode through its gate,
with the case analysis taken off that gate (section "Metal-only changes").

Gates. A change that uses a spare gate takes its inputs off the tie net,
joins them and its output to the new nets, and routes them. The gates'
pins are on M1, which the router reaches from M2 and above (``make
spare-trial`` wires every free spare output on copies of both routed
layouts).

Metal-only changes
~~~~~~~~~~~~~~~~~~

Once the chip's base layers are fixed, a function fix is made with the spare
cells already in the layout and new wires only. Synthesis of the changed RTL
is compared with the release's netlist to find the registers whose next state
changes and their cones. The difference is built from spare gates of the
nearest groups, with their inputs taken off the tie nets. A register that the
difference needs is a spare register. Its D takes the new logic, and its
group's clock gate has its enable moved from the tie-low net to the group's
tie-high net. ``make spare-trial`` takes one register this way on a copy of
each routed layout and fails unless the register has a setup check in
functional mode clocked through its gate. No cell is added, removed, moved or
resized, and only the touched nets are routed again. The equivalence checker
then proves the patched netlist equal to the changed RTL. It compares every
register's next state for every register value, reachable or not, so the RTL
must give the intended next state for unreachable values too. Sign-off checks
that the base layers, the pins and the outline are unchanged.

Sign-off's ``frozen`` check with ``clock_tree`` kept compares the tree's
cells, places and sinks with the base. A change that uses a spare register
keeps all three. The gate and both registers stand on the tree from the base
on, the clock nets keep their connections (the gate's CLK on its leaf, its
GCLK on the two registers' clock pins), and only the net on the gate's
enable changes, which is not a clock net. A check that takes its sinks from
clock propagation sees the same two registers before and after, because the
constraints hold the spare enables at 1 (section "Spare cells"). We expect
the item to pass on such a change, but this is reasoning, since no change
that uses a register has been signed off.

Release 1.2 is made this way on the routed layout of release 1.1. The credit
limit uses spare gates in the sequencer corner, and REVISION uses those next
to the ring node in the south strip. Each later metal change sets its own
REVISION value, and software tells one metal revision from another by it.

Budgets
-------

Timing. The speed grade is one value, the core period, from which the
constraints of both levels take every figure that follows it
(``constraints/grade.tcl``). The 1.3 GHz grade has a period of 769 ps, which
matches the command clock of HBM3 at 5.2 Gb/s, so the memory-side FIFOs stay
1:1. The 1.2 GHz grade (833 ps) is the same layout timed at the longer
period. The corners, derates and uncertainties are those of every release,
and so is each port budget in picoseconds, which leaves each port path 64 ps
less at 769 ps.

.. list-table::
   :header-rows: 1

   * - budget
     - 769 ps
     - 833 ps
     - rule
   * - logic of a register-to-register path at SS
     - about 640 ps
     - about 700 ps
     - period less 25 ps of uncertainty, over the 5% late derate, less the
       register's clock-to-output and setup
   * - T0 input arrival after the launching edge
     - 461 ps
     - 500 ps
     - 60% of the period
   * - launch register, its strip and the channels to the first tile
     - 200 ps
     - 200 ps
     - the top's bound to the first tile's pins
   * - feedthrough, pin to pin at SS
     - 87 ps
     - 100 ps
     - a third of what the T0 arrival leaves after the launch
   * - drain register to the tile pin
     - 200 ps
     - 200 ps
     - as the launch, the chain reversed
   * - drain input arrival, westernmost slice
     - 374 ps
     - 400 ps
     - launch share and two feedthroughs
   * - port registers from the mean clock arrival
     - 38.5 ps
     - 41.7 ps
     - 5% of the period

The longest broadcast path, from an A launch register through three tiles
into the fourth tile's T0, crosses about 315 um (release 1.5). In release
1.5's layout the latest T0 input arrived at 409.7 ps and the slowest
feedthrough took 68.8 ps in flat timing, inside both budgets at 769 ps. Up
to release 1.5 the launch share was 215 ps and the feedthrough 95 ps. At
769 ps that split leaves 82 ps a feedthrough, and the tile alone, with its
port driver and load, reads its pass-throughs at 68 to 72 ps, a wire of
64 um on M6 between two BUFx6f. The top's launch paths met 215 ps with
43.9 ps to spare, so the launch share is 200 ps and each feedthrough gets
87 ps. The tile's feedthrough bound is between pins, so the constraints
add the reference register's late latency (the mean times the 5% late
derate) to it. Sign-off's reference register sits some 5 ps above the
mean, and the flow reads the pass-throughs up to 10 ps faster than
sign-off, so the flow's own bound is 10 ps shorter, and both port buffers
of a pass-through are fixed cells that repair and power recovery leave
alone.

Closing at 769 ps. Each path class takes back its deficit where it is
cheapest, in this order:

- Threshold. Repair takes SLVT where a path needs it, up to 25% of cells at
  each level. The power recovery's setup floors are set again for the new
  period from the correlation of the flow's routed timing with sign-off's.
- Sizing. Repair sizes the cells of failing paths. The tile's outline is
  fixed and its utilization held to 57% to 58%, so synthesis maps the tile
  for 833 ps (``TILE_SYNTH_PERIOD``) and leaves the last 64 ps to
  threshold, which costs no area. Mapped for 769 ps the routed tile held
  3,294 um2 (59.2%), for 800 ps 3,213 to 3,235 um2, and for 833 ps 3,200
  to 3,244 um2 over six builds (run 036).
- Placement of the lane stages, and the clock arrival by plan (useful skew
  placed by the clock scripts), where a path report shows that the
  registers' places or arrivals set the path. At the top the port and
  launch registers' arrival against the mean and the tiles' pins is set by
  the clock plan, which also sets the hold padding of those paths.
- RTL restructuring inside the existing stages, last, where a path report
  names the logic. The lane's worst path is L3, the carry-save pair, the
  33-bit add and the leading-zero count in one stage. A leading-zero count
  that anticipates the add would take it off that path. Any RTL change comes
  with its path report, equivalence on the changed modules and the locked
  testbench passing unchanged.

Hold gets no easier. SLVT cells and upsized drivers are faster at FF too,
so hold at FF is judged on every routed layout at both levels and flat,
with a floor of +5 ps.

Clock. Insertion delay at most 600 ps and skew at most 100 ps over every
register of both levels, measured flat: 200 ps inside the tile, from its clock
pin to its registers, and 400 ps in the top. Insertion is the latest late
arrival at a register's clock pin at SS, and skew the spread of the late
arrivals at that one corner. Taking the earliest arrival with the early
derate instead adds about 55 ps to the spread (133 ps against 78 ps on the
layouts of commit 6a612dd). That figure is reported for information only.

IR drop. Static drop is at most 3% of each rail, shared as 1% inside the tile
and 2% in the top, because the two levels' drops add.

Threshold voltage. SLVT is at most 25% of cells at each level, the product's
leakage budget. Releases 1.3 to 1.5 also held it under release 1.2's share
(15.0% tile, 3.0% top); the 1.3 GHz grade takes SLVT up to the 25% ceiling
where its paths need it. Synthesis maps to LVT and SLVT, LVT first, so flops,
clock buffers, clock gates and taps start as LVT. After global routing a
power recovery step moves logic cells and registers whose paths have slack
above a floor one threshold up (SLVT to LVT, LVT to RVT), and logic cells one
size down where the smaller cell fits the same site. A move that leaves a
path under the setup floor at SS, or a pin under the hold floor at FF, is
taken back, and so is a size move that adds a slew or capacitance violation.
The floors are set in the flow's timing at global routing, 14 ps in the tile
and 35 ps in the top. At 769 ps they left +8.5 ps and +42.7 ps of setup at
sign-off, and a tile floor of 8 ps moved the tile's area by under 2 um2
(run 036), so both stay. The
tile pads hold again to its margin of 10 ps afterwards, and both levels
repair hold on the routed layout with extracted wires. Clock buffers and clock gates keep their cells,
since the trees are balanced as built.

Power. The unit draws at most 231.0 mW at TT on the workload at the 1.2
GHz grade (``test=workload``, parasitics extracted by sign-off), 5% below
release 1.2's 243.2 mW, or 192.5 pJ a cycle. At the same energy a cycle the
1.3 GHz grade may draw 250.2 mW. The chip carries 512 units, so a
milliwatt of the unit is half a watt of the chip. Sixteen tiles draw over 90%
of it, and in a tile the registers of the lane stages, clocked on nearly
every cycle of the workload, and the clock tree take most.

Cells. The tile is estimated at 27,000 cells and the top at 17,000 of its own.
The sign-off ceilings are twice these.

RTL freeze
----------

The RTL was first frozen at commit ``6fbcd0a``, when the whole flow and
sign-off runs of both levels called for no RTL change and coverage reached
100% of lines and branches. Since then an RTL change needs a reason from a
report, a review or a failing test. Release 1.2 changed it once, at
``fccecca`` (findings R14 to R18), and releases 1.2 to 1.4 are built from
that commit's RTL.
