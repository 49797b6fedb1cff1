F7: releases 1.0, 1.1 and 1.2 from a clean checkout
===================================================

``make signoff THREADS=8`` ran on a clean checkout of e532b18 with an empty
``build/``. It built and signed off release 1.0, then the release 1.1 ECO on
1.0's final database, then the 1.2 GHz speed grade laid out from synthesis
in ``build/grade_1200``, each followed by the checks of our own and the
equivalence proofs. It took 5,333 s and ended with exit code 0. CI's script
ran on another clean copy of the same commit alongside and passed all 12
steps in 857 s.

The three layouts repeat exactly. 1.0's and 1.1's final DEFs are those that
6ab52e2 built in run F6, and the grade's is that of run H3:

.. code-block:: text

   8d659ec3ad548329485167870c53644f1bb8c9a9bccd5bb66e1561129eb7dfc3  build/final/belluno_cfr.def
   bb36f8b0d94d0a99263addea4dfb2b8c0ea392c1e99673dce132f8e833494367  build/clip_eco/final/belluno_cfr.def
   c346caab3e061c839a5f53a7f90e7ae8c15929d2fd80bb49896a78b7a142ec8c  build/grade_1200/final/belluno_cfr.def

The sign-off command passed all three, each against its record:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS belluno_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 264 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS belluno_cfr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  slack        42 of 42 items passed, 268 s
   PASS  frozen       4 of 4 items passed, 276 s
   PASS  bench        13 of 13 items passed, 698 s
   PASS  ir           2 of 2 items passed, 1292 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS belluno_cfr_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: The grade's figures (sign-off command)
   :header-rows: 1

   * - Figure
     - 1.2 at 833 ps
   * - Setup, func, SS
     - +30.6 ps, ``u_iter1.u_bank1.mac[1].mult_a_sum_q_q[30]`` into
       ``u_iter1.u_bank1.acc_q_q[1][26]`` (accumulate stage)
   * - Hold, func, FF
     - +11.6 ps, ``obs_in_data[147]`` into ``u_obs_pipe.obs_in_data_q[147]``
   * - Setup, shift, SS
     - +4.44 ns
   * - Placed cells, cell area, utilization
     - 59,909, 9,141.8 um2, 60.8%
   * - Power on the workload, static drop
     - 34.95 mW, 1.38% (9.7 mV on ``VSS``)
   * - Coverage, mutants
     - 100% and 100%, 26 of 30 and 18 of 20
   * - rtl check
     - 249 of 31,670 compare points on 20,000 random cycles, the rest proved

The paths that limit the grade, by the flow's timer on the same layout, are
the accumulate stage of iteration 1 (+26.2 ps), the rotations into clipper
stages 13 and 12 of iteration 1 (+31.9 and +33.3 ps) and iteration 1's
carrier sum (+34.4 ps).

The checks of our own passed on all three layouts: the scan shift through
all 8 chains (three times), the four-state reset check at 0.889 ns (1.0,
1.1) and 0.833 ns (1.2), SLVT 13.4%, 13.3% and 15.1%, every datapath register
at most 24 loads (9,921, 9,987 and 9,989 registers; 1.0's and the
grade's read on the cloning stage's DEF, as the check then did, and run H4
found one copy of the grade at 25 loads in its final DEF and repaired it),
the floorplan and scan
check, the views read-back, the grade's SRAM places against 1.1's, and the
proofs of the cloned netlists (19 s, 19 s and 27 s). The rtl check of 1.0
and 1.1 rests 237 of 31,370 and 224 of 31,664 points on random cycles, as in
run F6.
