Release 1.5: the compact derivative
===================================

Release 1.5 is a derivative of metal revision 1 (release 1.4) for a
radio-unit die whose slot for each of the eight copies is about 12% smaller.
Its function and register map are 1.4's bit for bit, with the read rule in
logic rather than in spares, so ``CONFIG`` reads 0x0000011F and a metal fix of
the derivative would be revision 2. It runs ``clk`` at 889 ps under every
target of the block and keeps the level, the clocks, the modes, the port
prefixes, the edges and the pin order along each edge. Only the layout is new:
the RTL, the model and the testbench are 1.4's (the patched copy in
``build/mrev/src``), and the derivative is laid out from synthesis in an
outline of at most 16,000 um2. As a tape-out base it carries spare cells by
the recipe of release 1.3. Releases 1.0 to 1.4 stay as they are.

Plan
----

This plan was written before the first layout of the derivative, from the
synthesis of the 1.4 RTL and the record of release 1.1's layout (runs F6 to
F9, which rebuild it byte for byte).

Outline
~~~~~~~

The synthesis of the 1.4 RTL is the same netlist as 1.4's own (49,854 cells).
With every flop counted as a scan flop its cells take 8,086.0 um2, and the
four SRAMs 1,123.6 um2, 9,209.6 um2 in all. A 1.6:1 die of 16,000 um2 is
158.1 x 100.0 um. With the block's core margin of 2.16 um on every side, the
core height is rounded down to whole rows of 0.27 um and the width to sites
of 0.054 um so that the die stays at 1.6:1 and under the limit:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
     - Against 1.4
   * - Core, 2,880 sites by 354 rows
     - 155.52
     - 95.58
     - 14,864.6
     - -12.7%
   * - Die
     - 159.84
     - 99.90
     - 15,968.0
     - -12.3%

The die is 1.6000:1 and the core starts at 61.96%, against 53.97% (1.0's
synthesis) or 54.1% (1.4's) in the block. The floorplan and scan check holds
the derivative to a starting utilization of 61.8% to 62.2% and to the die-area
goal of the specification.

Where the block is tight
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's layout is the starting point, since the derivative has its
function and its floorplan rules. Three things in its record set the plan.

- Routing is not what limits it. After repair the global route used 14.6% of
  the M2 to M7 resources, with M4 the fullest layer at 18.2%, and its tightest
  area, at (67.3, 44.5) um in iteration 1's multiply-accumulate array just
  south of the middle, was at 72% of what detailed routing can fill. The same
  cells in 12.7% less core raise the demand by up to 15%, to about 17% overall
  and about 83% in that area. The observation bus crosses the core in a band of 28.7 um, where its 257
  wires from the north bank to the south bank take about a quarter of the M5
  and M7 tracks.
- Timing is set by logic, not by wire. The worst paths after extraction are
  iteration 1's accumulate stage (+27.2 ps), the rotation CORDIC stages of
  both clippers (+28.2 to +30.0 ps) and the vectoring stages (+30.0 ps). Each
  is one adder deep, lies within one unit, and was repaired to the same
  margin.
- Placement density rises from 59.6% to about 67%, with repair and the clock
  tree adding about 10.5% to the cell area as in 1.1 (8,086 um2 scan-counted
  to 8,935 um2 placed). Timing repair needs free sites beside its paths, and
  the hold buffers in front of the SRAM inputs (about five a pin) need sites
  beside the SRAMs' east edges.

So the derivative keeps 1.0's data-flow floorplan, scaled to the new outline,
and no unit is fenced: iteration 1 in the west half and iteration 2 in the
east half, the clipper at the west end of each half, the tap line and delay
line along the middle, carrier 0's multiply-accumulate array north of them
and carrier 1's south, the subtractor at the east end. The placer keeps that
order because the SRAMs and the pins anchor it. A region fence would cost
legalization distance at 67% and buys nothing that the paths above need.

SRAMs and halos
~~~~~~~~~~~~~~~

The rule of 1.0 places each SRAM just east of its iteration's clipper, at the
clipper's share of the half width (0.226, from the flop area of iteration 1),
flush with the north or south core edge, mirrored so that its pin edge faces
east, with a 2 um halo. On the new outline that puts the west SRAMs at
x = 19.71 um and the east ones at x = 97.47 um, the south ones at
y = 2.16 um and the north ones at y = 64.128 um, on the M4 track pitch. The
channel between a north and a south SRAM is 28.4 um (35.1 um in the block),
or 24.4 um inside the halos. It carries the clipper's noise into the tap line
and the delayed input into the delay line, about 60 east-west signals an
iteration, against about 1,500 horizontal tracks on M2, M4 and M6, and it
holds cells of the tap and delay lines as before.

Pins
~~~~

The pin order along every edge is 1.4's, and the pins are placed by the same
script from the new die.

- North and south: the 257 observation pins of each edge keep the 0.112 um
  pitch, alternating M5 and M7, in a band of 28.7 um centred on the core's
  middle (x = 79.92 um). Each layer then has a pin every 0.224 um, every 4.7 M5
  tracks or 3.5 M7 tracks, as in the block.
- West: 142 pins at 0.384 um alternating M4 and M6, the input stream centred
  on the die's middle (y = 49.95 um), AHB-Lite from y = 57.6 to 90.6 um north
  of it and the clocks, resets and test ports from y = 42.3 down to 34.2 um
  south of it. The top AHB-Lite pin is 9.3 um below the die's north edge.
- East: the 33 output stream pins at 0.384 um, centred.

Power grid
~~~~~~~~~~

The grid keeps the block's pitches: M1 and M2 rails, M5 straps every 5.4 um,
M6 every 10.8 um, M8 and M9 every 10.8 um, and the SRAM grid of M5 straps
every 1.08 um over each macro. The pitches are set by the cell rows and the
SRAM bars, not by the outline. The same power (about 33 mW on the workload,
15.7 mW of it in the SRAMs' views) in 12.3% less die raises the current
density by 14%. The drop grows about as the current through each rail
segment, so from 1.23% (run F9) to about 1.4%, within the 3% limit. The
SRAMs' pin edges now face cells at 67% density across a narrower channel,
so the report's worst point is read there.

Placement, repair and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the scan swap, taps and port buffers the design fills about 62.5% of the
core at global placement, so the block's placement density of 0.65 leaves the
placer almost no room to spread. The derivative takes 0.70: the placer then
keeps cells of one unit together, which the paths above favour, and leaves
about 30% free area for repair, hold buffers and spares. Repair and the tree
are expected to add what they add in the block (57,657 placed cells from
49,854 in 1.1, 15.7% more cells, 10.5% more area), giving about 67% placed
utilization before spares and 68 to 69% with them. The floorplan and scan
check holds the placed utilization to at most 75%, the share at which a
layout of this kind still routes with no overflow and few detailed-route
repairs.

The clock trees are built as in the block. The gated and ungated branches
are balanced by the builder's skew bound of 25 ps, and the port registers stay
on ungated branches. The denser core shortens the tree.

Spares
~~~~~~

The spares follow the recipe of release 1.3 on the derivative's routed
layout: clusters on the staggered grid with rows 13 um apart and anchors 21 um
apart, every placed cell within 15 um of a full cluster, about 2% of the
placed cells, inputs tied, outputs open, flops off the chains and the clock
trees. The grid pitches stay, since the reach rule is a distance and not a
share of the outline.

Metal revision 1 used two NAND2, two NOR2 and two OR2 next to the AHB-Lite
slave, and left clusters 45 and 55 of release 1.3 without those kinds (review
Q2). The derivative's control clusters, those anchored over the AHB-Lite
slave, the settings transfer's fabric side and the clip counters, hold three
of every logic kind (inverter, buffer, NAND2, NOR2, AOI21, OAI21, AOI22,
XOR2, AND2, OR2) and four flops, against one of each and two flops in the
other clusters. A fix of revision 1's size, with each spare taken from the
cluster nearest the slave that still has that kind, then leaves that cluster
with a full set, so every slave cell keeps a full set within 15 um. The
spare report measures this on the final layout. The control box is set from
the placed registers of the slave on the derivative's first layout.

Figures that decide
~~~~~~~~~~~~~~~~~~~

Each try is judged at placement and at global route before it is routed in
detail:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Bar
   * - Placement
     - Worst setup slack after repair (flow's estimate, ideal clocks)
     - not below 0 ps
   * - Placement
     - Placed utilization
     - at most 75%
   * - Global route
     - Overflow, and the tightest area
     - none, and at most 90% of what detailed routing can fill
   * - Global route
     - Worst setup slack after repair, propagated clocks
     - at least +15 ps
   * - Global route
     - Hold after repair at FF
     - not below 0 ps
   * - Detailed route
     - Violations after the router's own repair
     - none

A try that misses one of them is read (worst paths, the congestion of the
global route, the layout picture) before the next one is set up.
