S2: filter length from the cell count
=====================================

The plan sets the filter length ``TAPS`` from the first synthesis, to the odd
value from 15 to 31 whose design comes nearest 50,000 cells. We synthesized the
RTL of 3bffbbc at several lengths with the same script and constraints (one
run each, 4 threads, SS):

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Cell area (um2)
     - Flops
     - Distance from 50,000
   * - 31
     - 51,517
     - 7,519.6
     - 9,454
     - +1,517
   * - 29
     - 50,752
     - 7,410.1
     - 9,292
     - +752
   * - 27
     - 50,682
     - 7,381.9
     - 9,130
     - +682
   * - 25
     - 50,323
     - 7,315.4
     - 8,968
     - +323
   * - 23
     - 49,927
     - 7,232.4
     - 8,806
     - -73
   * - 21
     - 49,708
     - 7,190.8
     - 8,644
     - -292
   * - 15
     - 35,865
     - 5,176.5
     - 6,730
     - -14,135

From 17 to 31 taps the four MACs of each iteration stay, so two taps cost only
one tap-line entry and one delay-line entry in each iteration (162 flops) and
the pair selection, about 300 cells. At 15 taps each carrier drops to one MAC
and the block loses 16 of its 32 multipliers. The lengths 19 and 17 were not
synthesized, since the trend already puts them further below 50,000 than 23.

We set ``TAPS`` to 23. The latency becomes ``66 + 8 * 23 = 250`` cycles, which
keeps the margin of 6 cycles against the limit of ``320 - 16 * 4 = 256``. A
profile then holds 12 coefficients in 6 of its 8 words, and each MAC is idle
in phases 6 and 7.
