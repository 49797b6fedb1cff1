R1: the metal fix on 1.3's final layout, first try
==================================================

The stage of release 1.4 ran on F8's build of 1.3 (its final DEF
fa3ea8b0e601...), with the patch list of ``mrev/patch.tsv`` and the stage
scripts of 6d7dba8 before two of their parts were moved into files that the
spare stage shares. It moved 20 pins, held 67,139 nets as special wiring and
routed the 17 changed nets in 15 s at 8 threads. Detailed routing started
with 3 short-metal violations on M2 and ended with none in its second
iteration; the wiring check found no fault.

.. code-block:: text

   pins moved: 20, nets changed: 17
   held nets: 67139
   [INFO GRT-0018] Total wirelength: 249 um
   [INFO GRT-0014] Routed nets: 17
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 207 um.
   [INFO DRT-9905] check_wiring: 0 faults.
   [INFO DPL-0001] Placed 0 filler instances.

1.0's final stage then found no free site for fill, as expected, and wrote the
final DEF a7c5e9023725.... After the held-wiring procedure and the splice
script were shared with the spare stage, the spare stage rebuilt 1.3's DEF
byte for byte (fa3ea8b0e601..., twice), and the fix stage rebuilt 1.4's
(a7c5e9023725...), both at 8 threads.

The synthesis of 1.4's RTL (49,854 cells) was proved equal to that RTL, and
the final netlist, less its 1,143 unused spares and ties, equal to the
synthesis, register copies paired, in 24 s.

A first sign-off pass (``--only`` every check but bench, coverage, mutants,
gatesim, rebuilt, levels, faults and record, since the testbench patch was
not written yet) passed 24 checks. ``goals`` failed only on the two bench
figures, which no bench run had measured.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 280 s
   PASS  slack        42 of 42 items passed, 251 s
   PASS  lvs          7 of 7 items passed, 441 s
   PASS  drc          3 of 3 items passed, 942 s
   PASS  rtl          7 of 7 items passed, 952 s
   ERROR goals        6 of 8 items passed, 0 s
   SIGNOFF FAIL belluno_cfr_mrev1 (not signed off): 24 passed; failed: goals; not applicable: antenna; not run: bench, coverage, mutants, gatesim, rebuilt, levels, faults, record

.. list-table:: 1.3 (run F8) against 1.4 (this run)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Setup, func, SS
     - +31.8 ps
     - +31.8 ps
   * - Hold, func, FF
     - +7.7 ps (7.654)
     - +7.6 ps (7.636)
   * - Setup, shift, SS
     - +4.36 ns
     - +4.36 ns
   * - Cells added, removed, moved, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 17
   * - Power on the workload
     - 33.031 mW
     - 33.031 mW
   * - Static drop
     - 1.23%
     - 1.23%

``make mrev-paths``, ``make mrev-fix-report`` and ``make mrev-masks`` on this
layout gave the figures of the plan (document Release 1.4: metal revision 1,
section Plan) and the mask list of the Integration notes: M2 to M7 and V1 to
V6 change, every other layer is equal.
