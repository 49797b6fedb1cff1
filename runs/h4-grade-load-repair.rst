H4: the grade's load repair and its sign-off
============================================

The load check had read the cloning stage's DEF, and release 1.0 and the
grade ran it without naming their final DEF. Read on the grade's final DEF
of this build, which equals runs F7 and F12's byte for byte
(``c346caab3e06...``), the check failed:

.. code-block:: text

   FAIL  u_iter1.u_clipper.s02_y_q[19]$_DFF_P__clone1 drives 25 loads (8 direct, 17 inverted), limit 24
   FAIL  1 of 9989 registers drive more than 24 loads, worst u_iter1.u_clipper.s02_y_q[19]$_DFF_P__clone1 with 25

After cloning the copy drove 23 loads and the original 22; the routing
repairs added two to the copy. 1.0's final DEF passed (9,921 registers, at
most 24), and so did the final DEFs of 1.1, 1.3, 1.4, 1.5 and 1.6, which
their checks had read before. The floorplan checks on the final DEFs gave
59.1% for 1.0 and 60.8% for the grade (57.3% and 57.8% after cloning), and
the figures of the other releases unchanged.

The copy's tree is an INVx2 (``rebuffer5316``) at its output with 17
inverted loads behind it, some through buffers. One of those, the A input
of ``remap9740`` (XNOR2x1 at (8.37, 57.24) um), moved to ``net6016``, the
INVx5 output of the original copy's tree at (12.20, 55.89) um, which carries
the same value inverted, drives 2 loads and already runs to x = 10.04 um
(``grade/load_fix.tsv``). The stage, release 1.4's metal-fix script with
this table, ran with ``make grade-load-fix THREADS=8`` on the code of
c18fb7b in the working build: 1 pin moved, 2 nets changed, 69,127 nets
held, 0 routing violations, then 1.0's final stage (0 DRC markers, the same
worst setup and hold as before, +26.2 and +11.3 ps by the flow's timer).
Repaired final DEF ``444d5671cfc0...``.

.. code-block:: text

   PASS  9989 registers drive at most 24 loads, worst rst_pipe_q[1]$_DFF_P_ with 24
   u_iter1.u_clipper.s02_y_q[19]$_DFF_P_          23 loads (18 direct, 5 inverted)
   u_iter1.u_clipper.s02_y_q[19]$_DFF_P__clone1   24 loads (8 direct, 16 inverted)

``make grade-fanout-bad`` gave the check the final DEF from before the
repair and saw the two FAIL lines above. Its first version set the grade's
final folder on the command line, which reached the sub-make's own rule for
that folder and stopped it with "No rule to make target" before the check
ran (exit 2, no verdict); the bad case now passes only the DEF to the check.
A synthetic bad case, a copy of the final DEF with one register copy's loads
moved onto another (48 loads, FAIL as expected on 1.0's final DEF), was
tried first and dropped for the real layout before the repair, which needs
no script of its own. ``make grade-fix-paths`` and
``make grade-fix-report`` read both layouts:

.. code-block:: text

   net                         before     after     added
   net4944                       7.16      5.27     -1.89
   net6016                       4.06      6.36      2.30
   total, 2 nets                11.22     11.64      0.41

   worst path through each net    setup SS before / after    hold FF before / after
   net4944                        +89.9 / +94.5 ps           +43.4 / +41.5 ps
   net6016                        +137.6 / +101.3 ps         +94.6 / +93.8 ps

Both sign-off configurations then ran with ``--record`` on the repaired
layout, side by side at 7 jobs each, in 812 and 822 s:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 139 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS belluno_cfr_1200_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       4 of 4 items passed, 135 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS belluno_cfr_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The repair's ``frozen`` items kept ports, pins, pin order, outline,
placement, base layers, clock trees and the M8, M9, V7 and V8 layers with 0
changes each; its goals read 0 cells added, removed, moved and resized and
2 nets rerouted. Both runs gave the figures of the layout before the repair
(run F12): setup +30.6 ps (SS), hold +11.6 ps (FF), 34.955 mW, wire
278,429 um, coverage 100% of 612 lines and 189 branches, mutants 26 of 30
and 18 of 20, and the rtl check resting 249 of 31,670 compare points on
random cycles. The grade's rows in ``runs/signoff.csv`` were rewritten with
the same values; the repair's 17 rows are new.

``make grade-checks grade-equiv THREADS=8`` then passed in 138 s: scan
shift through 8 chains, reset X (442 cycles at 0.833 ns), SLVT 15.1%, views
read back, loads as above, floorplan (60.8%), SRAM places, and the proofs,
the repaired final netlist against the grade's synthesis in 11 s (622
copies of 510 registers paired). The clock tree report equals F7's (``clk``
192.6 ps at SS, skew 22.5 ps).

In the same build the checks of the other releases ran with the final DEF:
``make eco-checks spare-checks mrev-checks compact-checks compact-lp-checks
THREADS=1`` passed one after another (1.4's stage guard bad case included,
with the script's new start-layout variable at its default), and 1.0's
checks (``checks check_fanout stage_table clock_tree_report equiv-clone
check_views`` with the final netlist and DEF) passed, with the loads and
placed utilization given above. The picture of the repaired layout
(``build/grade_1200/load_fix/final/layout.png``) equals
``doc/layout_1200.png`` byte for byte.
