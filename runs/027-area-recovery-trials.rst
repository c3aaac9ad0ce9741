027 Area recovery trials: scan order, small drives, and the kept top
====================================================================

Trials of the levers of run 026, each in a worktree of its own with the
tile's build folder copied from release 1.3's, so that only the stages
whose inputs changed ran again. The tile trials ran the flow on 4 threads;
the flow gives the same layouts at four, six and eight threads, and trial
B's DEF (``6e77eb64...``) is the one that the release candidate built on 8
threads from the committed flow (run 028). Areas are placed cells
with spares, taps, fill and decap left out (``make tile-area``);
utilization is sign-off's (cells and taps over the core, 28.9 um2 of taps).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cells, um2
     - utilization
     - hold buffers
     - flow's final report
   * - release 1.3 (run 025)
     - 
     - 3,461.3
     - 60.07%
     - 1,901 (151.1 um2)
     - setup +12.2 ps
   * - A
     - scan order by clock gate and leaf after the tree
     - 3,378.4
     - 58.65%
     - 863 (73.0 um2)
     - setup +12.0 ps
   * - B
     - A, and synthesis with the small drives at high effort, outline given
     - 3,135.9
     - 54.47%
     - 751 (63.3 um2)
     - setup +12.0 ps

The flow's final report also lists a hold miss of about 1 ps on the drain
feedthrough (``drain_in`` to ``drain_out``) in every build, release 1.3's
included (-1.0 ps): it times a port-to-port path against the mean clock
arrival at both ends, which sign-off's shift and functional modes do not
read as a hold miss (sign-off hold +9.5 ps in release 1.3, +10.7 ps in B).

Trial A: scan order
-------------------

``flow/tile/scan_order.tcl`` at the tree step: of 4,027 shift paths between
flops, 3,902 now stay within one clock gate and 3,639 within one leaf
buffer (chains of 1,007 and 1,008 flops on 15, 28, 47 and 39 gates). Hold
repair after the tree padded 619 ends against 1,525; shift-path padding
fell from 1,138 cells (86.2 um2) to 76 cells (6.0 um2). The other hold
padding (input ports 582 to 568 cells, functional paths 181 to 219) barely
moved. Gain: 82.9 um2, which leaves 37.7 um2 to the target.

Trial B: synthesis with the small drives
----------------------------------------

The first build of B took the core from the synthesized area, as the
floorplan always had (``CORE_UTILIZATION`` of 48%): with 8% less synthesized
area the die shrank to 75.404 um, and that build was dropped. The outline is
now given as it stands (``DIE_AREA``, ``CORE_AREA``), and the second build
has release 1.3's rows exactly.

Synthesis: 19,665 cells and 2,575.1 um2 (release 1.3: 18,865 cells,
2,798.5 um2); routed, synthesis's cells are 2,832.8 um2 against 3,039.0.
Design repair added 705 cells (48.1 um2, against 461 and 37.4), setup
repair 127 (8.3 um2, against 396 and 36.7). The router ended with no
violation after 10 iterations. The tile's LEF, written from the routed
database, equals release 1.3's byte for byte (``b169eeee...``).

A whole sign-off run without ``--record``, in its own output folder,
passed every check but ``record``, DRC among them (36 of 64 windows; 14,998
markers in the stock classes, against 15,165):

.. code-block:: text

   FAIL  record       21 of 24 items passed, 0 s
           fail cell_area_um2: 3135.9, recorded as 3461.3 (within 69.2)
           fail power_mw: 12.222, recorded as 13.479 (within 0.27)
           fail synth_cells: 19665, recorded as 18865 (within 377)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - trial B
   * - power at TT, mW (internal / switching / leakage)
     - 13.479 (8.209 / 5.230 / 0.041)
     - 12.222 (7.373 / 4.817 / 0.033)
   * - combinational / sequential / clock power, mW
     - 5.574 / 5.958 / 1.948
     - 4.280 / 5.947 / 1.995
   * - setup at SS / hold at FF
     - +10.0 / +9.5 ps
     - +6.8 / +10.7 ps
   * - clock latency, skew
     - 176 ps, 22.2 ps
     - 179 ps, 14.2 ps
   * - IR drop
     - 0.27%
     - 0.24%
   * - wire length
     - 125,042 um
     - 125,328 um

The worst setup path is release 1.3's: the operand feedthrough
``a_in[76]`` to ``a_out[76]`` through its input buffer (``input106``,
BUFx6f SLVT) and output buffer (``output386``, BUFx3 SLVT). Its cells are
the same; the input buffer's net, which also feeds a hold buffer towards
the T0 register, carries 18.9 fF against 15.9 fF and the output buffer
takes 5 ps longer. The flow's own timing gave this path +12 ps in both
builds, so it does not see the difference. The margin above the floor of
+5.0 ps is 1.8 ps.

Kept top
--------

The top was laid out from a clean top build folder, on release 1.3's tile
abstract as committed in ``flow/top/release_1_3/`` (8 threads, as in run
025). Its routed DEF equals release 1.3's byte for byte (``f224d21b...``).
With the tile's LEF unchanged, release 1.4 keeps this top.

Not done
--------

The third lever of run 026 (other cells for the input ports' hold
padding) was not tried: trial B is 3.5 points under the target, and the
delay cells stay barred.
