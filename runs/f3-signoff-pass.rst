F3: sign-off against the recorded figures
=========================================

``make signoff`` ran on 6c282ad, whose layout inputs are those of 43b96c0, so
make reused F2's build from an empty folder and ran the sign-off command and
then the checks of our own on the final layout. The command passed::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS belluno_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks of our own passed on the same layout::

    SCAN SHIFT PASS  8 chains
    RESET X PASS  439 cycles checked, no output unknown
    PASS  SLVT share 12.8 % (limit 35 %)
    PASS  9253 registers drive at most 24 loads, worst rst_pipe_q[1]$_DFF_P_ with 24
    all passed                                   (floorplan and scan check, cloned placement)

The clock tree report gave these arrivals at the registers, which the sign-off
clocks check also judged and passed:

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
     - 9,254
     - 191.9
     - 23.0
     - 9.9
   * - clk
     - FF
     - 9,254
     - 123.1
     - 14.2
     - 6.3
   * - hclk
     - SS
     - 150
     - 119.4
     - 3.3
     - 2.0
   * - hclk
     - FF
     - 150
     - 77.2
     - 2.1
     - 1.2

Not covered by this run: the equivalence check of our own on the cloned
netlist, which ends undecided (``signoff/pending``); timing at the top level,
which belongs to the chip; and the SRAM's timing, which rests on a
typical-only view with a 10% derate, so paths through it are estimates.
