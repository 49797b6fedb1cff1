D3: the compact derivative signed off
=====================================

D2's scan-link fault was mended (a register copy never goes ahead of a
chain's first flop), and the derivative was rebuilt from the cloning stage at
8 threads, then the spare stage with the grid of D2's second half (rows 13 um
apart from 2.3 um, anchors 18 um apart, an anchor on each SRAM's channel
side, control box x 2 to 46 um and y 56 to 94 um). The code is that of
1909eb5 and 0be6ee4. The final DEF's sha256 begins c3b3ba2a15a8, and that of
the layout before spares 2998b9e4d294.

The flow's timer read +19.9 ps of setup at SS and +11.2 ps of hold at FF on
the extracted layout, and the router ended with no violation. Global routing
used 15.0% of M2 to M7, with its tightest area at 73% of what detailed
routing can fill (1.1: 14.6% and 72%). The sign-off command, run with
``-j 8 --record``, passed every check in 24.7 minutes and wrote the
derivative's 17 figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 239 s
   PASS  frozen       2 of 2 items passed, 297 s
   PASS  ir           2 of 2 items passed, 1241 s
   PASS  drc          3 of 3 items passed, 1308 s
   PASS  rtl          7 of 7 items passed, 1383 s
   PASS  mutants      2 of 2 items passed, 1466 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS belluno_cfr_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` held the ports and the pin order of 1.4's final layout across the
two outlines. Every check of our own passed (``make -k compact-checks
compact-equiv``): the scan shift through all 8 chains, the four-state reset
check (439 cycles), SLVT 12.7%, 10,166 registers at most 24 loads, the
views read back (shift setup +4,361.3 ps at SS), the floorplan and scan check
(start 61.96%, placed 69.3%, die 15,968.0 um2, 1.4's pin order on every
edge), the spare report (worst cell 14.63 um from a full cluster, every
slave cell within 12.69 um of a full set after a fix of revision 1's size)
and both bad cases, and the proofs of the synthesis against the 1.4 RTL, of
the placed netlist against it, of the cloned netlist against the placed one
(619 copies of 505 registers) and of the final netlist less its spares
against the synthesis.

.. list-table:: Sign-off figures, 1.4 (run R2, repeated by F9) against this run
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Setup, func, SS
     - +31.8 ps
     - +24.4 ps
   * - Hold, func, FF
     - +7.6 ps
     - +11.5 ps
   * - Setup, shift, SS
     - +4.36 ns
     - +4.37 ns
   * - Placed cells, cell area
     - 58,806, 9,104.3 um2
     - 58,687, 9,107.7 um2
   * - Wire, vias
     - 286,272 um, 462,041
     - 249,182 um, 453,686
   * - Power on the workload, static drop
     - 33.03 mW, 1.23%
     - 32.58 mW, 1.06%

The drop fell where the plan expected a rise to about 1.4%. The worst point
moved from the north rows of the observation band (1.4: 8.59 mV on ``VSS``
at (83.6, 104.2) um) to the south rows (7.41 mV at (108.6, 9.7) um), since
the top M8 straps now stand within 1.2 and 3.8 um of the north core edge,
as review case Q10 foresaw. The rtl check rests 232 of 31,661 compare points on random
cycles, all in the clipper, and the mutants are 1.4's figures (26 of 30,
18 of 20), with the same survivors.
