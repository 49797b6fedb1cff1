F8: releases 1.0 to 1.3 from a clean checkout
=============================================

``make signoff THREADS=8`` ran on a clean checkout of c60be98 with an empty
``build/``. It built and signed off release 1.0, then the release 1.1 ECO on
1.0's final database, then the 1.2 GHz speed grade, then the spare cells of
release 1.3 on 1.1's final database, each followed by the checks of our own
and the equivalence proofs. It took 7,974 s and ended with exit code 0. CI's
script ran on another clean copy of the same commit alongside and passed all
13 steps in 935 s, and on a clean copy of 2625936, which adds this record,
in 804 s.

The four layouts repeat exactly. 1.0's, 1.1's and 1.2's final DEFs are those
of run F7, and 1.3's is that of run T3 (built there with 4 threads, here
with 8):

.. code-block:: text

   8d659ec3ad548329485167870c53644f1bb8c9a9bccd5bb66e1561129eb7dfc3  build/final/belluno_cfr.def
   bb36f8b0d94d0a99263addea4dfb2b8c0ea392c1e99673dce132f8e833494367  build/clip_eco/final/belluno_cfr.def
   c346caab3e061c839a5f53a7f90e7ae8c15929d2fd80bb49896a78b7a142ec8c  build/grade_1200/final/belluno_cfr.def
   fa3ea8b0e60105470cc53fa4ab34a587850f8d4d69bc33daad8cf34d53fe8baa  build/spare/final/belluno_cfr.def

The sign-off command passed all four, each against its record:

.. code-block:: text

   SIGNOFF PASS belluno_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  slack        42 of 42 items passed, 294 s
   PASS  frozen       9 of 9 items passed, 392 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS belluno_cfr_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Release 1.1 (run F6) against release 1.3 (this run), sign-off command
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.3
   * - Setup, func, SS, at 889 ps
     - +31.8 ps
     - +31.8 ps
   * - Hold, func, FF
     - +7.7 ps
     - +7.7 ps
   * - Setup, shift, SS
     - +4.36 ns
     - +4.36 ns
   * - Placed cells
     - 57,657
     - 58,806
   * - Spare cells, and their area
     - 
     - 1,149 (1,068 spares and 81 tie cells), 169.5 um2
   * - Cells moved, removed and added against 1.1, nets rerouted
     - 
     - 0, 0, 1,149, 81
   * - SLVT share
     - 13.3%
     - 13.4%
   * - Utilization, every cell and SRAM over the core
     - 59.6%
     - 60.6%
   * - Power on the workload
     - 33.026 mW
     - 33.031 mW
   * - Internal, switching, leakage, clock
     - 26.134, 6.226, 0.6665, 3.230 mW
     - 26.134, 6.227, 0.6707, 3.230 mW
   * - Static drop
     - 1.22%
     - 1.23%
   * - Coverage, mutants
     - 100% and 100%, 26 of 30 and 18 of 20
     - the same

The checks of our own passed on all four layouts: the scan shift through all
8 chains, the four-state reset check (at 0.833 ns for the grade), SLVT
13.4%, 13.3%, 15.1% and 13.4%, every datapath register at most 24 loads
(9,921, 9,987, 9,989 and 10,155 registers, 1.0's and the grade's read on
the cloning stage's DEF, where run H4 later found one copy of the grade at
25 loads in its final DEF; the last with the 168 spare flops
that drive nothing), the floorplan and scan check, the views read-back, the
grade's and the spares' SRAM places against 1.1's, and the proofs of the
cloned netlists (26 s, 24 s, 25 s, and 28 s for 1.3's netlist less its
spares against 1.1's synthesis). The spare report on 1.3:

.. code-block:: text

   81 clusters (81 full), 1068 spare cells, 81 tie cells, 169.54 um2
   reach over 57657 cells: worst 14.88 um (cell
   u_iter1.u_bank0.mac\[1\].mult_b_diff_q_q\[30\]$_DFF_P_, spare_c28),
   99th percentile 13.36 um, limit 15 um
   SPARE CELLS PASS

   cluster    centre x  centre y  x0      y0     x1      y1     control  full
   spare_c00  9.653     2.816     8.802   2.160  10.584  3.780  no       yes
   spare_c01  32.433    3.336     31.428  2.160  33.588  4.860  no       yes

``make spare-report-bad``, which sees the report fail on a floating spare
input and on a missing cluster, is not part of ``make signoff`` and ran on
run T3's identical layout.
