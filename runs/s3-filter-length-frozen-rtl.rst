S3: filter length from the frozen RTL
=====================================

Run S2 chose 23 taps on the RTL of 3bffbbc. The accumulate stage was shortened
after that (11a8f12), and the frozen RTL of c1c57d4 gave 48,069 cells at 23
taps in run P3, so the choice was made again on that RTL. Each length was
synthesized with the project's script and constraints (``make synth
TAPS=N THREADS=4``, one run each, SS, each in a build folder of its own):

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Cell area (um2)
     - Flops
     - Area with scan flops (um2)
     - Distance from 50,000
   * - 31
     - 49,868
     - 7,372.5
     - 9,454
     - 8,061.0
     - -132
   * - 29
     - 49,337
     - 7,297.7
     - 9,292
     - 7,974.7
     - -663
   * - 25
     - 48,396
     - 7,146.0
     - 8,968
     - 7,799.3
     - -1,604
   * - 23
     - 48,069
     - 7,089.7
     - 8,806
     - 7,731.2
     - -1,931

The shorter accumulate took about 1,650 cells out at every length, so the
spread between 23 and 31 taps stays near 1,800 cells, and 31 taps now come
nearest 50,000. 27 taps lie between 25 and 29 on the same trend and were not
synthesized. We set ``TAPS`` to 31, the length the plan started from. The
latency becomes ``66 + 8 * 31 = 314`` cycles, 6 under the limit of 320, and a
profile fills all 8 words of its SRAM segment, so both MACs of each carrier
are busy in every phase.

The SRAMs add 1,123.6 um2 (four ``fakeregfile_128x64``), so the outline is
derived from 9,184.6 um2 (specification, Floorplan). The synthesis estimate of
setup slack at 31 taps was -75.8 ps, with the latest path from ``hresetn`` into
the settings transfer's acknowledge synchronizer. The estimate counts no
clock tree, and placement judges timing (run P4).
