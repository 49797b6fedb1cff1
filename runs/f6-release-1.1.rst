F6: releases 1.0 and 1.1 from a clean checkout
==============================================

``make signoff THREADS=8`` ran on a clean checkout of 6ab52e2 with an empty
``build/``. It built release 1.0 from the RTL to GDS and views, ran the
sign-off command and the checks of our own on it, and then made the release
1.1 ECO on 1.0's final database, built its GDS and views, and ran the
sign-off command on the ECO's configuration, the checks of our own on the ECO
layout and the ECO's equivalence proofs. It took 3,522 s and ended with exit
code 0. CI's script ran on another clean copy of the same commit for the
first 690 s of it and passed all 10 steps.

Both layouts repeat exactly: 1.0's figures are those of run F5, and the
ECO's final DEF is byte for byte that of run E4. The sign-off command passed
both::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS belluno_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  crossings    7 of 7 items passed, 251 s
    PASS  slack        42 of 42 items passed, 252 s
    PASS  frozen       6 of 6 items passed, 259 s
    PASS  equiv        6 of 6 items passed, 704 s
    PASS  rtl          7 of 7 items passed, 1358 s
    PASS  mutants      2 of 2 items passed, 1488 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS belluno_cfr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checks of our own passed on both layouts (1.0 first)::

    SCAN SHIFT PASS  8 chains                                    (both)
    RESET X PASS  439 cycles checked, no output unknown          (both)
    PASS  SLVT share 13.4 % (limit 35 %)                         (1.0)
    PASS  SLVT share 13.3 % (limit 35 %)                         (1.1)
    PASS  9921 registers drive at most 24 loads, worst rst_pipe_q[1]$_DFF_P_ with 24
    PASS  9987 registers drive at most 24 loads, worst rst_pipe_q[1]$_DFF_P_ with 24
    PASS  618 copies of 508 registers paired by cell family, clock and pins, in 1 levels
    PASS  620 copies of 508 registers paired by cell family, clock and pins, in 1 levels
    equiv.sh: cloned netlist proved in 2 steps, 19 s             (1.0, against the placed netlist)
    equiv.sh: cloned netlist proved in 2 steps, 22 s             (1.1, against the patched synthesis)
    VIEWS PASS                                                   (both)
    PASS  placed utilization 57.3% (at most 70.0)                (1.0, cloned placement)
    PASS  placed utilization 59.6% (at most 70.0)                (1.1, routed ECO database before fill)

The patched synthesis was proved against the patched RTL before the ECO's
final netlist was proved against it.

The views read-back, with its output loads now set in every scene, gave on
1.0 ``ss setup +28.5 ps`` (func) and ``+4408.2 ps`` (shift), and on 1.1
``+28.5 ps`` and ``+4348.4 ps``.

Afterwards the sign-off command ran once more on the ECO's configuration in
the same build with the release bars (``signoff run
signoff/belluno_cfr_eco.toml --release``), under which any pending row
fails. It gave the same verdict::

    SIGNOFF PASS belluno_cfr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Worst paths through the new logic
---------------------------------

``make eco-paths`` on the ECO's final layout, by the flow's timer with the
layout's extraction:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - ``u_settings_cdc.hold_count_q[0]`` to ``u_clip_count.running1_q[3]``
       (the take's next cycle into a running count), clk, SS
     - +100.4 ps
   * - ``u_clip_count.held2_q[9]`` to ``u_clip_count.clip_count_q[25]``
       (the crossing, bounded by one clk period), SS
     - +672.9 ps
   * - ``u_ahb_regs.data_addr_q[3]`` to ``hrdata[7]``, hclk, SS
     - +1,338.3 ps
   * - a new scan link into a running count, hold, FF (sign-off figure)
     - +7.7 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup slack, func, SS
     - +31.8 ps
     - +31.8 ps
   * - Hold slack, func, FF
     - +9.8 ps
     - +7.7 ps
   * - Setup slack, shift, SS
     - +4.42 ns
     - +4.36 ns
   * - Cells synthesized
     - 49,868
     - 49,954 (the whole patched RTL, for comparison)
   * - Cells placed, cell area, utilization
     - 57,171, 8,864.6 um2, 59.1%
     - 57,657, 8,934.8 um2, 59.6%
   * - Cells added, moved, removed; nets rerouted
     - 
     - 488, 0, 2; 690
   * - Power on the workload, static drop
     - 32.8 mW, 1.22%
     - 33.0 mW, 1.22%
   * - Coverage; mutants caught, all and control
     - 100%, 100%; 26 of 30, 19 of 20
     - 100%, 100%; 26 of 30, 18 of 20
   * - Router violations, DRC markers beyond stock, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Wire length
     - 280,251 um
     - 285,371 um
