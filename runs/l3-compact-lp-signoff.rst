L3: release 1.6 signed off
==========================

L3 rebuilt L2's spare stage with the gap option of the cluster planner
(``--gap-reach 14.5 4``), at the code of 0566249 in the working build, then
the hand-off views, our own checks and the sign-off command. The layout
before spares is L2's; its DEF's sha256 begins 8f6eeaae27cd, and that of the
final DEF with spares 5d2ea8f4b1c9. The planner added two clusters:

.. code-block:: text

   plan_clusters: 15.20 um from (72.95, 35.51) to a full cluster, one more cluster there
   plan_clusters: 14.98 um from (79.38, 41.98) to a full cluster, one more cluster there

The sign-off command, run with ``-j 8 --record`` (30.4 minutes, beside our
own checks), passed every check and wrote 1.6's 17 figures into
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  frozen       4 of 4 items passed, 407 s
   PASS  bench        14 of 14 items passed, 690 s
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed, 1789 s
   PASS  mutants      2 of 2 items passed, 1823 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=29.538 ... setup_slack_ns=0.030371 hold_slack_ns=0.011715 ...
   SIGNOFF PASS belluno_cfr_compact_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` held 1.5's ports, pins, pin order and outline. Every check of our
own passed (``make -k compact-lp-checks compact-lp-equiv``): the scan shift
through all 8 chains, the reset check, SLVT 11.1%, 10,220 registers at most
24 loads (worst 23), the views read back, the floorplan and scan check
(start 62.29%, placed 69.6%, 1.5's pin order on every edge) and its bad
case, the spare report (82 full clusters, worst cell 14.15 um, every slave
and clip-counter cell within 13.04 um of a full set after a fix of revision
1's size) and its bad case, the unit test, the 11 mutants, and the proof of
the final netlist less its spares against the synthesis; the proofs of the
synthesis against the 1.6 RTL, of the placed netlist and of the cloned one
(637 copies of 515 registers) ran on L2's identical netlists.

.. list-table:: Power on the workload, 1.5 (run F10) against this run (mW)
   :header-rows: 1

   * - Kind
     - 1.5
     - 1.6
   * - SRAMs
     - 15.634
     - 15.628
   * - Clock network
     - 3.211
     - 2.518
   * - Registers on ungated clocks
     - 7.301
     - 4.644
   * - Registers on gated clocks
     - 1.272
     - 1.637
   * - Register copies
     - 1.485
     - 1.494
   * - Synthesized logic
     - 1.627
     - 1.652
   * - Hold, port and other repair buffers
     - 2.041
     - 1.960
   * - Spares
     - 0.005
     - 0.005
   * - Total
     - 32.575
     - 29.538
