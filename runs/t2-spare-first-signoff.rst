T2: first sign-off of the spared layout
=======================================

The first whole run of ``signoff/belluno_cfr_spare.toml`` (``-j 8``) on the
layout of run T1 failed in nine checks after five minutes, all on one
fault. The stage had named each tie net after its tie cell, and the netlist
reader refuses a cell and a net of the same name:

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 80 s
         error run: yosys exited with 1: .../layout/final.v:228453: ERROR: Cannot add
         cell `\spare_c00_tie' because a signal with the same name was already created
         at .../layout/final.v:66478.7-66478.20!
   FAIL  parasitics   0 of 3 items passed, 280 s
         fail SS: 81 of 67150 loaded nets have no or partial parasitics (unrouted or
         open?): spare_c00_tie, spare_c01_tie, spare_c02_tie, spare_c03_tie, ...

``rtl``, ``structure``, ``crossings``, ``power``, ``ir``, ``frozen`` and
``equiv`` stopped with the same reader error, and ``parasitics`` lost the
81 tie nets. The run was stopped there. The tie nets are now named
``spare_cNN_low`` and the tie cells ``spare_cNN_tie``.

The same layout also failed our own equivalence step, because the script
that pairs 1.1's register copies found 168 registers that were neither
placed nor copies, the spare flops. ``scripts/strip_spares.py`` now makes a
copy of the netlist without the spares, after checking that every spare
output is open and every spare input sits on its own cluster's tie net, and
the proof runs on that copy. On the renamed layout the copy holds exactly
the lines of 1.1's final netlist, in another order, and the proof passed in
28 s. On a copy of the netlist with ``spare_c05_flop_0``'s D moved onto a
net of the design, the script stopped with "spare_c05_flop_0/D is on
_012345_, not on its tie net spare_c05_low".

A second whole run on the renamed layout (the plan's first mix, before the
review) passed every check that it reached, among them ``constrained``
(19 of 19) and ``clocks`` (16 of 16) with the spare flops' clocks tied low,
``frozen`` (9 of 9), ``lvs``, ``drc``, ``rtl``, ``equiv`` and ``gatesim``.
It ended on ``record``, since ``runs/signoff.csv`` had no row for the
configuration yet. The floorplan and scan check of our own failed on the
168 spare flops, which are off the chains with scan enable tied low, and
now leaves flops named as spares to the spare report.
