G1: power grid for the 3% drop
==============================

The first grid had M5 straps at 10.8 um and reached the SRAMs' M5 straps only
sideways through M6. On P1's placed design at 60.8 mW (typical corner, flat
activity of 0.35, no clock tree yet) the static drop was 4.2% on both rails,
with the SRAMs at the worst points (29.5 mV). The derivation in the power
document showed two causes: single cells midway between M5 straps see 76 ohm
of rail, and the SRAMs' current had no short way up to M8.

Fix (commit e5a025d): M5 straps at 5.4 um, and the SRAMs' straps at 1.08 um
taken straight up to M8. The macro grid's halo had to shrink from 2 um to
1 um, since with 2 um the core straps stopped short of the last rail beside
each SRAM.

.. list-table::
   :header-rows: 1

   * - Grid
     - Power (mW)
     - VDD worst
     - VSS worst
     - Worst at an SRAM
   * - before
     - 60.8
     - 4.21%
     - 4.23%
     - 29.5 mV
   * - after
     - 60.8
     - 2.39%
     - 2.53%
     - 5.2 mV
   * - after, clock gates at 20 uW
     - 60.8
     - 1.20%
     - 0.66%
     - 5.2 mV

The worst point after the change is a clock gate that drives its whole gated
clock load before the tree exists, so the last line estimates the drop after
the clock tree. Placement figures were the same before and after. The drop
was measured in the layout tool on flat activity, not by the sign-off check
on the workload, which needs the routed design.
