P3: placement at 23 taps
========================

This run is the CI flow on a clean checkout of 16d18c6, the first commit built
with 23 taps. It also carries the shorter accumulate stage and the skipped
reads of unused SRAM words (11a8f12).

Synthesis gave 48,069 cells and 7,089.7 um2 with 8,806 flops. That is 1,858
cells fewer than the 23-tap synthesis of run S2, which was made before the
accumulate stage changed, so the length was chosen on the earlier count. The
outline derived from this netlist is 161.6 x 101.5 um at 54.0%.

After placement, scan stitching and repair the design has 50,199 cells at
55.8% utilization, 11.0% of them SLVT. Setup at SS is met with +10.9 ps and
no failing endpoint. The placed netlist was proved equal to the RTL (54 s),
the early sign-off passed its lock, placement, sdc, constrained and exceptions
checks in both modes, and the floorplan and scan check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2 (31 taps)
     - P3 (23 taps)
   * - Synthesized cells
     - 51,517
     - 48,069
   * - Core (um)
     - 166.6 x 103.7
     - 161.6 x 101.5
   * - Placed cells
     - 53,895
     - 50,199
   * - Utilization after placement
     - 56.0%
     - 55.8%
   * - WNS at SS (ps)
     - +16.6
     - +10.9
   * - SLVT share
     - 17.0%
     - 11.0%

Not checked in this run: hold, clock trees, routing, and the register fanout
limit, which the cloning stage after placement handles.
