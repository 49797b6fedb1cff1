T3: sign-off of release 1.3 after the review
============================================

The review of the spare plan (S1 to S11) changed the mix before this run.
Every cluster now holds an ICGx1 in place of its second inverter, and its
XOR2, AOI21 and OAI21 are SLVT. The count stays at 81 clusters of 14 cells
and 15 more cells in the three control clusters, 1,149 in all. The stage
(``make spare-layout spare-handoff THREADS=4 ROUTE_THREADS=4`` on the build
of run F7) routed the tie nets at its first try again, freed no held net and
took 2 minutes with the hand-off views.

The whole sign-off run, ``signoff run signoff/belluno_cfr_spare.toml -j 8
--record``, gave SIGNOFF PASS with 29 checks in 24 minutes and wrote the
configuration's rows into ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 331 s
         note: clock_tree: frozen.except allows 168 changes
         note: netlist: frozen.except allows 1149 changes
         note: logic: frozen.except allows 168 changes
   PASS  constrained  19 of 19 items passed, 835 s
   PASS  clocks       16 of 16 items passed, 835 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS belluno_cfr_spare: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The goals read 0 cells moved, 0 removed, 1,149 added and 81 nets rerouted,
the tie nets alone, so the bound on rerouted nets is now 81 (it was 200 in
this run). The clock trees differ from 1.1's only by the 168 spare flops,
whose clock pins sit on tie nets. Static timing takes those pins as
constants, and ``constrained`` and ``clocks`` pass (review case S1).

.. list-table:: Release 1.1 (run F6) against 1.3 (this run)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.3
   * - Setup, func, SS (ps)
     - +31.8
     - +31.8
   * - Hold, func, FF (ps)
     - +7.7
     - +7.7
   * - Setup, shift, SS (ns)
     - +4.357
     - +4.357
   * - Placed cells
     - 57,657
     - 58,806
   * - Spare cells and their area
     - 
     - 1,149 (81 of them tie cells), 169.5 um2
   * - SLVT share
     - 13.3%
     - 13.4%
   * - Utilization, every cell and SRAM over the core
     - 59.6%
     - 60.6%
   * - Nets rerouted
     - 
     - 81
   * - Wire (um)
     - 285,371
     - 286,193
   * - Power on the workload (mW)
     - 33.026
     - 33.031
   * - Internal, switching, leakage, clock (mW)
     - 26.134, 6.226, 0.6665, 3.2300
     - 26.134, 6.227, 0.6707, 3.2303
   * - Static drop
     - 1.219%
     - 1.227%

The spares add 4.2 uW of leakage at the power check's corner and almost
nothing else. The wire added is the tie nets' 822 um.

The checks of our own passed on this layout (``make spare-checks
spare-equiv spare-report-bad``): all 8 chains shift, no output is unknown
after reset at 0.889 ns, the SLVT share is 13.4%, every register drives at
most 24 loads, the views read back, the floorplan and scan check passes
with the 168 spare flops left to the spare report, the SRAMs stand where
1.1's do, and the final netlist less its spares is proved against 1.1's
synthesis. The spare report:

.. code-block:: text

   81 clusters (81 full), 1068 spare cells, 81 tie cells, 169.54 um2
   reach over 57657 cells: worst 14.88 um (cell
   u_iter1.u_bank0.mac\[1\].mult_b_diff_q_q\[30\]$_DFF_P_, spare_c28),
   99th percentile 13.36 um, limit 15 um
   SPARE CELLS PASS

The first calls of ``make spare-checks`` on this layout went wrong before
they passed. The checks' sub-make looked for 1.1's synthesis, register
copies and chains under ``build/spare``, found none, and began to rebuild
1.0's stages there: a synthesis, then the floorplan, grid, scan swap,
global placement and, since the spare stage had written its placed layout
to ``build/spare/place``, a placement and a cloning on top of it. Both
calls were stopped, ``build/spare`` was emptied, and the stage was run
again. The sub-make now takes ``SYNTH_DIR`` and ``CLONE_DIR`` from 1.1's
build, and the stage writes to ``spare_place`` and ``tie_route``, names that
no stage of 1.0 uses. The rebuilt final DEF equals the one this run signed
off, byte for byte. The same calls showed the floorplan and scan check
failing on the spare flops, which now go to the spare report (run T2).

It failed, as it must, on a copy with ``spare_c40_nand2_0/A`` left
floating and on a copy without cluster ``spare_c40``, where 743 cells lost
their full cluster within 15 um. The worst cell lies just east of the
north-east corner of ``u_iter1.u_bank1``'s SRAM, 0.12 um inside the reach.
