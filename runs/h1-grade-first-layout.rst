H1: the grade laid out with 1.0's flow at 833 ps
================================================

The first layout of the 1.2 GHz speed grade ran 1.0's stages and settings
unchanged on release 1.1's patched RTL, with the grade's constraints as they
stood in 29c1c30 (the block's functional file with ``clk`` at 833 ps and
every port budget a share of the period). It ran with ``THREADS=8`` on the
build of run F6, in ``build/grade_1200``. The message of 29c1c30 calls this
run G1; it is H1 here, since G1 is the power-grid run.

Synthesis for 833 ps gave 50,581 cells with 6,408 SLVT (12.7%), against
49,954 and 5,595 for the same RTL at 889 ps, and an estimated worst slack of
-127.6 ps before any repair (-123.9 ps at 889 ps). Placement repair closed
it, and the later stages followed 1.0's course about 5 ps lower.

.. list-table:: Worst setup slack at SS by the flow's timer, and hold at FF, in ps
   :header-rows: 1

   * - Stage
     - 1.0 at 889 ps (run F6)
     - H1 at 833 ps
   * - Placement
     - +15.3
     - +5.1
   * - Clock tree, after repair
     - +15.8
     - +9.6
   * - Routing, after repair
     - +24.7
     - +22.7
   * - Repair stage and final
     - +28.2 / hold +10.7
     - +26.5 / hold +10.9

The worst setup path is a CORDIC rotation stage, whose capture clock comes
38 ps before its launch clock:

.. code-block:: text

   Startpoint: u_iter2.u_clipper.s13_y_q[0]$_DFF_P_
   Endpoint: u_iter2.u_clipper.s14_x_q[18]$_DFF_P_
                        215.69  215.69   clock network delay (propagated)
                        177.19 1010.19   clock network delay (propagated)
                                 26.51   slack (MET)

The sign-off command passed 28 checks and failed two (SIGNOFF FAIL, 24
minutes at ``-j 8``): setup +34.4 ps at SS, hold +11.0 ps at FF, shift setup
+4.43 ns, 59,362 placed cells, 60.5%, 34.9 mW on the workload, drop 1.45%,
bench at 833 ps with 314 cycles of latency and 8 cycles a sample, 0 DRC
markers beyond stock, LVS clean, and ``frozen`` against 1.1's ports, pins,
pin order and outline passed. The two failures:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 977 s
         fail reasons: 3 of 11 exceptions have no reason (...): set_case_analysis at
         constraints/grade_1200_func.sdc:21, set_max_delay at constraints/grade_1200_func.sdc:21,
         set_false_path at constraints/grade_1200_func.sdc:21
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for belluno_cfr_1200

The grade's file had evaluated a copy of the block's text, so every command
stood on that one line, away from its written reason. In 53c2cbd the grade's
file sets the period and reads the block's file with ``source``, and the
block's file sets 889 ps only when no period is set. The record's rows are
written by a run with ``--record`` (run H3).

Of the checks of our own, the scan shift through all 8 chains, the
four-state reset check (then still at 889 ps), SLVT 15.7%, 9,993 registers
at most 24 loads (read on the cloning stage's DEF) and the views read-back
passed. The floorplan and scan check
failed on the starting utilization, 54.47% by the grade's own synthesis
against the sizing window of 53.8 to 54.2%. The outline is 1.1's by
definition and was sized from 1.0's synthesis, so the grade's check takes
that synthesis's figures, as 1.1's does (d93a2d6). The equivalence proofs of
our own did not run, since make stopped at that failure.

The review of the plan worked its cases on this layout (review cases K1 to
K10 in Design review).
