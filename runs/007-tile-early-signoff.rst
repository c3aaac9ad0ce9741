007 Early sign-off of the placed tile
=====================================

We ran the early sign-off on the placed tile of run 004
(``make tile-early``, 8 threads, about 3 minutes). Taps, exceptions and
``check_setup`` passed in both modes. The ``sdc`` check failed on every
budgeted port, because the tile's configuration gives no port budgets yet::

    FAIL  sdc          12 of 20 items passed, 181 s
      fail input_delay/func: a_in[0], a_in[100], a_in[101] and 276 more: no [[timing.port]]
           gives input_ns (the SDC has [0, 0.5] ns as written at SS)
      fail driver/func: a_in[0], a_in[100], a_in[101] and 473 more: driven by
           BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver

A draft configuration with the budgets of ``constraints/mxu_tile.sdc``
(below) passed all five early checks (SIGNOFF PARTIAL), and the same draft
passed the whole timing group on the routed tile (run 004).

.. list-table::
   :header-rows: 1

   * - ports
     - input (ns)
     - output (ns)
   * - every port, driver BUFx4_ASAP7_75t_L, 6 fF, against the mean
     - 0 to 0.4165
     - 0 to 0.4165
   * - ``a_in``, ``b_in``, ``ctl_in``, ``rst_in``
     - 0 to 0.5
     - 
   * - ``drain_out``
     - 
     - 0 to 0.618

The pass-through outputs and ``drain_in`` are bounded by the 95 ps
``set_max_delay`` alone, which the check accepts without a budget.

.. list-table::
   :header-rows: 1

   * - configuration
     - lock
     - placement
     - exceptions
     - constrained
     - sdc
   * - committed
     - pass
     - pass
     - pass
     - pass
     - fail (no port budgets)
   * - with the port budgets
     - pass
     - pass
     - pass
     - pass
     - pass
