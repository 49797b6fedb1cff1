F2: whole sign-off after the grid and cloning fixes
===================================================

The layout flow ran from an empty build folder on 43b96c0 to the GDS and the
views, and the sign-off command then ran every check in both modes with
``--record``. Against F1 the grid's M5 to M8 stacks stop at eight rows of vias
(43b96c0), the reset pipeline's first flop is no longer copied and the repair
after cloning keeps logic and pins (a4177cd), and the threshold run has
random full-range coefficients (108f7f5).

Every check of the command passed but the record, which this run wrote::

    PASS  crossings    6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 258 of 29366 compare points rest on 20000 random cycles
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row belluno_cfr:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL belluno_cfr (not signed off): 28 passed; failed: record

The figures went into ``runs/signoff.csv`` and the row was removed
(6c282ad). Run F3 repeats the sign-off on the same build against the recorded
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - F1
     - F2
   * - Setup slack, func, SS
     - +31.0 ps
     - +29.5 ps
   * - Hold slack, func, FF
     - +10.3 ps
     - +10.4 ps
   * - Setup slack, shift, SS
     - +4.44 ns
     - +4.42 ns
   * - Clock skew, port register offset, clock slew at TT
     - 
     - 22.3 ps, 10.1 ps, 40.6 ps
   * - Cells placed, cell area
     - 54,976, 8,514.9 um2
     - 54,769, 8,513.6 um2
   * - Utilization
     - 59.2%
     - 59.2%
   * - DRC markers beyond a stock block's
     - 144
     - 0
   * - Power, of which SRAMs
     - 31.5 mW, 15.5 mW
     - 31.6 mW, 15.5 mW
   * - Static drop
     - 1.11%
     - 1.28% (8.9 mV)
   * - Mutants caught
     - 83% and 90%
     - 87% and 90%

The drop rose by 0.17 points with the shorter via stacks, which carry the same
current through fewer cuts, and stays well inside 3%. The rtl check rests 258
compare points, all in the clipper's CORDIC stages, on random cycles, while
the equiv check proved the final netlist against the synthesized one in full.
