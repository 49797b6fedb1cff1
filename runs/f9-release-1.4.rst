F9: releases 1.0 to 1.4 from a clean checkout, in two steps
============================================================

``make signoff THREADS=8`` ran on a clean checkout of bfdcb78 with an empty
``build/``. It built and signed off release 1.0, the 1.1 ECO, the 1.2 GHz
grade and the 1.3 spares, each followed by the checks of our own and the
equivalence proofs, in 141 minutes. The four final DEFs are those of run F8
byte for byte:

.. code-block:: text

   8d659ec3ad548329485167870c53644f1bb8c9a9bccd5bb66e1561129eb7dfc3  build/final/belluno_cfr.def
   bb36f8b0d94d0a99263addea4dfb2b8c0ea392c1e99673dce132f8e833494367  build/clip_eco/final/belluno_cfr.def
   c346caab3e061c839a5f53a7f90e7ae8c15929d2fd80bb49896a78b7a142ec8c  build/grade_1200/final/belluno_cfr.def
   fa3ea8b0e60105470cc53fa4ab34a587850f8d4d69bc33daad8cf34d53fe8baa  build/spare/final/belluno_cfr.def

.. code-block:: text

   SIGNOFF PASS belluno_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4's stage then routed the patch exactly as in run R1 (the same
routed wiring, 9236af3e4c08...), but make stopped on it: the stage's log was
opened in ``build/mrev``, which an empty build does not have yet at that
point, and the log writer's failure ended the pipeline. In the working build
of runs R1 and R2 the folder had come from the patched-source step. Commit
fd28d9a makes the folder first. The checkout was moved to fd28d9a, which
differs from bfdcb78 in that line, in ``make mrev-mutants`` (a check of the
testbench outside ``make signoff``) and in documents, and ``make
mrev-signoff THREADS=8`` finished 1.4 in the same build, from 1.3's final
layout of the first step, in 46 minutes, with exit code 0.

.. code-block:: text

   a7c5e9023725868ef33fa3dc8459b1d0b21987c0106b6a765c4059b2e09181c9  build/mrev/final/belluno_cfr.def

   PASS  frozen       11 of 11 items passed, 406 s
   PASS  gatesim      20 of 20 items passed, 1512 s
   PASS  rtl          7 of 7 items passed, 1648 s
   PASS  mutants      2 of 2 items passed, 1671 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS belluno_cfr_mrev1: 30 passed; not applicable: antenna, rebuilt, levels, faults

1.4's final DEF is that of runs R1 and R2, and every figure of the sign-off
command equals R2's: setup +31.8 ps, hold +7.6 ps (7.636), shift setup
+4.36 ns, 58,806 placed cells with 0 added, removed, moved or resized, 17
nets rerouted, power 33.031 mW, drop 1.23%, 100% of lines and branches, 26 of
30 and 18 of 20 mutants, 215 of 31,664 compare points on random cycles. The
record check, against the rows that R2 wrote, passed.

The checks of our own and both equivalence steps then passed on 1.4's layout:

.. code-block:: text

   SCAN SHIFT PASS  8 chains
   RESET X PASS  439 cycles checked at 0.889 ns, no output unknown
   PASS  SLVT share 13.4 % (limit 35 %)
   PASS  10155 registers drive at most 24 loads, worst rst_pipe_q[1]$_DFF_P_ with 24
   VIEWS PASS
   PASS  placed utilization 60.6% (at most 70.0)
   SPARE CELLS PASS
   mrev-spare-report-bad: the report failed on a used spare left on its tie, on an open output, on a flop off the chains, on a shorted output and on an undriven input
   mrev-strip-bad: the netlist copy stopped on a wired spare with an open output
   mrev-guard-bad: the stage stopped on a start layout whose spare_c45_nor2_0 is already wired
   mask list: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   mrev-masks-bad: M3 alone for a rectangle on M3, and a failure on a missing file
   equiv.sh: cloned netlist proved in 2 steps, 25 s

Not done: one ``make signoff`` call of fd28d9a from an empty build. The
first step's 1.0 to 1.3 are what that call would rebuild, since no file that
they read changed between bfdcb78 and fd28d9a.
