Release 1.2: the 1.2 GHz speed grade
====================================

Release 1.2 is a speed grade of release 1.1 for a compute clock of 1.2 GHz
(833 ps). Its function, latency (314 cycles), rate (one sample every 8 cycles,
150 Msps), registers, outline, macro places and pins are release 1.1's. The
grade is made by implementation alone: the RTL is release 1.1's, built from
the same patched copy as the ECO (``build/clip_eco/src``), and is not changed
for the grade. Releases 1.0 and 1.1 stay as they are.

Plan
----

The plan was written beside the grade's first layout (run H1), which ran
1.0's flow unchanged at 833 ps, and was then reviewed.

Period and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The grade's functional constraints are the block's, with ``clk`` at 833 ps in
place of 889 ps (``constraints/grade_1200_func.sdc`` sets the period and then
reads the block's file, which sets 889 ps only when no period is set). The outside delays of the sample streams and
the observation bus stay at release 1.1's figures in ps, because they are
mostly wire at the top and do not shrink with the clock (review case K1). At
833 ps they are 42.7% and 53.4% of the period, more than the 40% and 50% that
the specification asks for. Shift mode has no figure that follows ``clk``, so
it keeps the block's constraints unchanged.

.. list-table:: Budgets at 833 ps, in ps (outside the block / left inside)
   :header-rows: 1

   * - Ports
     - Rule
     - 1.1 at 889 ps
     - Grade at 833 ps
   * - Sample streams, in and out
     - 40% of ``clk``, and no less than 1.1's
     - 355.6 / 533.4
     - 355.6 / 477.4
   * - Observation bus, in and out
     - 50% of ``clk``, and no less than 1.1's
     - 444.5 / 444.5
     - 444.5 / 388.5
   * - Scan and test inputs on ``clk`` (functional mode)
     - 50% of ``clk``
     - 444.5
     - 416.5
   * - ``rst_n`` to the reset synchronizer
     - half a ``clk`` period, no removal check
     - 444.5
     - 416.5
   * - Crossings between ``clk`` and ``hclk``
     - one ``clk`` period, no hold
     - 889
     - 833
   * - AHB-Lite and ``hresetn``
     - 2.0 ns of ``hclk`` (4 ns)
     - 2,000 / 2,000
     - 2,000 / 2,000
   * - Scan shift
     - 10 ns, half a period at the ports
     - 5,000 / 5,000
     - 5,000 / 5,000

Uncertainty (25 ps setup, 8 ps hold), OCV derates (5%, 10% on the SRAM),
drivers and loads are the block's. The latency is 314 cycles, 261.6 ns at
833 ps against 279.1 ns at 889 ps.

Where the clock is set, and the SLVT plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage tables of releases 1.0 and 1.1 (Pipeline stage timing, runs F5
and F6) show which stages
set the clock: the CORDIC vectoring and rotation stages of both clippers
(+28.2 to +58.1 ps at 889 ps), the gain products (+32.4), the accumulate
stage (+27.2 in 1.1), the MAC sum (+46.8), the pre-add (+50.0) and the
carrier sum (+34.4). Unchanged, these would miss 833 ps by up to 29 ps. The
compare stage (+76.0) and the final subtraction (+75.8) would keep about
20 ps and come next. The fold, rounding, multiply, coefficient and output
stages keep 139 ps or more and stay met.

The margin is bought where release 1.0 bought its own. Synthesis maps every
path against the grade's period with LVT and SLVT cells mixed, and each
repair stage resizes and swaps flavours against it. The flops are mostly LVT,
while the clock tree is built of SLVT buffers in every release and a few
hundred flops and clock gates are SLVT where timing asked for it; the share
check counts them all. On 1.0's routed layout of run F6
(``make near_critical`` as of 29c1c30), 3,995 of 56,958 cells lie on paths with less than
56 ps of slack at 889 ps, and 2,607 of them are SLVT already; 10,481 lie
below 100 ps. Even if every cell below 100 ps became SLVT, the share would
rise by about 9 points from 13.4%, well inside the limit of 35% of cells
(about 20,000 cells). So the plan changes no flow setting: the grade runs
1.0's stages and settings with the grade's constraints, and levers are added
only if a run shows a path that needs them (useful skew on the worst CORDIC
stages, whose capture clock arrives up to 40 ps before the launch clock, a
higher setup margin in the route stage, then the placement density). The
expected result is a share of 14 to 20% and a setup margin of 10 to 30 ps at
SS, like 1.0's at 889 ps.

Hold, power and drop
~~~~~~~~~~~~~~~~~~~~

Hold is timed at FF and does not depend on the period. More SLVT cells make
short paths shorter, so hold repair (margins 15 ps at the tree, 15 ps after
routing, 10 ps in the repair stage, as in 1.0) may add buffers on paths
between near neighbours. Release 1.1 keeps +7.7 ps of hold (run F6), and the grade is
held to the same limit (no negative hold at FF in either mode). Paths into
the SRAMs' data pins are timed with their typical-only view, so their hold
slack is an estimate, and the results give the worst path through cells
alone beside it (review case K7).

Release 1.1 takes 33.0 mW on the workload (run F6): 26.1 mW internal, 6.2 mW
switching, 0.67 mW leakage, with 3.2 mW in the clock network and 15.7 mW in
the four SRAMs. If all but leakage scaled with the clock, the grade would
take (33.0 - 0.67) x 889 / 833 + 0.67 = 35.2 mW. That is an upper estimate,
because the ``hclk`` side stays at 250 MHz, and the added SLVT cells leak only
about 0.01 to 0.04 mW more at TT. The static drop follows the current: 1.22%
at 33.0 mW gives about 1.30% at 35.2 mW, against the limit of 3% per rail.
The SRAMs' share comes from their typical-only view, so both figures are
estimates. The grid is 1.0's and is not changed.

Function at the faster clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every count in cycles stays: the latency, the slot of 8 cycles, the settings
handshake (two-flop synchronizers each way) and the clip counters, whose held
counts are still for at least 14 ``clk`` cycles (11.7 ns) before the fabric
side copies them. The observation bus keeps its two registers, and its path
from the north bank to the south bank is register to register within one
period. The testbench runs every test at 833 ps (design description of the
grade).

Review
------

A reviewer who had no part in the plan worked its cases against the
requirements, the specification and the grade's first layout (run H1). Ten
findings, K1 to K10, are in the table of the Design review with their fixes
and coverage. The one of high severity, K1, changed the constraints: the
outside budgets of the streams and the observation bus stay at 1.1's figures
in ps. The others corrected the plan's figures and documents, ran the
four-state reset check at the grade's period, and recorded the runs. For the
two ``clk`` synchronizers (K3), transistor-level runs at SS (run M1) give
the settings request synchronizer an MTBF of about 10^11.8 years at 833 ps
against 10^13.8 years at 889 ps. The reset synchronizer, timed at the node
that drives its output (run M2), has about 10^16.0 years at 833 ps.

How the grade is built
----------------------

``make grade-layout`` runs 1.0's stages in ``build/grade_1200`` on the
patched copy of the sources, with the grade's constraints and no other
setting changed (``flow/grade_1200.mk``). Synthesis stops unless it took
``clk`` at 833 ps. The floorplan script places the SRAMs and pins exactly
where 1.1 has them, which ``make grade-macros`` and the sign-off command's
``frozen`` check (ports, pins, pin order and outline against 1.1's final
DEF) confirm. ``make grade-load-fix`` then makes the load repair (section
Load repair) on that layout's final database, in
``build/grade_1200/load_fix``, and ``make grade-handoff`` writes the
delivered layout's GDS and views there. ``make grade-signoff`` runs the
sign-off command on ``signoff/belluno_cfr_1200.toml`` and on the repair's
own ``signoff/belluno_cfr_1200_fix.toml``, both on the delivered layout,
then the checks of our own (``grade-checks``) and the proofs
(``grade-equiv``): the synthesized netlist against the patched RTL, the
placed netlist against it with scan held off, the cloned netlist against
the placed one, and the delivered netlist against the synthesis with the
register copies paired.

Results
-------

The grade closed on the first layout, with 1.0's flow as it stands (run H1),
and kept closing with the review's stricter budgets (runs H2 and H3). The
figures below are the sign-off command's, from the release run F7 (a clean
checkout of e532b18), against release 1.1 from run F6.

.. list-table:: Release 1.1 at 889 ps against the grade at 833 ps
   :header-rows: 1

   * - Figure
     - 1.1 at 889 ps (run F6)
     - 1.2 at 833 ps (run F7)
   * - Setup, func, SS (ps)
     - +31.8
     - +30.6
   * - Hold, func, FF (ps)
     - +7.7
     - +11.6
   * - Setup, shift, SS (ns)
     - +4.36
     - +4.44
   * - Placed cells (fill and taps left out)
     - 57,657
     - 59,909
   * - SLVT share of cells
     - 13.3%
     - 15.1%
   * - Cell area (um2)
     - 8,934.8
     - 9,141.8
   * - Utilization, every cell and SRAM over the core
     - 59.6%
     - 60.8%
   * - Wire length (um)
     - 285,371
     - 278,429
   * - Power on the workload (mW)
     - 33.03
     - 34.95
   * - of it internal, switching, leakage (mW)
     - 26.13, 6.23, 0.67
     - 27.75, 6.52, 0.69
   * - of it in the clock network, in the SRAMs (mW)
     - 3.23, 15.66
     - 3.45, 16.47
   * - Static drop, worst rail
     - 1.22% (8.5 mV)
     - 1.38% (9.7 mV, ``VSS``)

Power came out at 34.95 mW, inside the plan's upper estimate of 35.2 mW.
The drop rose by 13% against 6% for the power. The worst point moved to
``VSS`` near the north edge above the observation band (93.7, 104.2 um),
where the grade placed more logic, and stays at less than half the limit of
3%. The hold figure is a path through cells (``obs_in_data[147]`` into the
observation bank), not one into an SRAM.

The paths that limit the grade are the accumulate stage of iteration 1
(+30.6 ps by the sign-off command, +26.2 ps by the flow's timer), the
rotations into clipper stages 13 and 12 of iteration 1 (+31.9 and +33.3 ps by
the flow's timer) and iteration 1's carrier sum (+34.4 ps). The stage table
of the grade is in Pipeline stage timing, section Release 1.2 at 833 ps.

Load repair
-----------

After placement no datapath register may drive more than 24 loads. The
cloning stage copies registers down to that limit, and keeps pin swaps and
gate cloning out of its own repair, but the three repairs after it (after
the clock tree, after global routing and in the ECO stage) may do both, and
a cloned gate is one more load on the register that drives it. In the
grade's final layout from synthesis one register copy,
``u_iter1.u_clipper.s02_y_q[19]``'s copy 1 at (5.51, 55.89) um, drives 25
loads: 8 of the register's value and 17 of its inverse, through an INVx2 and
the buffers behind it. The original copy at (12.42, 56.16) um drives 22.

The repair moves one inverted load, the A input of ``remap9740`` (XNOR2x1
at (8.37, 57.24) um), from the copy's INVx2 output ``net4944`` to
``net6016``, the INVx5 output of the original copy's tree, which carries the
same value inverted and already reaches x = 10.04 um. The copy then drives
24 loads and the original 23. The change is the table
``grade/load_fix.tsv``, made by release 1.4's metal-fix stage: the stage
stops unless the pin sits on the net that the table names, reroutes the two
nets on M2 to M7 with every other wire held, and adds, removes, moves and
resizes no cell. 1.0's final stage, GDS and views follow in the repair's
folder.

The figures below come from run H4 (the repair, its reports and both
sign-off runs, with ``--record``). Its reports read both layouts; the one
before the repair has run F12's final DEF byte for byte, and its sign-off
figures are F12's.

.. list-table:: The grade's layout before and after the load repair
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst loads on a datapath register
     - 25 (``s02_y_q[19]`` copy 1)
     - 24 (the same copy, and ``rst_pipe_q[1]``)
   * - Wire of ``net4944`` and ``net6016`` (um, vias left out)
     - 7.16 and 4.06
     - 5.27 and 6.36
   * - Worst setup path through ``net4944``, ``net6016``, SS (ps)
     - +89.9, +137.6
     - +94.5, +101.3
   * - Worst hold path through ``net4944``, ``net6016``, FF (ps)
     - +43.4, +94.6
     - +41.5, +93.8
   * - Setup and hold, func (ps)
     - +30.6 (SS), +11.6 (FF)
     - +30.6, +11.6
   * - Power on the workload (mW)
     - 34.95
     - 34.95

The path figures are the flow's timer's (``make grade-fix-paths``), the wire
``make grade-fix-report``'s, and the rest the sign-off command's. The
repair's own configuration (``belluno_cfr_1200_fix.toml``) freezes the
layout before it: ports, pins, pin order, outline, placement, base layers,
clock trees and the M8, M9, V7 and V8 layers kept 0 changes each, with 0
cells added, removed, moved and resized and 2 nets rerouted, against goals
of 0 and 2. The grade's configuration passed on the delivered layout as
well, with the same figures. The delivered netlist is proved against the
grade's synthesis with the register copies paired (``make grade-equiv``).
