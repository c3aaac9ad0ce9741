016 Input port registers ahead of the mean, within sign-off's window
====================================================================

The whole top run on the layout of run 015 (commit 23b293f, with
``--record``) failed one check::

    FAIL  clocks       15 of 16 items passed, 993 s
        fail port_skew/func/SS/clk: 0.042255 ns (at most 0.04165), g_north[2].u_b_slice.port_data[23]$_DFF_P_/CLK at 0.4112, mean 0.4534; 42 of 1294 port registers over

Sign-off keeps every register on a port path within 5% of the period
(41.65 ps) of the mean clock arrival, at every corner. The balance set the
input port branches 20 ps before the latest branch, and that target stands
about 8 ps above the mean. Each branch lands within half a pad buffer of its
target and its leaves spread about as much again, so the earliest port
registers came out 42 ps early at SS. The run was stopped after the
mutants, before DRC, since its layout was to change. Every other check that
had run passed (slack, electrical, ir, lvs, sdc, exceptions, constrained,
crossings, gatesim, bench, coverage, mutants among them).

Two offsets were tried on a copy of the flow, each judged by the port
registers' distance from the mean at SS (a timing session that reads the
constraints after the flow's parasitics, as sign-off does) and by
``signoff run --only slack``:

.. list-table::
   :header-rows: 1

   * - offset at SS (ps)
     - earliest port register from the mean at SS (ps)
     - hold cells, of which before input ports
     - sign-off hold at FF / setup at SS (ps)
   * - 20 (run 015)
     - -40.1 (sign-off: -42.3)
     - 7,448, 3,696
     - +7.9 / +125.3
   * - 8
     - -28.7
     - 8,311, 6,035
     - +8.9 / +91.7
   * - 14
     - -29.7
     - 7,650, 4,637
     - +7.1 / +109.5

Pad buffers come in steps of about 15 ps, so the distance does not follow
the offset in proportion. An offset of 14 ps keeps about 12 ps of the window
in hand and takes 660 hold cells fewer than one of 8 ps. It is the flow's
setting from commit 63f9ed1. The copy and the main build gave the same DEF,
byte for byte, at four and at six threads.
