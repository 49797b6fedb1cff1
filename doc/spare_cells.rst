Release 1.3: spare cells
========================

Release 1.3 is release 1.1, the 1.125 GHz block with its clip counters, with
spare cells added to its final layout so that a late fix can be made in the
metal layers alone. Its function, cells, placement, clock trees, ports, pins
and outline are 1.1's. It is the block's tape-out base at 1.125 GHz. The
1.2 GHz grade gets no spares in this release.

The plan below was written beside the stage's first tries (run T1), which
settled how the spares are placed and their ties routed, and was then
reviewed (review cases S1 to S11 in the design review), which changed the
mix.

Likely fixes and the mix
------------------------

We read the kinds of late fix from the block's own history and structure.

.. list-table::
   :header-rows: 1

   * - Fix
     - Typical netlist change
     - Spares it takes
   * - Register map or reset value in the AHB-Lite slave
     - a new bit, or a reset value of 1 in place of 0 (the slave resets
       synchronously from ``hresetn``)
     - a flop, AND2 or OR2 on its D, AOI22 and NAND2 in the read mux
   * - Settings transfer handshake
     - a qualifier on the request or acknowledge, a changed edge detect
     - a flop, XOR2, NOR2 or NAND2, inverters
   * - Profile switch and the clippers' control
     - a select or enable taken a cycle later or from another term, also on
       registers behind a clock gate
     - a flop, AOI21 or OAI21, AOI22 as a mux, a clock gate
   * - A bit of a datapath stage
     - a sum bit or a carry term
     - XOR2, AOI21 or OAI21, a buffer for hold
   * - A clip counter
     - an increment or a saturating term
     - a flop, XOR2, AND2

Every fix above is built from the cells below. A full cluster holds 13 spares
and one tie cell, at x1 drive (x2 for BUF, AND2 and OR2): INVx1, BUFx2,
NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1, XOR2x1, AND2x2, OR2x2, two
SDFHx1, ICGx1 and TIELOx1. A 2-input gate serves as an inverter, and an
AOI21 or OAI21 as a NOR2 or NAND2, by joining inputs, so no fix needs a tied
one. XNOR is an XOR2 and an inverter. The list is in ``spare/kinds.tsv``.

XOR2, AOI21 and OAI21 are SLVT and the rest LVT. Those three build a sum or
carry bit, and a datapath fix lies on the clipper's paths, which keep about
30 ps at SS. A static timing estimate at SS gave an LVT XOR2 15 um away
about 28 ps more than the SLVT one it would replace, and the flavour cannot
change in a metal-only fix. The clock gate (ICGx1) lets a
fix re-time registers that sit behind a gate, such as the compute side's
settings.

The flops are scan flops (SDFHx1), the block's own flop, which has no
asynchronous reset. The block resets synchronously except in its one reset
synchronizer, so no spare has an asynchronous reset, and a fix to the reset
synchronizer cannot be made from the spares.

Clusters and reach
------------------

About 2% of 1.1's 57,657 placed cells are spares (about 1,150 cells, ties
included). Clusters sit on a staggered grid over the core: rows of anchors
13 um apart from the core's south edge, anchors 21 um apart in a row from
7.5 um past its west edge, every other row shifted by 10.5 um. Grid points up
to half a pitch outside the core are pulled onto its edge, 2 um inside in x
and 0.6 um in y. Every point of the core then lies within 11.8 um
(Manhattan) of an anchor, and the spread of a cluster, about 3 um, leaves
each placed cell within 15 um of every kind of one cluster. This gives 81
clusters, 1,134 cells in the base mix. The spare report measures the reach
on the placed spares, from every placed cell to the farthest kind of its
best full cluster.

The clusters thicken over the AHB-Lite slave, the settings transfer's
fabric side and the clip counters (x 14 to 46 um, y 58 to 90 um), where
most fixes are expected. The grid keeps its pitch there, and the three
clusters anchored in that box hold two more flops, a NAND2, an AOI22 and an
inverter. The grid thins over the SRAM strips: no cluster stands on an SRAM
or within 2.5 um of it, and an anchor that falls there moves to the nearest
edge of that keep-out. The cells just east of an SRAM's north-east and
south-east corners are the farthest from a full cluster. The observation
band keeps the plain grid, since its registers form a pipeline with no
control.

Spares go into free sites only, with fill removed and placed again, and no
cell of 1.1 moves. A cell with shapes on M2 (SDFHx1, XOR2x1) is kept 36 nm
clear of 1.1's M2 wiring, so that no held wire shorts it. A spare whose pins
the router cannot reach is given the next free site.

Ties, flops and reuse
---------------------

Each cluster has one tie cell whose net holds every input of the cluster's
spares low, the flops' clock, scan enable and scan input included. A tie
net never leaves its cluster and enters each pin once, so a reused spare is
cut off by rerouting that one short net, and the others stay tied. Spare
outputs are left open.

A spare flop's clock is tied low, so it is on no clock tree and loads none,
and the same holds for the spare clock gate. A fix that uses a spare flop
connects its clock to the nearest leaf net of the ``clk`` or ``hclk`` tree,
which adds one sink to that leaf, and joins it to the scan chain of its
clock's domain between two neighbouring flops. The chain table and the scan
shift check follow. A fix that uses the clock gate hangs it on a leaf net
and moves the registers it gates onto its output.

Cost and the layers of a later fix
----------------------------------

The spares add about 170 um2 of cell area, so utilization rises from 59.6%
to about 60.6%. With 243 SLVT spares among 1,149 the SLVT share goes from
13.3% to about 13.4%. With every input tied and the flops and gates
unclocked they draw leakage only. Liberty gives a base cluster about 9 nW
at TT and 90 nW at SS, so 81 clusters add well under 1% to 1.1's 0.67 mW of
leakage, and the drop does not change.

The spares' tie nets are the only nets that must be routed. Every other
wire of 1.1 is held, and a held net is freed for the router only where a
tie route or a spare would violate a rule beside it. The nets rerouted are
therefore the 81 tie nets plus the freed nets. The stage keeps spares off
1.1's M2 wiring and where their pins can be reached, so no net had to be
freed, and the bound is 81.

Release 1.3's own sign-off configuration holds 1.1's ports, pins, pin order,
outline, placement, clock trees, netlist and logic, with the spares and their
tie nets as the only exception, and bounds the cells moved and removed at 0,
the cells added at the plan's 1,149 and the nets rerouted.

A later metal-only fix starts from this layout and changes wires and vias on
M1 to M7 only. The cells, fill included, keep their places, M8 and M9 carry
power only, and the sign-off configuration of that fix holds the base layers.
