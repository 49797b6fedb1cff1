P1: first placement
===================

The flow placed S1's netlist on the 167.3 x 103.7 um core with scan flops
swapped in, the eight chains stitched and timing repair after placement.
Utilization rose from 54.0% to 56.0%.

Setup at SS missed by 126.9 ps, and every one of the 24 failing endpoints was
an AHB-Lite output reached from ``hresetn`` (from the report of the worst
paths)::

       2000.00 2000.00 v input external delay
          4.34 2004.34 v hresetn (in)
         20.71 2025.06 v input2088/Y (BUFx6f_ASAP7_75t_SL)
         32.04 2057.10 v rebuffer1649/Y (BUFx6f_ASAP7_75t_SL)
         24.73 2081.83 v _089431_/Y (AND2x2_ASAP7_75t_SL)
         19.41 2101.24 v output2437/Y (BUFx6f_ASAP7_75t_SL)
          0.63 2101.87 v hresp (out)
      -2000.00 1975.00   output external delay
               -126.87   slack (VIOLATED)

The slave forced its outputs to idle values with ``hresetn`` combinationally.
A path from an input port to an output port has to fit into both budgets at
once, 2.0 ns in and 2.0 ns out of a 4 ns clock, which leaves nothing for the
logic. No placement can meet it. The ``clk`` domain met with +45.7 ps.

Fix: the slave's outputs come from registers alone, and the synchronous reset
clears them from the first ``hclk`` edge of the reset (commit e564bb5, and the
specification's section Resets). Run P2 shows the result.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - WNS (ps)
     - -126.9
     - +16.6
   * - TNS (ps)
     - -2,898.6
     - 0
   * - Failing endpoints
     - 24
     - 0
