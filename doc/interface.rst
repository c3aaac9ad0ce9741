Mugwort-MXU interface
=====================

These notes give what is seen at the ports of ``mxu_top`` and ``mxu_tile`` and
in the ring registers, fully enough to verify from. The arithmetic and the
pipeline are in *Mugwort-MXU specification*.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - south, at the southeast corner
     -
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     - core reset, active low
   * - ``a_valid``
     - in
     - 1
     - west, north end
     - ``clk``
     - an A beat is offered
   * - ``a_data``
     - in
     - 512
     - west, ``a_data[128*t +: 128]`` beside tile row ``t``
     - ``clk``
     - A rows, ``a_data[64*r +: 64]`` is row ``r``
   * - ``a_ready``
     - out
     - 1
     - west, north end
     - ``clk``
     - the unit takes an A beat in this cycle if ``a_valid`` is 1
   * - ``b_valid``
     - in
     - 1
     - north, west end
     - ``clk``
     - a B beat is offered
   * - ``b_data``
     - in
     - 512
     - north, ``b_data[128*u +: 128]`` above tile column ``u``
     - ``clk``
     - B columns, ``b_data[64*c +: 64]`` is column ``c``
   * - ``b_ready``
     - out
     - 1
     - north, west end
     - ``clk``
     - the unit takes a B beat in this cycle if ``b_valid`` is 1
   * - ``res_valid``
     - out
     - 1
     - east, middle
     - ``clk``
     - a result beat is sent
   * - ``res_data``
     - out
     - 256
     - east, middle
     - ``clk``
     - one block row, ``res_data[32*c +: 32]`` is column ``c``
   * - ``res_credit``
     - in
     - 1
     - east, north end
     - ``clk``
     - the receiver has freed one beat
   * - ``ring_clk``
     - in
     - 1
     - south
     -
     - ring clock, 200 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - asynchronous
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - south
     - ``ring_clk``
     - ring beat from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - south
     - ``ring_clk``
     - ring beat to the next node
   * - ``ring_node_id``
     - in
     - 9
     - south
     - static
     - this node's ID, strapped
   * - ``scan_en``
     - in
     - 1
     - south
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21, 21
     - south
     - both
     - chains 0 to 15 through tile column ``c div 4``, 16 to 19 top core
       registers, 20 ring registers

Port timing (func): inputs on ``a_`` and ``b_`` 375 ps, ``res_credit`` 415 ps,
ring inputs 2.0 ns; outputs ``a_ready`` and ``b_ready`` 375 ps, ``res_`` 335 ps,
ring outputs 2.0 ns. Each counts from the mean clock arrival at the port
registers, and the minimum delays are 0 ps. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs see 6 fF.

In ``shift`` every port has 4.0 ns of input and output delay against the
10 ns shift clock, so that the tester's scan data has 40% of the period on
each side. In ``func`` the scan ports are held to 0.1 ns, because they carry
no functional traffic but are still timed.

Operand streams
~~~~~~~~~~~~~~~

A beat is transferred on a rising edge of ``clk`` at which valid and ready are
both 1. Data and valid may change in any cycle, and ready may fall or rise in
any cycle without a transfer being lost: every transferred beat is used, in
order. The A and B streams are independent; the unit joins them, so beat
``n`` of A is always computed with beat ``n`` of B. Beat ``n`` of a block
carries row group ``n mod 4`` and K chunk ``n div 4``, and a block has K/2
beats. The feeders must not depend on ready to offer a beat.

``a_ready`` and ``b_ready`` are 0 while the core is in reset and until the core
holds a valid configuration.

Result stream
~~~~~~~~~~~~~

``res_valid`` is 1 for one cycle for each result beat, and ``res_data`` holds the
beat in that cycle. Rows leave in order 0 to 31 of each block, blocks in order.
``res_data`` is not defined while ``res_valid`` is 0. After the core reset ends
the unit holds eight credits. Each beat spends one, and each cycle with
``res_credit`` at 1 returns one. ``res_credit`` is ignored during the core
reset. ``res_credit`` at 1 in cycle c is counted at the end of cycle c + 1, on
the edge of the read of the beat whose ``res_valid`` is in cycle c + 7, and
that is the meaning of a credit returning in the cycle a result beat is sent.

The count never rises above eight. A credit that returns while the unit holds
eight is dropped, also in a cycle in which a beat is sent, because the receiver
owes no credit then. A receiver that returns a credit only for a beat it has
freed never has more than eight beats outstanding. A receiver reset alone
announces its eight entries again while the unit still counts credits for
some of them. What then holds is given in
*Mugwort-MXU specification*, section "Resets".

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_in``, ``rst_out``
     - in, out
     - 1, 1
     - west, east
     - synchronous reset, active high, passed through
   * - ``ctl_in``, ``ctl_out``
     - in, out
     - 22, 22
     - west, east
     - control bundle, passed through
   * - ``a_in``, ``a_out``
     - in, out
     - 128, 128
     - west, east
     - A rows 2t (bits 63:0) and 2t+1 (bits 127:64), passed through
   * - ``b_in``, ``b_out``
     - in, out
     - 128, 128
     - north, south
     - B columns 2u (bits 63:0) and 2u+1 (bits 127:64), passed through
   * - ``drain_in``
     - in
     - 192
     - west
     - drain chain from the west
   * - ``drain_out``
     - out
     - 256
     - east
     - ``{drain register, drain_in}``
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - south
     - the tile's four chains

The pass-through outputs equal their inputs with no register. The top ties
``drain_in`` of tile column 0 to 0 and connects ``drain_out[255:64]`` of tile
(t, u) to ``drain_in`` of tile (t, u+1), so that at the east edge of tile row
``t`` bits ``64*u +: 64`` hold the slice of tile column ``u``.

The drain register holds lane (i, 1)'s value in its upper 32 bits and lane
(i, 0)'s in its lower 32 bits.

Control bundle
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``go``
     - the array advances on this beat
   * - 1
     - ``idle``
     - the beat is a bubble (only with ``go``)
   * - 2
     - ``first``
     - first K chunk: add to nothing
   * - 3
     - ``last``
     - last K chunk: write the shadow entry
   * - 5:4
     - ``group``
     - row group of the beat
   * - 6
     - ``fmt_a``
     - 0 E4M3, 1 E5M2
   * - 7
     - ``fmt_b``
     - 0 E4M3, 1 E5M2
   * - 12:8
     - ``bias_a``
     - signed
   * - 17:13
     - ``bias_b``
     - signed
   * - 18
     - ``drain_load``
     - load the drain register on the next edge
   * - 20:19
     - ``drain_group``
     - shadow entry to read
   * - 21
     - ``drain_row``
     - lane row ``i`` to read

With ``rst_in`` at 1 in T0, the tile's stage tags return to bubbles on the
next edge and the drain register is not loaded.

Ring node
---------

A ring beat is 32 bits: command in bits 31:29, register address in 28:25, node
ID in 24:16 and data in 15:0. Commands: 1 is a write, 2 a read, 3 a read
response; any other value is passed on unchanged.

Every beat is forwarded one ``ring_clk`` cycle later: ``ring_out_valid`` and
``ring_out_data`` are ``ring_in_valid`` and ``ring_in_data`` one cycle earlier,
in every cycle. The only change is to a valid read whose node ID equals
``ring_node_id``: it leaves as a read response (command 3) with the register's
value in the data bits. A write with this node's ID takes effect and is
forwarded unchanged, so that it returns to the sender as its acknowledge.
Beats for other nodes pass unchanged. During the ring reset
``ring_out_valid`` is 0, ``ring_out_data`` is 0 and no beat is acted on.

.. list-table:: Ring registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0
     - FORMAT
     - read, write
     - 0
     - 0 ``fmt_a``, 1 ``fmt_b``, 6:2 ``bias_a``, 11:7 ``bias_b``, 15:12 read 0
   * - 1
     - KLEN
     - read, write
     - 31
     - 7:0 K/8 - 1, 15:8 read 0
   * - 2
     - COMMIT
     - write
     - 0
     - the data is the set's tag; reads return 0
   * - 3
     - STATUS
     - read
     - 0
     - 0 the core holds a valid set, 1 a commit is pending or a transfer is
       open, 2 the last commit was refused, 15:3 read 0
   * - 4
     - APPLIED
     - read
     - 0
     - tag of the set that the core applied last
   * - 5
     - REVISION
     - read
     - none
     - the function's revision, 15:8 major and 7:0 minor: 0x0102 in
       releases 1.2 to 1.6
   * - 6 to 15
     -
     - read
     - 0
     - writes are ignored, reads return 0

Writes to STATUS, APPLIED and REVISION are ignored. STATUS bit 2 is set by a
refused commit and cleared by the next accepted one.

REVISION names the revision of the unit's function, so that chip software
can tell which function it runs: 0x0102 is the function of release 1.2 (a
credit returned at a count of eight is dropped, and address 5 reads
REVISION). It changes only with the function. Releases 1.3 to 1.6 are new
layouts of that same function (1.3, 1.5 and 1.6 of both levels, 1.4 of the
tile), so they read 0x0102 too; every base-layer build of one function reads
the same value, and a release that changes the function changes REVISION with
it. REVISION is a constant in the logic, so it reads the same value in the
first cycle the node acts after a ring reset. Release 1.1 reads 0 at
address 5.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a credit returns in the cycle a result beat is sent, below eight credits
     - the count is unchanged
   * - a credit returns while the unit holds eight credits and sends no beat
     - dropped; the count stays eight
   * - a credit returns while the unit holds eight credits, in the cycle a
       result beat is sent
     - dropped; the beat spends one credit and the count is seven
   * - a credit arrives while the core is in reset
     - ignored; the count is eight when the reset ends
   * - a read and a write of one shadow entry on one edge
     - the read returns the old value
   * - a commit while a transfer is open
     - the staged set and tag are copied into the pending register; the set is
       transferred when the open transfer closes
   * - a commit while the pending register is full
     - refused, with STATUS bit 2 set; the pending set is unchanged
   * - a commit on the ring edge on which the pending set moves into the
       transfer register (with no transfer open, the beat right after an
       accepted commit)
     - refused, with STATUS bit 2 set; the pending set moves up
   * - a write to FORMAT or KLEN after a commit
     - changes only the staging registers; the pending and transferred sets
       keep the values copied at their commit
   * - a set arrives while a block is open
     - the core applies it after the block's last beat is launched; the block
       uses the old set throughout
   * - a commit and a core reset together
     - the commit is kept; after the reset the node transfers the committed
       set, then the pending one, and APPLIED ends with the commit's tag
   * - a core reset while a transfer is open
     - the core takes the set after its reset and acknowledges; the transfer
       closes normally
   * - a commit and a ring reset together
     - the ring reset wins and the commit is lost
   * - a ring packet for this node and one for another node
     - one beat a cycle; each is forwarded one cycle later in order, and only
       a read for this node is changed
   * - a write then a read of one register in consecutive beats
     - the read returns the new value
   * - a write to REVISION
     - ignored; the write is forwarded unchanged like every other write
   * - a beat in the first cycle ready allows after a reset
     - taken and computed with the applied set
