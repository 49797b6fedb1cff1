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
F9, which rebuild it byte for byte). It was then reviewed (section Review)
and fixed where the review and the first layouts showed it wrong. Those
places say so.

Outline
~~~~~~~

The synthesis of the 1.4 RTL is the same netlist as 1.4's own (49,854 cells).
With every flop counted as a scan flop its cells take 8,086.0 um2, and the
four SRAMs 1,123.6 um2, 9,209.6 um2 in all. A 1.6:1 die of 16,000 um2 is
160.0 x 100.0 um. With the block's core margin of 2.16 um on every side, the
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
  margin. The derivative's netlist is a new synthesis (1.4's), which starts
  worse than the one under 1.1's layout (worst -129.1 ps against -75.8 ps
  with ideal clocks, review case Q4), so its timing is judged on its own
  placement and not carried over.
- Placement density rises from 59.6% to about 67%, with repair and the clock
  tree adding about 10.5% to the cell area as in 1.1 (8,086 um2 scan-counted
  to 8,935 um2 placed). Timing repair needs free sites beside its paths, and
  the hold buffers of the SRAM inputs need sites. In 1.1 there are 583 of
  them on 278 SRAM input pins, most at the write source beside the AHB-Lite
  slave and only 75 within 6 um of a pin edge (review case Q8), so the slave's
  corner is where they compete with the spares.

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
and the delayed input into the delay line. In 1.1, 504 nets cross the
column of iteration 1's SRAMs (review case Q9). The compact channel offers
about 1,760 horizontal tracks between the SRAMs and about 1,050 on M6 over
them, so these nets take 20 to 24% of them, and the channel holds cells of
the tap and delay lines as before.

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
segment, so from 1.23% (run F9) to about 1.4%, within the 3% limit. In 1.1 the worst points are on the
top rows of the observation band, where the last M8 strap stands 7.9 um (VDD)
and 10.4 um (VSS) below the core edge, not at the SRAMs' pin edges (2.2 to
4.4 mV, review case Q10). In the derivative the top straps come within 1.2
and 3.8 um of the north edge, so the worst point is expected on the south
rows, and both edges and the SRAM strips are read.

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
check holds the placed utilization, fill left out and taps counted, to the
block's bar of 70%. The plan's first bar of 75% had no routed layout behind
it (review case Q6).

The clock trees are built as in the block. The gated and ungated branches
are balanced by the builder's skew bound of 25 ps, and the port registers stay
on ungated branches. The denser core shortens the tree.

Scan chains and register copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by location after the first global placement, as in
the block, and the cloning stage adds the register copies. In the block each
copy follows its original in the chain, although copies stand a median
37 um and up to 171 um from their originals, so 1.1's scan links come to
about 67 mm against 15 mm before cloning (review case Q5). The derivative
links each copy into its chain where it adds the least wire, never ahead of
the chain's first flop, which keeps its place behind the scan input port.
The block's releases keep their chains, since their layouts are frozen.

The observation bus's registers are placed by timing like every other
register, not fenced to their edges. In 1.1, 171 of the 256 first-bank
registers lie within 30 um of the south edge (review case Q12), and the port
budgets and the port registers' clock arrivals still pass. The derivative
keeps that, and the sign-off timing and clock checks judge it.

Spares
~~~~~~

The spares follow the recipe of release 1.3 on the derivative's routed
layout: clusters on the staggered grid with rows 13 um apart and anchors 21 um
apart, every placed cell within 15 um of a full cluster, about 2% of the
placed cells, inputs tied, outputs open, flops off the chains and the clock
trees. The block's grid (rows 13 um apart from the south core edge, anchors
21 um apart) does not cover the smaller core: its next row falls 8.4 um past
the north edge and is dropped, so cells along the north edge lie up to
18.9 um from a full cluster (review case Q3, run D1). The derivative's rows
start 2.3 um inside the south edge, so that the last one stands as far
inside the north edge, its anchors are 18 um apart, and each SRAM gets one
more anchor at the middle of its keep-out's channel side, where the cells
north or south of the SRAM were farthest (run D2). That gives 80 clusters
and 1,260 spare cells and 80 ties, 2.3% of the placed cells (run D3).

Metal revision 1 used two NAND2, two NOR2 and two OR2 next to the AHB-Lite
slave, and left clusters 45 and 55 of release 1.3 without those kinds (review
Q2). The derivative's control clusters, those anchored over the AHB-Lite
slave, the settings transfer's fabric side and the clip counters, hold three
of every logic kind (inverter, buffer, NAND2, NOR2, AOI21, OAI21, AOI22,
XOR2, AND2, OR2) and four flops, against one of each and two flops in the
other clusters. A fix of revision 1's size, with each spare taken from the
cluster nearest the slave that still has that kind, then leaves that cluster
with a full set, so every slave cell keeps a full set within 15 um. The
spare report measures this on the final layout. The control box, x 2 to
46 um and y 56 to 94 um, covers the slave's registers (x 2 to 41 um, y 60 to
90 um), the clip counters and most of the settings transfer's fabric side as
the derivative's first layout placed them (run D1).

At this density a spare flop can find no free run of 25 sites within 6 um of
its anchor (run D1, ``spare_c14_flop_1``), so the stage searches up to
12 um and 48 rows away for such a spare.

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
     - at most 70%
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

Review
------

A reviewer who had no part in the plan worked its cases through with the
requirements, the specification, the plan and release 1.1's layout record,
before the derivative's first layout, and added Q3 to Q12 to the review
cases Q1 and Q2 of release 1.4 (:doc:`design_review`). The two high cases
were the spare grid, which does not cover the smaller core (Q3), and the
timing basis, which came from another netlist (Q4). The medium ones were the
scan links of the register copies (Q5) and the placed-utilization bar (Q6).
The plan above carries their fixes.

How the derivative is built
---------------------------

``compact/compact.mk`` runs the stages of 1.0 in ``build/compact`` on 1.4's
patched sources (``build/mrev/src``), with three settings of its own: the
core size, the placement density and the scan links of the register copies.
Every other script and setting is 1.0's: the floorplan script derives the
SRAM places, the pins and the grid from the core size as it does for the
block. The spare stage of 1.3 then runs on the derivative's final layout in
``build/compact/spare`` with the derivative's grid and cell kinds
(``compact/spare_kinds.tsv``), and 1.0's final stage, GDS, views and picture
follow on the spared layout. The stages' options that the derivative uses
(the spare stage's start and kinds, the wider search and the channel
anchors of the cluster planner, the copy links of the cloning stage) default
to the earlier releases' behaviour, and their DEFs are rebuilt byte for byte
(run F10).

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make compact-layout``
     - synthesis to the final stage, without spares
   * - ``make compact-handoff``
     - the spare stage, then fill, GDS, LEF, Liberty at SS and FF, netlist,
       SPEF, an SDC for each mode and the picture
   * - ``make compact-checks``
     - scan shift, reset X, SLVT share, loads, stage table, clock trees,
       views, the floorplan and scan check with the derivative's bars and
       1.4's pin order, the spare report with the slave's reach, and the bad
       cases of the last two
   * - ``make compact-equiv``
     - the synthesis against the 1.4 RTL, the placed netlist against it, the
       cloned netlist against the placed one, and the final netlist less its
       spares against the synthesis
   * - ``make compact-signoff``
     - ``signoff/belluno_cfr_compact.toml``, then the checks and proofs above

The sign-off configuration takes 1.4's design file, testbench, modes and
crossings, and a ``[frozen]`` table against 1.4's final DEF that keeps the
ports and the edge and order of every pin. The pin shapes, the outline, every
place, the netlist and the clock trees are new, so they are not frozen, and
the floorplan check compares the pin order again on its own.

Results
-------

The derivative closed on its first floorplan. Run D1 laid out the planned
outline with 1.0's stages and a density of 0.70 and met timing in the flow
at once, but 1.3's spare grid left the north edge out of reach. Run D2
linked the register copies into the chains where they add the least wire
and set the derivative's spare grid, and our own floorplan and scan check
caught a chain that the new links broke. Run D3 mended it and passed the
sign-off command and every check of our own. Run F10 then built and signed
off releases 1.0 to 1.5 in one ``make signoff`` call from a clean checkout
of 4517df4, with 1.0's to 1.4's final DEFs equal to run F9's and 1.5's equal
to D3's, byte for byte. The figures below are run D3's (1909eb5), which F10
repeated, against release 1.4's from run R2 (e83b413), which run F9
repeated.

.. list-table:: Release 1.4 against release 1.5
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Die, core (um)
     - 170.64 x 106.65 (18,198.8 um2), 166.32 x 102.33
     - 159.84 x 99.90 (15,968.0 um2, -12.3%), 155.52 x 95.58
   * - Utilization at the start (synthesis, flops as scan flops, and SRAMs)
     - 54.1% (53.97% by 1.0's synthesis, from which the outline was sized)
     - 61.96%
   * - Placed utilization, fill left out (floorplan check)
     - 60.6%
     - 69.3%
   * - Setup, func, SS
     - +31.8 ps
     - +24.4 ps
   * - Hold, func, FF
     - +7.6 ps
     - +11.5 ps
   * - Setup, shift, SS
     - +4.36 ns
     - +4.37 ns
   * - Cells synthesized, placed without spares, with spares
     - 49,954 (1.1's synthesis under 1.1's layout), 57,657, 58,806
     - 49,854, 57,347, 58,687
   * - Cells the flow added (repair, clock trees, copies, port buffers)
     - 7,703 on 1.1's synthesis
     - 7,493
   * - SLVT share
     - 13.4%
     - 12.7%
   * - Register copies
     - 618 of 508 registers
     - 619 of 505 registers
   * - Scan links after cloning (flop centres)
     - about 67 mm (1.1)
     - 23.4 mm
   * - Wire by layer, M2 to M7 (um)
     - 44,038, 77,716, 52,049, 50,162, 34,307, 27,999 (286,272 in all)
     - 41,552, 73,944, 44,099, 42,101, 24,084, 23,402 (249,182 in all)
   * - Global route, usage and tightest area
     - 14.6%, 72% at (67.3, 44.5) um (1.0's route)
     - 15.0%, 73% at (66.1, 42.2) um
   * - Power on the workload: internal, switching, leakage (clock, SRAMs)
     - 33.03 mW: 26.13, 6.23, 0.67 (3.23, 15.66)
     - 32.58 mW: 26.05, 5.85, 0.67 (3.21, 15.63)
   * - Static drop, worst point
     - 1.23%, ``VSS`` 8.59 mV on the north rows of the observation band
     - 1.06%, ``VSS`` 7.41 mV on the south rows beside the band
   * - Clock latency, skew, port register skew (``clk``, SS)
     - 196.3 ps, 21.5 ps, 10.3 ps
     - 185.2 ps, 20.5 ps, 10.4 ps
   * - Spares by kind
     - 81 clusters: 81 of each logic kind, 3 more NAND2, AOI22 and inverter,
       168 flops, 81 clock gates, 81 ties (1,149 with ties)
     - 80 clusters: 100 of each logic kind (inverter, buffer, NAND2, NOR2,
       AOI21, OAI21, AOI22, XOR2, AND2, OR2), 180 flops, 80 clock gates,
       80 ties (1,340 with ties)
   * - Spare reach, worst cell; slave after a fix of revision 1's size
     - 14.88 um; 22.44 um from a cluster with every kind unused after the
       fix itself (Z3)
     - 14.63 um; 12.69 um
   * - Mutants, coverage, rtl points on random cycles
     - 26/30 and 18/20, 100/100%, 215 of 31,664
     - 26/30 and 18/20, 100/100%, 232 of 31,661
   * - Layout stages at 8 threads, synthesis netlist to the final database
       (run F10)
     - 202 s for 1.0's layout, then 1.1's ECO, 1.3's spare stage (52 s) and
       1.4's fix
     - 161 s, then the spare stage (119 s, two tries of the tie routing)
   * - Clock trees, routing (run F10)
     - 48 s, 42 s
     - 22 s, 25 s

The derivative's setup slack is 7.4 ps below 1.4's. Its worst path is the
carrier sum of iteration 2's subtractor (+24.4 ps), a chain of full adders
from the filter's output register, with iteration 1's clipper stages next
(+33.5 ps). Both are logic, not wire: the synthesis of 1.4's RTL starts
further from the clock than the one under 1.1's layout (review case Q4), and
repair stops short of the block's margin on that adder. Its
power and drop are lower: the wire is 13% shorter, and with it the
switching power and the wire capacitance (35.6 pF against 41.3 pF).
