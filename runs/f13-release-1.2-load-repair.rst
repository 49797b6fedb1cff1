F13: releases 1.0 to 1.6, the grade with its load repair, in one call
====================================================================

``make signoff THREADS=8`` ran on a clean checkout of c18fb7b with an empty
``build/``. In one call it built the seven layouts one after another, the
grade followed by its load repair, then ran the sign-off command, the checks
of our own and the proofs in two lanes side by side at 7 threads each: 1.0,
1.1, 1.3 and 1.4 in one; 1.2 (the grade's configuration and the repair's),
1.5 and 1.6 in the other. Every check of our own read the release's final
database. It ended with exit code 0 after 93 minutes (01:37:26 to
03:10:26), with CI's script on c18fb7b running beside it from 01:37:57 to
01:53:09 (22 of 22 steps passed).

.. code-block:: text

   SIGNOFF PASS belluno_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_mrev1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_1200_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS belluno_cfr_compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sign-off lanes: 1.0, 1.1, 1.3, 1.4 exit 0; 1.2, 1.5, 1.6 exit 0

Each record check passed 19 of 19 items against ``runs/signoff.csv``; the
repair's rows come from run H4. The final DEFs equal run F12's byte for
byte, and the grade's repaired one equals run H4's:

.. code-block:: text

   8d659ec3ad548329485167870c53644f1bb8c9a9bccd5bb66e1561129eb7dfc3  build/final/belluno_cfr.def
   bb36f8b0d94d0a99263addea4dfb2b8c0ea392c1e99673dce132f8e833494367  build/clip_eco/final/belluno_cfr.def
   c346caab3e061c839a5f53a7f90e7ae8c15929d2fd80bb49896a78b7a142ec8c  build/grade_1200/final/belluno_cfr.def
   444d5671cfc0ac558bcc68b3db3628812b0f948cb43fb50998ba63f9abc14b75  build/grade_1200/load_fix/final/belluno_cfr.def
   fa3ea8b0e60105470cc53fa4ab34a587850f8d4d69bc33daad8cf34d53fe8baa  build/spare/final/belluno_cfr.def
   a7c5e9023725868ef33fa3dc8459b1d0b21987c0106b6a765c4059b2e09181c9  build/mrev/final/belluno_cfr.def
   c3b3ba2a15a8298d9eed40b5b0525063322aa66a2a0195fb2dc223c4b34b79b8  build/compact/spare/final/belluno_cfr.def
   5d2ea8f4b1c962d27524b7e5b587ef3ad6e6bed59cb02c001fb4519e0adfcef3  build/compact_lp/spare/final/belluno_cfr.def

So the metal-fix script's start-layout variable and the path report's
option leave 1.4 as it was. The sign-off figures equal F12's for every
release (setup, hold and power: 1.0 +31.8 and +9.8 ps, 32.84 mW; 1.1 +31.8
and +7.7 ps, 33.03 mW; 1.3 +31.8, +7.7 ps; 1.4 +31.8, +7.6 ps; 1.5 +24.4,
+11.5 ps, 32.58 mW; 1.6 +30.4, +11.7 ps, 29.54 mW), and the grade's and the
repair's configurations give H4's: +30.6 ps, +11.6 ps, 34.95 mW, with the
repair's frozen items at 0 changes, 0 cells added, removed, moved and
resized, and 2 nets rerouted.

The load check and the floorplan check read the final DEF of every release:

.. code-block:: text

   1.0   PASS  9921 registers drive at most 24 loads, worst rst_pipe_q[1]$_DFF_P_ with 24
         PASS  placed utilization 59.1% (at most 70.0)
   1.1   PASS  9987 registers drive at most 24 loads, worst rst_pipe_q[1]$_DFF_P_ with 24
         PASS  placed utilization 59.6% (at most 70.0)
   1.2   PASS  9989 registers drive at most 24 loads, worst rst_pipe_q[1]$_DFF_P_ with 24
         PASS  placed utilization 60.8% (at most 70.0)
   1.3   PASS  10155 registers drive at most 24 loads, worst rst_pipe_q[1]$_DFF_P_ with 24
         PASS  placed utilization 60.6% (at most 70.0)
   1.4   PASS  10155 registers drive at most 24 loads, worst rst_pipe_q[1]$_DFF_P_ with 24
         PASS  placed utilization 60.6% (at most 70.0)
   1.5   PASS  10166 registers drive at most 24 loads, worst rst_pipe_q[1]$_DFF_P_ with 24
         PASS  placed utilization 69.3% (at most 70.0)
   1.6   PASS  10220 registers drive at most 24 loads, worst rst_pipe_q[1]$_DFF_P_ with 23
         PASS  placed utilization 69.6% (at most 70.0)

The grade's bad case gave the check the final DEF from before the repair,
and it failed as it must:

.. code-block:: text

   FAIL  u_iter1.u_clipper.s02_y_q[19]$_DFF_P__clone1 drives 25 loads (8 direct, 17 inverted), limit 24
   FAIL  1 of 9989 registers drive more than 24 loads, worst u_iter1.u_clipper.s02_y_q[19]$_DFF_P__clone1 with 25

Every other check of our own and every proof passed as in F12: the scan
shift through 8 chains and the four-state reset check of each release, the
SLVT shares, the views read-back, the SRAM places, the spare reports and
their bad cases, 1.4's mask list (M2 to M7 and V1 to V6) and its bad case,
1.6's gate test and mutants, the netlist proofs (the grade's repaired
netlist against its synthesis in 12 s), and the proof of 1.6's filter bank
against 1.4's (326 s) with its bad case (a difference found).

CI's script passed 22 of 22 steps again on a clean copy of fce1920, which
adds the documents and these run records to c18fb7b, with an empty HOME
(03:12:04 to 03:28:03, 959 s).
