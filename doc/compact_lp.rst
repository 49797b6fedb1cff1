Release 1.6: the compact derivative at lower power
===================================================

Release 1.6 is release 1.5 at lower power, for the same slot of the same
radio-unit die. Each die carries eight copies, and 1.5 draws 32.58 mW on the
testbench's workload at the sign-off command's default power corner (typical,
run F10). The goal of 1.6 is at most 31.0 mW on that workload, with every
other target of 1.5 held and 1.5's outline, ports, pin shapes, pin places and
pin order kept, so that it drops into 1.5's slot. Its function and register
map are metal revision 1's bit for bit, at every port and on every cycle,
``CONFIG`` (0x0000011F) included, and the testbench of 1.4 is its workload and
its judge. As a tape-out base it carries spares by 1.5's recipe. Releases 1.0
to 1.5 stay as they are.

Plan
----

This plan was written while the first layout of 1.6 (run L1) ran and before
its figures were read. It rests on the breakdown of 1.5's power below, which
reads run F10's sign-off folder of 1.5, and on what-if runs that swap cell
flavours in 1.5's final database and recompute the power with F10's activity
(section What-if runs).

Where 1.5's power goes
~~~~~~~~~~~~~~~~~~~~~~

The four SRAMs take 15.63 mW. Their Liberty view charges 1.345 pJ on every
edge of the read clock and of the write clock, whatever the enables do, so of
the 3.9 mW of each SRAM about 3.03 mW follows ``clk`` and 0.67 mW follows
``hclk`` on the write side, which writes in 1.6% of its cycles on the
workload. The other 16.94 mW is in the cells:

.. list-table:: Power of release 1.5 by kind (run F10, mW)
   :header-rows: 1

   * - Kind
     - Cells
     - Power
   * - SRAMs
     - 4
     - 15.634
   * - Clock network (buffers and gates)
     - 325
     - 3.211
   * - Registers on ungated clocks
     - 4,342
     - 7.301
   * - Registers on gated clocks
     - 5,208
     - 1.272
   * - Register copies
     - 619
     - 1.485
   * - Synthesized logic
     - 39,232
     - 1.627
   * - Hold buffers
     - 3,693
     - 0.534
   * - Port buffers
     - 664
     - 0.645
   * - Other repair cells
     - 3,053
     - 0.862
   * - Spare cells and ties
     - 1,551
     - 0.005

The tables come from ``scripts/power_breakdown.py`` on F10's sign-off folder
of 1.5 (``make compact-power-breakdown``), whose whole output, with the power
of every unit and each register bank's clock and data toggle rates, is
:doc:`power_compact`.

The registers on ungated branches are the largest part. Their power is
almost all internal power of the clock pin, since their data changes seldom.
By register bank:

.. list-table:: Registers clocked every cycle in release 1.5 (run F10)
   :header-rows: 1

   * - Bank
     - Registers
     - Data toggles per cycle
     - Power (mW)
   * - Products of the four filter banks (``mac[].mult_*``)
     - 1,856
     - 0.005 to 0.017
     - 2.75
   * - Coefficients and their copies (``bcast_coef_q``)
     - 512
     - 0.26
     - 1.78
   * - Observation pipeline
     - 514
     - 0.25
     - 1.23
   * - Accumulators (``acc_i_q``, ``acc_q_q``)
     - 544
     - 0.01 to 0.03
     - 0.83
   * - Sums and outputs of the filter banks
     - 544
     - 0.02 to 0.04
     - 0.83
   * - Pre-add broadcasts and their copies
     - 416
     - 0.01 to 0.04
     - 0.68

The product registers hold the carry-save products of the four multipliers
of each multiply-accumulate unit. Their operands are the pre-add sums and
differences of the noise in the tap line, and the noise is zero for every
sample that was not clipped, so on the workload an operand is zero in most
cycles. With a zero operand each row of the product is a constant that does
not depend on the coefficient, so the register loads the same value again and
again: it switches its clock pin for nothing.

Levers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Lever
     - Estimated saving
     - Cost
     - Taken
   * - Clock gates on the product registers, enabled while their operand is
       nonzero and in the cycle after (RTL)
     - about 3.1 mW: 2.75 mW of registers and about 0.85 mW of the clock
       leaves that feed them (their share of the leaves by clock pins), less
       the 9.7% of cycles in which a gate is open on the workload and about
       0.1 mW for the gates and their enables
     - 32 gates, 32 flops and their OR trees (389 cells and 48.9 um2 more in
       synthesis, 0.33 points of starting utilization); the enable path is a
       register, a 13-input OR and the gate; the product registers move onto
       gated branches
     - yes, first
   * - Ungated registers from LVT to RVT where the setup slack allows
     - at most 0.48 mW (what-if, all 4,711)
     - about 10 ps of clock-to-output at SS on each path that starts there
     - only if the first lever falls short
   * - Synthesized logic from SLVT to LVT and LVT to RVT after routing
     - at most 0.36 mW (what-if, every cell)
     - setup slack on each swapped path; hold improves
     - only if short
   * - Clock buffers from SLVT to LVT
     - 0.17 mW (what-if)
     - insertion delay and skew at SS
     - only if short
   * - Hold buffers to RVT
     - 0.05 mW (what-if)
     - none worth the run
     - no
   * - A buffer in place of a register copy
     - none
     - the 24-load rule counts loads through buffers and inverters, so a
       buffer never relieves a register
     - no
   * - Gating each SRAM's write clock with its write enable
     - about 2.65 mW, an estimate that rests on the SRAM's abstract view
     - a clock gate on ``hclk`` beside each SRAM, and hold buffering at the
       SRAMs' write inputs
     - no, the next lever after 1.6
   * - Gating the SRAMs' read clock while no product uses the word
     - up to about 10 mW, on the same view
     - the read runs two cycles ahead of the pre-add and would need to know
       when the tap line shifts next; the specification reads every compute
       cycle
     - no

The order is the size of the saving. The gate-open share comes from a
simulation of the workload with a copy of the filter bank that counts the
cycles in which each gate is open (14.5% to 16% in iteration 1, 4.0% to 4.5%
in iteration 2, 9.7% over all 32 gates), so the saving rests on the
workload's clip rate. The first lever alone should reach the goal with more
than 1 mW to spare, so the flavour levers are held back. They
cost setup margin, which a later metal fix needs. Should they be needed, a
swap keeps 15 ps of setup slack on every path that it touches (half of 1.4's
worst slack, which a metal fix of revision 1's size used about 8 ps of), and
the SLVT share stays under 35%.

The clock gates
~~~~~~~~~~~~~~~

Each multiply-accumulate unit has four product registers of 58 bits, one for
each operand: a times the I sum, b times the Q difference, a times the Q sum,
and minus b times the I difference. Each gets its own gate (``cfr_clock_gate``,
with ``scan_en`` as the test enable), whose enable is asserted when its
operand is nonzero, in the cycle after, and in reset:

.. code-block:: text

   live       = |operand
   live_q     <= live                 (every cycle)
   enable     = live | live_q | rst

A register whose operand was zero in the last cycle loaded the zero-operand
constant then, and with a zero operand now it would load the same constant,
so the gate may hold it. The reset term loads the constant after power-up,
when the operands may be zero while the register holds garbage. A scan shift
leaves garbage in the same way, and so in every other register: both resets,
``rst_n`` and ``hresetn``, must follow a scan shift before functional use, as
the specification states (section Clocks and test). Every other
register of the filter bank, the coefficient registers and the accumulators
included, keeps its ungated clock.

Proof and tests
~~~~~~~~~~~~~~~

The equivalence checker proves each netlist against its own RTL, and the
1.6 RTL against the 1.4 RTL in the one unit that 1.6's patch changes, the
filter bank (``make compact-lp-rtl-proof``, whose recipe first checks that no
other RTL file differs). A gated and an ungated register have different
next-state functions wherever the gate holds, so the proof compares the two
units as machines, with registers free rather than paired. A sequential
comparison of the whole design, tried while this plan was written, had given
no answer (it has no run record), and so had the unit with both clocks named
(1,500 s, run N1), since the checker counts a reset's
ticks only where one named clock drives every register. In the filter bank,
``hclk`` reaches only the SRAM's write clock pin, which both units share and
which the checker compares at the pin, so the proof names ``clk`` alone. It
takes two steps: a synthesis of the 1.6 filter bank against the 1.6 unit from
any state, then the 1.4 unit against that synthesis from a reset of two clock
ticks, with ``scan_en`` held at 0 and the registers that no reset sets
(registers without a reset, alike in both units) picked after the
reset. Both steps passed, in 396 s at 4 threads (run N1) and in 342 s in
run F12, with the checker's certificate accepted. The proof says nothing of the time from power-up or
after a scan shift to the next reset, where 1.6 differs from 1.4 by design
(both resets must follow a shift), nor of scan mode. A copy whose gate closes a
cycle early must make it find a difference (``make
compact-lp-rtl-proof-bad``, about a minute), and so it does. Every mutant of
the changed lines went through the proof as well (run N1).

The assertions stay. In the first cycle in which a gate holds its register,
the register already holds the product that it would load, and while the
gate goes on holding, that product does not change. Both are judged in every
cycle out of reset and scan, for each of the four registers, and the
1.4 testbench runs every test on the 1.6 RTL with the assertions live. A unit
test of the filter bank starts the product registers with garbage and zero
operands, and the outputs must be zero after the reset. It then drives lone
operands that include the corners of their range (0x1000, 0x0001, 0x1FFF),
counts the cycles in which each gate holds, and ends with a scan shift cycle
in which every gate must open. Hand-made mutants of every changed line must fail
the workload run, the threshold run or the unit test. The synthesized, placed,
cloned and final netlists are proved equal to the 1.6 RTL.

Layout
~~~~~~

1.6 takes 1.5's layout recipe unchanged (outline, density 0.70, register
copies linked nearest, spare grid and control box) in a folder of its own,
``build/compact_lp``. The pins come from the same script on the same outline,
and the sign-off configuration freezes them against 1.5's final DEF. The gates
add 0.33 points to the starting utilization (62.29% against 61.96%), and 1.5
left 0.7 points under the placed bar of 70%. The spare report's rule for the AHB-Lite
slave also counts the clip counters' cells, since a register-map fix can
reach them.

Figures judged before detailed routing are the setup and hold slack at
placement and global route, the overflow and the placed utilization. Power is
judged on the final layout by the sign-off command, since it needs the
workload's activity on the final netlist.

What-if runs
~~~~~~~~~~~~

Each what-if run reads 1.5's final database from run F10, swaps the masters
of a set of cells, and recomputes the power with F10's parasitics and
activity at the typical corner. The timing is not recomputed, so a what-if
figure is the most that a lever could save.

.. list-table::
   :header-rows: 1

   * - Swap
     - Cells
     - Power (mW)
   * - None
     - 0
     - 32.58
   * - Ungated registers LVT to SLVT
     - 4,711
     - 34.1
   * - Ungated registers LVT to RVT
     - 4,711
     - 32.1
   * - Every other cell SLVT to LVT
     - all
     - 32.5
   * - Every other cell SLVT to LVT and LVT to RVT
     - all
     - 32.2
   * - Clock buffers SLVT to LVT
     - 270
     - 32.4
   * - Hold buffers LVT to RVT
     - 3,693
     - 32.5

Note that the SLVT flop draws more internal power than the LVT one at the
typical corner, so a faster flop is never a power lever here.

Results
-------

The first lever reached the goal on its own. Run L1 laid out 1.6 with 1.5's
recipe and measured 29.641 mW, but the sign-off bench stopped on the first
version of the assertions, and our checks found a register copy at 25 loads
after the routing repair. Run L2 rewrote the assertions, made copies down to
23 loads and passed the sign-off command at 29.538 mW, while our spare report
found 17 cells up to 15.20 um from a full cluster. Run L3 added one cluster
in each of the two gaps and passed the sign-off command (``--record``) and
every check of our own. The figures below are L3's (code of 0566249), against
1.5's from run D3 (1909eb5), which run F10 repeated.

.. list-table:: Release 1.5 against release 1.6
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.6
   * - Power on the workload: internal, switching, leakage
     - 32.575 mW: 26.050, 5.853, 0.673
     - 29.538 mW: 23.547, 5.325, 0.666
   * - SRAMs, clock network, registers, other cells (sign-off's groups)
     - 15.634, 3.211, 10.059, 3.672 mW
     - 15.628, 2.518, 7.775, 3.616 mW
   * - Product registers of the filter banks (1,856)
     - 2.750 mW, clocked every cycle
     - 0.367 mW, behind 32 gates; the gates and their 32 enable flops
       0.078 mW
   * - Filter banks without their SRAMs (sum of four)
     - 9.448 mW
     - 6.469 mW
   * - Registers on ungated and gated clocks, copies (cells)
     - 4,342, 5,208, 619
     - 2,518, 7,064, 637
   * - Setup, func, SS; worst path
     - +24.4 ps, iteration 2's subtractor carrier sum
     - +30.4 ps, iteration 2's clipper stage 12 to 13
   * - Hold, func, FF; worst path
     - +11.5 ps
     - +11.7 ps, ``hwdata[8]`` into iteration 2's first SRAM
   * - Setup, shift, SS
     - +4.37 ns
     - +4.42 ns
   * - Cells synthesized, placed with spares
     - 49,854, 58,687
     - 50,243, 58,788
   * - Cells and area by flavour (placed, with spares)
     - LVT 51,235 (8,181.7 um2), SLVT 7,452 (926.0 um2)
     - LVT 52,235 (8,342.7 um2), SLVT 6,553 (805.2 um2)
   * - Cells by drive strength: x1, x2, x3 to x4, x5 and up
     - 39,908, 17,120, 1,053, 606
     - 40,396, 16,573, 1,158, 661
   * - SLVT share
     - 12.7%
     - 11.1%
   * - Register copies
     - 619 of 505 registers
     - 637 of 515 registers, every register at most 23 loads
   * - Utilization: start, placed (floorplan check)
     - 61.96%, 69.3%
     - 62.29%, 69.6%
   * - Wire by layer, M2 to M7 (um)
     - 41,552, 73,944, 44,099, 42,101, 24,084, 23,402 (249,182 in all)
     - 43,203, 73,497, 46,864, 40,869, 26,982, 20,733 (252,148 in all)
   * - Global route, usage and tightest area
     - 15.0%, 73%
     - 15.1%, 67% at (120.8, 6.8) um
   * - Static drop, worst point
     - 1.06%, ``VSS`` 7.41 mV
     - 1.05%, 7.36 mV
   * - Clock latency, skew, port register offset (``clk``, SS)
     - 185.2 ps, 20.5 ps, 10.4 ps
     - 188.0 ps, 32.9 ps, 14.4 ps
   * - Spares
     - 80 clusters, 1,340 cells with ties; worst cell 14.63 um; slave
       12.69 um after a fix of revision 1's size
     - 82 clusters, 1,368 cells with ties; worst cell 14.15 um; slave and
       clip counters 13.04 um after the same fix
   * - Mutants, coverage, rtl points on random cycles
     - 26/30 and 18/20, 100/100%, 232 of 31,661
     - 26/30 and 18/20, 100/100%, 217 of 31,811
   * - Layout at 8 threads, synthesis to the spared final layout
     - about 7 minutes (run F10)
     - 7.5 minutes (run L2), then 3.9 minutes for the spare stage (run L3)

The clock gates saved 3.04 mW: 2.38 mW in the product registers and 0.69 mW
in the clock network, less 0.08 mW for the gates and their enables, about
what the plan estimated (3.1 mW). The run that added them, L1, measured
2.93 mW less than 1.5 before the register copies and spares changed; the
copies down to 23 loads (L2) and the two gap clusters (L3) moved the power
by less than 0.11 mW together. Every other kind moved by less than
0.1 mW. The power is 1.46 mW under the goal of 31.0 mW, so no flavour or
sizing lever was taken, and the setup margin is 6.0 ps above 1.5's, with
the worst path in iteration 2's clipper; the subtractor's carrier sum, 1.5's
worst, is not among the 15 worst paths of the sign-off report. The gated branches
widen the skew of ``clk`` from 20.5 to 32.9 ps; the port registers stay
within 14.4 ps of the mean, under the 30 ps that sign-off allows.

Run F12, one ``make signoff`` call on a clean checkout of defb468 with an
empty build, rebuilt 1.6's final DEF byte for byte equal to L3's, with 1.0
to 1.5 equal to run F10's, and signed off all seven releases with L3's
figures for 1.6; by then the 1.6 filter bank was also proved against 1.4's
(section Proof and tests).

The breakdown of 1.6 by unit, kind and register bank is
:doc:`power_compact_lp` (``make compact-lp-power-breakdown`` on run L3's
sign-off folder).
