P4: placement at 31 taps in the 1.6:1 die
==========================================

This run placed the 31-tap netlist of run S3 (its synthesis, reused) in the
outline of a620698: a die of 170.64 x 106.65 um at 1.600:1 around a core of
166.32 x 102.33 um, which the netlist fills to 53.97% with scan flops and
SRAMs. It was the first look at the wider tap and delay lines and at MACs that
are busy in all 8 phases.

After placement, scan stitching and repair the design has 51,849 cells at 56%
utilization, 13.7% of them SLVT. Setup at SS is met with +15.3 ps and no
failing endpoint, close to run P2's +16.6 ps at the same length. The worst
paths are the clipper's CORDIC stages, as before, and the MACs' accumulators
follow from +17.8 ps (``u_iter1.u_bank1.acc_i_q[1][32]``).
The floorplan and scan check
passed, with both north SRAMs at y = 70.848 um, 0.042 um below the core edge
and on the M4 pitch.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3 (23 taps)
     - P4 (31 taps)
   * - Synthesized cells
     - 48,069
     - 49,868
   * - Die (um)
     - 165.9 x 105.8 (1.567:1)
     - 170.6 x 106.7 (1.600:1)
   * - Placed cells
     - 50,199
     - 51,849
   * - Utilization after placement
     - 55.8%
     - 56%
   * - WNS at SS (ps)
     - +10.9
     - +15.3
   * - SLVT share
     - 11.0%
     - 13.7%

Nothing in the placement asked for a change, so the flow went on to run F4.
