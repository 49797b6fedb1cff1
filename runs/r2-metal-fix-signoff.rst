R2: sign-off of release 1.4 on run R1's layout
==============================================

With the testbench and model patches in place (e83b413), the whole sign-off
of ``signoff/belluno_cfr_mrev1.toml`` ran with ``--record`` on R1's build,
whose layout the refactored stage had rebuilt byte for byte. It passed 29
checks in 1,581 s at 8 jobs and wrote 1.4's 17 figures to
``runs/signoff.csv`` (bfdcb78).

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 370 s
   PASS  bench        14 of 14 items passed, 937 s
   PASS  gatesim      20 of 20 items passed, 1378 s
   PASS  rtl          7 of 7 items passed, 1395 s
           note: not a full proof: 215 of 31664 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1581 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS belluno_cfr_mrev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` items kept ports, pins, pin order, outline, placement, base
layers, clock trees and the M8, M9, V7 and V8 layers with 0 changes each, and
the goals read 0 cells added, removed, moved and resized and 17 nets
rerouted, against limits of 0 and 17. Coverage was 100% of 612 lines and 189
branches. The mutant check caught 26 of 30 mutants over all modules and 18 of
20 in control logic. Its survivors are those of 1.1 (run E5), and none lies
in the lines that 1.4 changes, so the draw left those lines to the
testbench's own bad cases (document Verification, section Release 1.4).

The checks of our own then ran with ``make mrev-checks mrev-equiv`` in 629 s,
after a first call had stopped on the floorplan check, which counted 1.3's
fill into the placed utilization (96.2% against 70%). The check now leaves
fill out (c604422), and gives 60.6% for 1.3 and for 1.4.

.. code-block:: text

   SCAN SHIFT PASS  8 chains
   RESET X PASS  439 cycles checked at 0.889 ns, no output unknown
   PASS  SLVT share 13.4 % (limit 35 %)
   PASS  10155 registers drive at most 24 loads, worst rst_pipe_q[1]$_DFF_P_ with 24
   VIEWS PASS
   PASS  placed utilization 60.6% (at most 70.0)
   used spares: 6 of 1068
   reach to the 79 clusters with every kind unused: worst 22.44 um (cell eco_0516, spare_c47), 99th percentile 15.36 um
   SPARE CELLS PASS
   mask list: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7

The bad cases of the spare report (five), of the netlist copy, of the stage's
start guard and of the mask comparison each failed as expected.
