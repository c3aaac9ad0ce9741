002 Feedthrough bound and the clock uncertainty
===============================================

The first placement of the tile (``make tile-place``, 8 threads, 29 s for
placement) missed by 13.7 ps, and every failing path was a pass-through::

    Startpoint: ctl_in[19] (input port clocked by clk)
    Endpoint: ctl_out[19] (output port clocked by clk)
                          500.0  500.0 v input external delay
         2    1.5   12.1   42.6  557.4 v input271/Y (BUFx6f_ASAP7_75t_SL)
         1    6.7   22.4   25.3  582.7 v output551/Y (BUFx3_ASAP7_75t_SL)
                          595.0  595.0   max_delay
                          -25.0  570.0   clock uncertainty

The bound of 595 ps is the 500 ps input delay plus the 95 ps budget, but the
timer also took off the 25 ps setup uncertainty, so the pin-to-pin budget
was 70 ps. A bound between two pins has no clock edge at either end, so we
gave the ``set_max_delay`` lines ``-ignore_clock_latency``, which leaves the
uncertainty out (the path moves to the group "path delay"). The input delay
still counts in the arrival, and after the tree the reference register's
latency does too, so the bound adds both. The sign-off timing run on the
routed tile read the bound as 769 ps at SS, 595 ps plus 174 ps of mean
latency.

.. list-table::
   :header-rows: 1

   * - bound
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - with uncertainty
     - -13.7
     - -2000
     - ctl_in[19] to ctl_out[19]
   * - ``-ignore_clock_latency``
     - +9.7
     - 0
     - P2 ``p2_group`` to L1 ``l1_distances``

The register paths were not touched by the change. Hold before the tree was
-9 ps, which the flow repairs after the tree.
