003 Buffers at the tile's pins
==============================

After run 002 the pass-throughs met 95 ps, but not in the shape the budget
assumes. Placement had pulled each input buffer towards its T0 register, so
the pin net ran up to 35 um into the tile (4.6 fF on ``a_in[5]`` in the
placed view, 7 fF on ``a_out[5]``), and the 192 drain pass-throughs were bare
wires from pin to pin with no cell at all. The budget in the specification
assumes a strong buffer at each pin. A bare wire also fails the sign-off rule
of a buffer at each switching port, and it broke hold in the first routed
tile::

    Startpoint: drain_in[48] (input port clocked by clk)
    Endpoint: drain_out[48] (output port clocked by clk)
         1   16.31   50.41   15.27  170.79 v drain_in[48] (in)
                     60.08   10.83  181.63 v drain_out[48] (out)
                                    -9.13   slack (VIOLATED)

We added ``flow/tile/port_buffers.tcl`` after global placement. It moves the
buffer of every signal port to the core edge beside its pin, and gives each
bare pass-through a buffer at both ends. The first try used BUFx8 at both
ends. The input buffer then drives the whole 80 um wire, and the estimate at
placement (the platform's average wire of 32 ohm/um) gave 105 ps for it,
so input buffers became BUFx16f.

.. list-table::
   :header-rows: 1

   * - port buffers
     - WNS (ps)
     - TNS (ps)
     - cell area (um2)
     - utilization
   * - left where placement put them
     - +9.7
     - 0
     - 3,193
     - 52.4%
   * - BUFx8 at the pins
     - -9.8
     - -1,214
     - 3,239
     - 53.4%
   * - BUFx16f in, BUFx8 out
     - -0.7
     - -0.9
     - 
     - 
   * - and the drain pass-throughs buffered
     - -1.1
     - -1.6
     - 3,375
     - 55.7%

The last misses are B pass-throughs, which run on M5 once routed, and the
timing repair after the tree closes them (run 004). The pin capacitance in
the placed view fell to 2.5 fF on ``a_in[5]`` and 0.25 fF on ``a_out[5]``.
The 1,011 port buffers cost 4% of area, which the floorplan's 12% for port
buffers, repair and the tree still holds (run 004 ends at 56.0%).
