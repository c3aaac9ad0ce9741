015 Hold at the top's input ports
=================================

Run 011 passed hold at FF by 0.3 ps with 8,451 hold cells, 5,806 of them
between the A, B and credit input pins and their port registers. The input
budgets count from the mean clock arrival with a minimum delay of 0 ps, so
a port register clocked at the mean needs about 48 ps of data delay at FF
(8 ps of uncertainty, 6 ps of hold time, and 5% early and late derates on
two clock paths of 330 ps that share no common point). The pin, its input
buffer and the wire give 25 to 40 ps.

Reading the paths showed that the flow padded these ends further than
sign-off needed. Sign-off gave ``a_data[5]`` +28.6 ps with two hold cells,
where one would have served. The port budgets name, by ``-reference_pin``,
the register whose clock arrival is nearest the mean, and ``at_mean_arrival`` picks
it from the arrivals at the moment the constraints are read. The flow read
them before any wires were estimated or extracted, so it took a register
whose arrival on the routed top lay 14 ps before the mean at FF::

    263.64  263.64   clock network delay (propagated)     (constraints read before the parasitics)
    277.58  277.58   clock network delay (propagated)     (constraints read after them, as sign-off does)

Fixes, in one run:

- The tree step, the routed-top repair and the stage reports read the
  constraints after the wires are estimated or extracted, and again after
  for the loads that the constraints set.
- The input port registers of each band have a clock buffer of their own
  (run 014), which the balance sets 20 ps ahead of the other branches at
  SS. Sign-off allows port registers 5% of the period (41.7 ps) from the
  mean at every corner. At FF the offset comes to about 11 ps.
- With both corners loaded, ``at_mean_arrival`` takes one reference register for
  both, which sat up to 8 ps later at FF than the one that sign-off picks
  for FF alone. A first run at the old margin of 4 ps ended at -4.2 ps in
  sign-off, on 56 input ports. The hold margin is now 12 ps.

The +0.3 ps path of run 011 (``g_west[1].u_a_slice.launch_data[2]`` into
tile (1, 0)) has another cause. It is a launch register driving a tile pin
through one inverter, 39 ps of data delay against the tile model's hold
time, and the flow padded it to its 4 ps margin, which the sign-off
extraction then read 4 ps worse. The larger margin covers it: the same path
reads +21.9 ps on the new layout with the sign-off parasitics, and the
worst launch-to-tile hold is +16.4 ps (A), +24.0 ps (control) and +25.9 ps
(B).

.. list-table:: Before (run 011) and after (commit 6a612dd)
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold at FF, sign-off (ps)
     - +0.3
     - +7.9 (``--only slack,electrical``)
   * - setup at SS, sign-off (ps)
     - +71.7
     - +125.3
   * - hold cells
     - 8,451
     - 7,448
   * - of which before input port registers
     - 5,806
     - 3,696
   * - before scan inputs, other ends
     - 295, 2,350
     - 300, 3,452
   * - top cells besides tiles, taps and fill
     - 29,193
     - 27,436

The other ends gained 1,100 cells from the higher margin, and the input
ports lost 2,100. The hold cells stay BUFx2 and BUFx4 cells, since the
platform's list of barred cells, which includes the delay cells, is kept.
The whole sign-off run of this layout is run 016.
