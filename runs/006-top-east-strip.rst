006 Crowding in the east strip
==============================

Finding R8 of the design review counted about 512 wires running north to
south at once in the east strip, between the capture rows, the pair selects
and the result registers at mid-height. We sized the strip at 16 um for that
(see the floorplan notes in the top's flow settings) and looked at it after
placement of run 005.

``make top-congestion`` routes the placed top globally on M2 to M7, writes
the route guides, and counts for each level of the strip, 1 um apart, the
nets whose guides cross it on M3, M5 or M7. The route ended without
overflow anywhere on the die. Its most crowded place is at the top of the
west strip near (3, 315) um, just below the sequencer region, not in the
east strip.

.. list-table::
   :header-rows: 1

   * - level (um)
     - nets across
     - M3
     - M5
     - M7
     - share of tracks
   * - 199.6
     - 427
     - 220
     - 111
     - 96
     - 39%
   * - 197.6
     - 425
     - 218
     - 108
     - 99
     - 39%
   * - 193.6
     - 414
     - 209
     - 113
     - 92
     - 38%

The strip, from the array to the die edge, is 17.1 um wide, with 474 tracks
on M3, 355 on M5 and 266 on M7. The busiest levels lie in the span of tile
row 1, just north of mid-height, where the wires from the capture rows to
the first select meet those from the first select to the result registers.
At 427 nets an 11 um strip would need 57% of its tracks, most of M3 among
them, while M3 also serves the pins of the cells below.

The placer gathered the capture registers between 102 and 238 um, rows 0
and 1 together above mid-height and rows 2 and 3 below it, instead of
beside each tile row. The chains of tile rows 0 and 3 therefore run as far
as 180 um along the strip before they are captured.
The drain paths keep 319 ps at SS (arrival 462 ps), so we left them without
a region.

Not checked: detailed routing, and the clock tree and repair buffers that
will come into the strip after the tree.
