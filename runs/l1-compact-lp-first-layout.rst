L1: first layout of the compact derivative at lower power
=========================================================

The first layout of release 1.6 ran 1.5's recipe unchanged on the 1.4 RTL
with the filter banks' product registers behind clock gates (the first
version of ``compact_lp/rtl.patch``, whose assertions differed from the
committed ones), in ``build/compact_lp`` at 8 threads, from synthesis to the
spared final layout in 6.5 minutes. Synthesis gave 50,247 cells, 389 more
than 1.5's, and the layout closed with +19.9 ps of setup at SS and +10.7 ps
of hold at FF before the spares.

The sign-off command (``-j 8``, 30 minutes) measured **29.641 mW** on the
workload, 2.93 mW under 1.5 (32.575 mW, run F10), and passed the timing,
layout, frozen, equivalence, gate-level and mutant checks:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 255 s
   PASS  frozen       4 of 4 items passed, 272 s
   FAIL  bench        0 of 10 items passed, 904 s
   PASS  gatesim      20 of 20 items passed, 1606 s
   PASS  mutants      2 of 2 items passed, 1734 s
   figures: ... power_mw=29.641 ...
   SIGNOFF FAIL belluno_cfr_compact_lp (not signed off): 26 passed; failed: bench, coverage, goals, record

Every bench run stopped at 0 ns on the first version's assertion, which
compared a held product register with its next value from the first clock
edge on. Verilator starts every register at zero and the internal reset
rises two edges after ``rst_n`` falls, so the register held zero where the
zero-operand product is not zero. The simulator, which starts from unknown
values, passed the same runs, and our own Verilator run had been started but
its result was not read before the layout. The assertions were rewritten so
that a held register is compared with its product only in the first held
cycle after a load, and the product must not change while the gate holds;
both hold from power-up. Coverage and the goals on the bench's figures failed
with the bench, and the record had no row yet.

Our own checks on L1 found a register copy at 25 loads on the final layout
(``u_iter2.u_clipper.s01_y_q[19]`` copy 2, 11 direct and 14 inverted), one
more than after cloning: the repair after global routing added a load. The
cloning stage now takes ``CLONE_MAX_LOADS`` (24 by default, 23 for 1.6). The
floorplan check's start band in the first version of the make file (62.5% to
62.9%) missed 1.6's synthesis (62.29%) and was corrected to 62.1% to 62.5%.
