G2: drop with a 26 um feed at 31 taps
=====================================

The integration notes ask the parent grid to reach every M9 strap at least
every 26 um. That figure came from runs on an earlier netlist with full via
stacks, so the drop analysis was run again on run P4's placement (a620698,
31 taps, 1.6:1 die, 8-row stacks) with ``make pdn_drop FEED_PITCH=26
GATE_POWER=2e-5`` and the default activity of 0.35. Each of the 15 straps of
a net was fed at 5 points, 25.2 um apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - feed-26-gates, earlier netlist
     - G2 (P4's placement)
   * - Power at TT
     - 
     - 59.4 mW
   * - VDD worst
     - 9.6 mV (1.37%)
     - 9.7 mV (1.38%)
   * - VSS worst
     - 5.4 mV (0.78%)
     - 12.2 mV (1.74%)
   * - Worst SRAM, VDD and VSS
     - 7.0 mV on VDD
     - 6.6 mV and 8.9 mV
   * - 99th percentile, VDD
     - 5.2 mV
     - 6.1 mV

Both rails stay well inside 3%, so the 26 um feed stands for the 31-tap
design. The worst VSS pin is a port buffer in the top row (input2006 at
y 104.2 um). The SRAMs' power comes from
their Liberty view, about 3.9 mW each, which is more than the 1.5 mW that the
requirements assume, so the figures are on the safe side. The feed at the
ends only was not repeated.
