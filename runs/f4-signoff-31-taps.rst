F4: whole sign-off at 31 taps
=============================

The flow went on from run P4's placement in the same build folder (``make
handoff`` on a620698, with the clone report of ca478fc) through register
cloning, clock trees, routing, the ECO stage, fill, GDS and views. The sign-off
command then ran every check in both modes with ``--record`` on a620698, which
wrote the new figures into ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 303 s
    PASS  drc          3 of 3 items passed, 1470 s
            note: 16546 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1557 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS belluno_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Nothing failed at any stage, so no fix was made. Global routing ended without
overflow, detailed routing with 0 violations, and the ECO stage repaired three
hold endpoints that the router had left at -0.2 ps. The checks of our own
passed on the same layout: all 8 chains shift, no output is unknown after
reset (439 cycles), SLVT is 13.4% of the cells, all 9,921 clk-domain
registers drive at most 24 loads, and the floorplan and scan check passed on
the cloned placement. The cloned netlist was proved against the placed one,
and the placed one against the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - F2 (23 taps)
     - F4 (31 taps)
   * - Setup slack, func, SS
     - +29.5 ps
     - +31.8 ps
   * - Hold slack, func, FF
     - +10.4 ps
     - +9.8 ps
   * - Setup slack, shift, SS
     - +4.42 ns
     - +4.42 ns
   * - Clock insertion at SS, skew, port register offset
     - 191.9 ps, 23.0 ps, 9.9 ps
     - 196.0 ps, 21.7 ps, 10.1 ps
   * - Die, core
     - 17,557.6 um2 (1.567:1), 16,402.4 um2
     - 18,198.8 um2 (1.600:1), 17,019.5 um2
   * - Cells placed, cell area
     - 54,769, 8,513.6 um2
     - 57,171, 8,864.6 um2
   * - Utilization
     - 59.2%
     - 59.1%
   * - Wire length
     - 264,911 um
     - 280,251 um
   * - Power on the workload, of which SRAMs
     - 31.6 mW, 15.5 mW
     - 32.8 mW, 15.7 mW
   * - Static drop
     - 1.28%
     - 1.22% (8.5 mV)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 87%, 90%
     - 87%, 90%

The die and core figures count a die of 170.64 x 106.65 um. The rtl check
rests 237 of 31,370 compare points, all in the clipper's CORDIC stages, on
20,000 random cycles, while the equiv check proved the final netlist against
the synthesized one in full. The mutant survivors are the six that the
verification plan lists under Mutants. The build reused the synthesis of run S3, so
this run is not from an empty folder. The release run repeats it from a clean
checkout.
