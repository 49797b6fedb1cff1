F10: releases 1.0 to 1.5 from a clean checkout, in one call
===========================================================

``make signoff THREADS=8`` ran on a clean checkout of 4517df4 with an empty
``build/``. In one call it built and signed off release 1.0, the 1.1 ECO,
the 1.2 GHz grade, the 1.3 spares, metal revision 1 (1.4) and the compact
derivative (1.5), each followed by the checks of our own and the equivalence
proofs, in 212 minutes, with exit code 0. This answers review case Q1.

.. code-block:: text

   SIGNOFF PASS belluno_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_mrev1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check passed against the rows in ``runs/signoff.csv`` (19 of 19
items for every release). The final DEFs of 1.0 to 1.4 equal run F9's byte
for byte, and 1.5's equals run D3's:

.. code-block:: text

   8d659ec3ad548329485167870c53644f1bb8c9a9bccd5bb66e1561129eb7dfc3  build/final/belluno_cfr.def
   bb36f8b0d94d0a99263addea4dfb2b8c0ea392c1e99673dce132f8e833494367  build/clip_eco/final/belluno_cfr.def
   c346caab3e061c839a5f53a7f90e7ae8c15929d2fd80bb49896a78b7a142ec8c  build/grade_1200/final/belluno_cfr.def
   fa3ea8b0e60105470cc53fa4ab34a587850f8d4d69bc33daad8cf34d53fe8baa  build/spare/final/belluno_cfr.def
   a7c5e9023725868ef33fa3dc8459b1d0b21987c0106b6a765c4059b2e09181c9  build/mrev/final/belluno_cfr.def
   c3b3ba2a15a8298d9eed40b5b0525063322aa66a2a0195fb2dc223c4b34b79b8  build/compact/spare/final/belluno_cfr.def

So the options that 1.5 added to the cloning stage, the spare stage and the
cluster planner leave the earlier releases as they were. 1.5's sign-off
figures equal D3's: setup +24.4 ps, hold +11.5 ps, shift setup +4.37 ns,
die 15,968.0 um2, 58,687 placed cells, power 32.575 mW, drop 1.06%, and its
checks of our own passed as in D3 (scan shift through 8 chains, reset X in
439 cycles, SLVT 12.7%, 10,166 registers at most 24 loads, the floorplan and
scan check with placed utilization 69.3%, the spare report with the worst
cell 14.63 um from a full cluster and every slave cell within 12.69 um of a
full set after the fix, both bad cases, and the four proofs).

The stage databases' write times give each layout stage's wall time at 8
threads, for 1.0's layout (the base of 1.1 to 1.4) and for 1.5's:

.. list-table:: Wall time of each stage, in s
   :header-rows: 1

   * - Stage
     - 1.0
     - 1.5
   * - Floorplan, power grid, scan swap
     - 8
     - 7
   * - Global placement, stitching, repair and detailed placement
     - 22
     - 22
   * - Register copies
     - 65
     - 67
   * - Clock trees and repair
     - 48
     - 22
   * - Global and detailed routing with repair
     - 42
     - 25
   * - Repair on extracted wires, final stage to its database
     - 16
     - 18
   * - Spare stage to its final database (1.3 on 1.1's layout, 1.5 on its
       own)
     - 52 (1.3, one try of the tie routing)
     - 119 (two tries)

The sign-off command took most of the run: about 25 minutes a release. Not
run in F10: CI's script, which ran on 4517df4 beside it (17 of 17 steps in
1,102 s), and ``make mrev-mutants``, which is not part of ``make signoff``.
