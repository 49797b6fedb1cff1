E5: sign-off of the clip counter ECO, recorded
==============================================

This run signed off the ECO of run E4 (same database, 66b99e1 with the
testbench that reads its own vectors) with ``signoff run
signoff/belluno_cfr_eco.toml --record -j 8``. It gave SIGNOFF PASS with 29
checks passed in both modes and wrote the configuration's figures into
``runs/signoff.csv``. A first attempt on the same database failed only the
bench: the sign-off command runs the testbench from the project root, where
the patched testbench read 1.0's ``tests/cases`` and found no clip vectors
(``clip_mix.hex does not start with its settings``). The testbench now finds
its vectors beside the folder of its own source file.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 310 s
           note: placement: frozen.except allows 2 changes
   PASS  mutants      2 of 2 items passed, 1551 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS belluno_cfr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's own goals were set from the plan before the first run: no 1.0 cell
moved, only the two tie cells removed, at most 600 cells added (434 patch
cells with room for repair) and at most 2,000 nets rerouted (about 450 new
nets and the 1.0 nets they touch). The run measured 0, 2, 488 and 690.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run F5)
     - 1.1 (run E5)
   * - Setup, func, SS (ps)
     - +31.8
     - +31.8
   * - Hold, func, FF (ps)
     - +9.8
     - +7.7
   * - Setup, shift, SS (ns)
     - +4.42
     - +4.36
   * - Placed cells
     - 57,171
     - 57,657
   * - Utilization (sign-off placement figure)
     - 59.1%
     - 59.6%
   * - Power on the workload (mW)
     - 32.8
     - 33.0
   * - Static drop
     - 1.22%
     - 1.22%
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - Router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0

The hold figure is a new scan link into a running count at FF
(``u_iter1.u_tap_line.tap_q[26][3]`` to ``u_clip_count.running2_q[11]``).
The control draw on the patched RTL holds a survivor that 1.0's draw did not:
the reset value of clipper stage 3's valid bit stuck at 1. Stage 3's valid is
loaded again from stage 2 by the first strobe after the reset, one cycle
before stage 4 takes it, so the wrong value never leaves the stage, and no
port shows it. The other survivors are those of 1.0 (the verification plan,
section Mutants).
