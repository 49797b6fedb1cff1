F12: releases 1.0 to 1.6 from a clean checkout, in one call
===========================================================

``make signoff THREADS=8`` ran on a clean checkout of defb468 with an empty
``build/``. In one call it built the seven layouts one after another (1.0,
the 1.1 ECO, the 1.2 GHz grade, the 1.3 spares, metal revision 1 (1.4), the
compact derivative (1.5) and the derivative at lower power (1.6)), then ran
the sign-off command, the checks of our own and the proofs in two lanes side
by side at 7 threads each: 1.0, 1.1, 1.3 and 1.4 in one, 1.2, 1.5 and 1.6 in
the other. It ended with exit code 0 after 119.5 minutes (14:37:10 to
16:36:43), with CI's script on cfdfcf8 running beside it from 14:51 to
15:12.

.. code-block:: text

   SIGNOFF PASS belluno_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_mrev1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sign-off lanes: 1.0, 1.1, 1.3, 1.4 exit 0; 1.2, 1.5, 1.6 exit 0

Each record check passed against the rows in ``runs/signoff.csv`` (19 of 19
items for every release; 1.6's rows come from run L3). The final DEFs of 1.0
to 1.5 equal run F10's byte for byte, and 1.6's equals run L3's:

.. code-block:: text

   8d659ec3ad548329485167870c53644f1bb8c9a9bccd5bb66e1561129eb7dfc3  build/final/belluno_cfr.def
   bb36f8b0d94d0a99263addea4dfb2b8c0ea392c1e99673dce132f8e833494367  build/clip_eco/final/belluno_cfr.def
   c346caab3e061c839a5f53a7f90e7ae8c15929d2fd80bb49896a78b7a142ec8c  build/grade_1200/final/belluno_cfr.def
   fa3ea8b0e60105470cc53fa4ab34a587850f8d4d69bc33daad8cf34d53fe8baa  build/spare/final/belluno_cfr.def
   a7c5e9023725868ef33fa3dc8459b1d0b21987c0106b6a765c4059b2e09181c9  build/mrev/final/belluno_cfr.def
   c3b3ba2a15a8298d9eed40b5b0525063322aa66a2a0195fb2dc223c4b34b79b8  build/compact/spare/final/belluno_cfr.def
   5d2ea8f4b1c962d27524b7e5b587ef3ad6e6bed59cb02c001fb4519e0adfcef3  build/compact_lp/spare/final/belluno_cfr.def

1.6's layout before its spares (``build/compact_lp/final``) is
8f6eeaae27cd..., as in L3. So the options that 1.6 added to the cloning
stage and the cluster planner, and the fix of its patched-source rule
(7c32cf6, review case X9), leave the earlier releases as they were.

1.6's sign-off figures equal L3's: power 29.538 mW on the workload (internal
23.547, switching 5.325, leakage 0.666; SRAMs 15.628, clock network 2.518,
registers 7.775, other cells 3.616), setup +30.4 ps and hold +11.7 ps in
func, shift setup +4.42 ns, die 15,968.0 um2, 58,788 placed cells, placed
utilization 69.58%, wire 252,148 um, drop 1.05% (7.36 mV), mutants 26 of 30
and 18 of 20 control mutants, coverage 100% of lines and branches. Its
checks of our own passed as in L3: scan shift through 8 chains (0 wrong
bits), no unknown output in 439 cycles after reset, SLVT 11.1%, 10,220
registers at most 24 loads (worst 23), the floorplan and scan check (start
62.29%, placed 69.6%, 1.5's pin order) with 1.5's bad case on 1.6's options,
the spare report (worst cell 14.15 um from a full cluster, every one of 953
slave and clip-counter cells within 13.04 um of a full set after the fix)
with its bad case, the views read-back, the unit test of the product clock
gates, the 11 mutants of the changed lines, the four netlist proofs, and the
proof of 1.6's filter bank against 1.4's from a reset with scan off (342 s)
with its bad case (a difference found).

The sign-off command's activity of 1.6 (``activity/activity.tcl`` in its
folder) gives each product clock gate's output toggles against ``clk``'s,
which is the share of cycles in which the gate is open: 14.06% to 16.05%
for the 16 gates of iteration 1, 3.85% to 4.59% for the 16 of iteration 2,
and 9.78% on average over all 32. The review's own simulation of the
workload had given 9.7%. The figures were read with a few lines of Python
from that file by hand; the lines are not in the repository.

Wall time: the seven layouts took 20 minutes (final DEFs written at 14:39,
14:40, 14:44, 14:46, 14:47, 14:52 and 14:57), the lane of 1.2, 1.5 and 1.6
ended at 16:20 and the lane of 1.0, 1.1, 1.3 and 1.4 at 16:36. Not run in F12: ``make mrev-mutants``,
``make compact-power-breakdown`` and ``make compact-lp-power-breakdown``,
which are not part of ``make signoff``. CI's script ran again on a clean
copy of d1d6f01 after F12, with an empty ``HOME``: 21 of 21 steps in
1,066 s.
