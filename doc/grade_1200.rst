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

Period and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The grade's functional constraints are the block's, with ``clk`` at 833 ps in
place of 889 ps (``constraints/grade_1200_func.sdc`` reads the block's file and
replaces its one period line). The outside delays of the sample streams and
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

The stage table of release 1.0 (Pipeline stage timing) shows which stages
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
check counts them all. On 1.0's routed layout
(``make near_critical``), 3,995 of 56,958 cells lie on paths with less than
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
between near neighbours. Release 1.1 keeps +7.7 ps of hold, and the grade is
held to the same limit (no negative hold at FF in either mode). Paths into
the SRAMs' data pins are timed with their typical-only view, so their hold
slack is an estimate, and the results give the worst path through cells
alone beside it (review case K7).

Release 1.1 takes 33.0 mW on the workload: 26.1 mW internal, 6.2 mW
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
