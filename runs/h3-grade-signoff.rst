H3: the grade signed off
========================

This run is the grade as it stands in 53c2cbd: release 1.1's patched RTL
synthesized for 833 ps, 1.0's stages and settings unchanged, and the grade's
constraints reading the block's file after setting the period, with 1.1's
outside budgets on the streams and the observation bus. It ran with
``THREADS=8`` in ``build/grade_1200`` on the build of run F6, and the
sign-off command ran with ``-j 8 --record``.

The final DEF is byte-identical to run H2's (sha256 ``c346caab3e06...``),
which was built at 6 threads from the same constraints read another way.
1.0's and 1.1's final DEFs, built again from 53c2cbd in a scratch checkout
at 8 threads, equal run F6's byte for byte (``8d659ec3ad54...`` and
``bb36f8b0d94d...``), so the block's constraints file, which now sets 889 ps
only when no grade has set a period, changes neither release.

The sign-off command gave SIGNOFF PASS with 29 checks passed in both modes
(24.6 minutes), and wrote the grade's 17 figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 278 s
   PASS  slack        42 of 42 items passed, 256 s
   PASS  exceptions   3 of 3 items passed, 939 s
   PASS  ir           2 of 2 items passed, 1160 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS belluno_cfr_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - H1
     - H3
   * - Setup, func, SS (ps)
     - +34.4
     - +30.6, into iteration 1's accumulate stage
   * - Hold, func, FF (ps)
     - +11.0, into an SRAM data pin (an estimate)
     - +11.6, ``obs_in_data[147]`` into the observation bank
   * - Setup, shift, SS (ns)
     - +4.43
     - +4.44
   * - Placed cells, utilization
     - 59,362, 60.5%
     - 59,909, 60.8%
   * - Power on the workload, static drop
     - 34.9 mW, 1.45%
     - 35.0 mW, 1.38%
   * - Mutants caught, coverage
     - 26/30 and 18/20, 100/100
     - 26/30 and 18/20, 100/100

Every check of our own passed (``make -k grade-checks grade-equiv
grade-macros-bad``): the scan shift through all 8 chains (182 flops, then
1,426 to 1,427), the four-state reset check at 0.833 ns (442 cycles), SLVT
15.1%, 9,989 registers at most 24 loads (read on the cloning stage's DEF;
run H4 found one copy at 25 loads in the final DEF and repaired it), the
floorplan and scan check
(53.97% by 1.0's synthesis, 57.8% placed), the SRAM places equal to 1.1's,
the views read-back, and the proofs of the synthesized netlist against the
patched RTL, the placed netlist against it, and the cloned netlist against
the placed one (622 copies of 510 registers, 28 s). The SRAM place check
failed as it should on its bad copy. The period guard of the grade's
synthesis was seen to fail once: asked for 833 ps with the block's own
constraints, it stopped with "synthesis did not take clk at 833 ps from
constraints/func.sdc" and removed the netlist.
