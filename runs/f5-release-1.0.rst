F5: release 1.0 from a clean checkout
=====================================

``make signoff THREADS=8`` ran on a clean checkout of 3f0d4fe with an empty
``build/``. It synthesized the RTL, ran the layout flow to GDS and views,
ran the sign-off command on every check in both modes, and then the checks of
our own. It took 1,910 s from start to end. CI's script ran on another clean
copy of the same commit for the first 692 s of it. The layout, the figures and
the picture are those of run F4, since the flow repeats exactly at a fixed
thread count, and only the mutant check differs, because the testbench gained
the planned take. The command passed::

    PASS  slack        42 of 42 items passed, 292 s
    PASS  lvs          7 of 7 items passed, 405 s
    PASS  equiv        6 of 6 items passed, 742 s
    PASS  drc          3 of 3 items passed, 1183 s
    PASS  mutants      2 of 2 items passed, 1313 s
    PASS  rtl          7 of 7 items passed, 1338 s
    PASS  ir           2 of 2 items passed, 1345 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS belluno_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks of our own passed on the same layout::

    SCAN SHIFT PASS  8 chains
    RESET X PASS  439 cycles checked, no output unknown
    PASS  SLVT share 13.4 % (limit 35 %)
    PASS  9921 registers drive at most 24 loads, worst rst_pipe_q[1]$_DFF_P_ with 24
    PASS  618 copies of 508 registers paired by cell family, clock and pins, in 1 levels
    equiv.sh: cloned netlist proved in 2 steps, 28 s
    VIEWS PASS
    all passed                                   (floorplan and scan check, cloned placement)

The placed netlist was proved against the RTL before the cloned one was
proved against it.

The sign-off command then ran once more on the same build with the release
bars (``signoff run signoff/belluno_cfr.toml --release``), under which any
pending row fails. It took 1,520 s and gave the same verdict::

    SIGNOFF PASS belluno_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - F5
   * - Setup slack, func, SS
     - +31.8 ps
   * - Hold slack, func, FF
     - +9.8 ps
   * - Setup slack, shift, SS
     - +4.42 ns
   * - Die, core
     - 170.64 x 106.65 um (1.600:1, 18,198.8 um2), 166.32 x 102.33 um
   * - Cells synthesized, placed
     - 49,868, 57,171 (8,864.6 um2, 59.1%)
   * - Wire length, router violations, DRC beyond stock
     - 280,251 um, 0, 0
   * - Power on the workload, of which SRAMs
     - 32.8 mW, 15.7 mW
   * - Static drop
     - 1.22% (8.5 mV)
   * - Coverage, lines and branches
     - 100%, 100%
   * - Mutants caught, all and control
     - 87% (26 of 30), 95% (19 of 20)
   * - Latency, throughput (testbench)
     - 314 cycles, 8.0 cycles per sample

The mutant survivors are the five that the verification plan lists under
Mutants. The rtl check rests 237 of 31,370 compare points, all in the
clipper's CORDIC stages, on 20,000 random cycles.

Clock insertion from the clock tree report, midway between early and late:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean insertion (ps)
     - Skew (ps)
     - Port registers' offset from the mean (ps)
   * - clk
     - SS
     - 9,922
     - 196.0
     - 21.7
     - 10.1
   * - clk
     - FF
     - 9,922
     - 125.1
     - 13.5
     - 5.4
   * - hclk
     - SS
     - 150
     - 120.4
     - 2.7
     - 1.5
   * - hclk
     - FF
     - 150
     - 78.3
     - 2.9
     - 1.6

Register cloning
----------------

The RTL keeps one copy of each broadcast register. After placement the clone
stage copied every ``clk``-domain register with more than 24 loads, in one
pass, and split its loads by location. The figures come from the stage's own
``clone_slack.tsv``: loads before, copies, the worst load count over the
original and its copies after repair, and the worst setup slack from their
outputs before the copy and after repair.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Copies
     - Most loads before
     - Most loads after
     - Worst slack before (ps)
     - Worst slack after (ps)
   * - Coefficient registers (``bcast_coef_q``)
     - 256
     - 256
     - 43
     - 22
     - +118.6
     - +153.1
   * - Pre-add outputs (``bcast_preadd_*``)
     - 208
     - 208
     - 39
     - 20
     - +154.1
     - +153.2
   * - Accumulator clear (``bcast_clear_q``)
     - 2
     - 22
     - 274
     - 24
     - +38.1
     - +57.1
   * - Reset pipeline, second flop (``rst_pipe_q[1]``)
     - 1
     - 75
     - 1,738
     - 24
     - +218.6
     - +408.2
   * - Clipper direction bits (``s10_dir_q`` to ``s17_dir_q``)
     - 25
     - 34
     - 67
     - 23
     - +15.3
     - +26.1
   * - Clipper sign bits (``s01_y_q`` to ``s07_y_q``)
     - 14
     - 21
     - 93
     - 24
     - +18.5
     - +27.5
   * - Fold and subtractor valid (``s19_fold_q``, ``sub3_valid_q``)
     - 2
     - 2
     - 36
     - 19
     - +485.8
     - +495.6

That is 618 copies of 508 registers. The slot phase needed none, since
no phase register drives more than 12 loads, nor did the clipping-noise
sample, which only the tap line reads (2
loads a bit). The reset pipeline's first flop stays single by design. Setup
slack of the whole ``clk`` domain went from +15.3 ps before cloning to
+23.2 ps after the stage's repair, and TNS stayed 0. The cloned netlist was
proved against the placed netlist (``make equiv-clone``).

Hand-off views
--------------

``make handoff`` wrote the GDS, the abstract LEF, the scan-inserted netlist,
Liberty at SS and FF, SPEF, and the func and shift SDCs, and ``make
check_views`` read them back in OpenROAD and KLayout::

    PASS  LEF: belluno_cfr 170.640 x 106.650 um, 691 pins (689 signal, 2 supply)
    PASS  obstructions: M1 to M7 closed over the whole block; partly on LVTN (38%), LVTP (38%), M8 (34%), M9 (35%), SLVTN (4%), SLVTP (4%)
    PASS  supply pins: VDD (power) 15 straps on M9, VSS (ground) 15 straps on M9
          arcs at 10 ps slew and 5 fF load                                 ss              ff
          setup s_axis_tdata[0] to clk rise, data rise / fall   -57.9 / -54.0   -47.2 / -49.1 ps
          clk rise to m_axis_tdata[0], early to late            308.2 to 324.4   182.3 to 189.3 ps
    PASS  netlist: 57,175 instances, 10,070 scan flops, 16 scan ports, 0 fill or tap cells
    PASS  GDS: top cell belluno_cfr, 170.640 x 106.650 um from (0, 0), against the LEF's 170.640 x 106.650
    PASS  GDS black boxes: fakeregfile_128x64 (4 placed)

The setup arc is negative because the input register sits behind the clock
tree's insertion, so data may arrive after the clock reaches the pin. The GDS
holds the four SRAMs as empty black boxes.

Not covered
-----------

Timing at the top level belongs to the chip. The SRAM's timing and power rest
on a typical-only view, with a 10% derate on its delays, so paths through it
are estimates.
