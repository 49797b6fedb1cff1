Power
=====

Power grid
----------

The grid brings VDD and VSS in on M9 straps, which are also the block's
supply pins, and takes them down to the M1 and M2 rails of the cell rows and to
the M4 supply bars of the four SRAMs. We size it for a static drop of at most
1.5% of the 0.7 V typical supply at 60 mW. That is half the 3% limit of the
specification (section Floorplan), so the limit still holds at twice the power
or with a parent grid that reaches the M9 straps less often than sign-off
assumes. The grid is built by ``flow/pdn.tcl`` and measured by
``flow/pdn_drop.tcl``.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch per net (um)
     - Joined to
   * - M1, M2
     - rails on the row edges
     - 0.018
     - 0.54
     - each other, M5
   * - M5
     - north-south straps
     - 0.12
     - 5.4
     - M2, M6, M8
   * - M6
     - east-west straps
     - 0.288
     - 10.8
     - M5
   * - M8
     - east-west straps
     - 1.6
     - 10.8
     - M5, M9
   * - M9
     - north-south straps, block pins
     - 1.6
     - 10.8
     - M8
   * - M5 over each SRAM
     - north-south straps
     - 0.12
     - 1.08
     - SRAM M4 bars, M6, M8

The VDD and VSS straps of a layer lie side by side in each pitch. M6 and M8
both run east-west, so every M8 strap is joined straight down to the M5 straps
it crosses by stacked vias. Signals keep M1 to M7, and M7 carries no strap.

Each of these stacks holds 8 rows of cuts at a pitch of 0.078 um, although the
1.6 um M8 strap has room for about 20. The stack's M6 piece runs north-south on
a layer that runs east-west, and the deck allows such a piece to be at most
0.64 um tall (M6.W.2). With 8 rows it is 0.6 um tall. A full stack left a
1.54 um piece, which pdngen also widens with a DRCFILL shape, and its V7 array
had one row more than the V6 array below, so the outer V7 cuts lacked their M7
enclosure (V7.M7.EN.1). The stacks over the SRAMs are cut to 8 rows as well.

The SRAM grid has a halo of 1 um, inside the 2 um placement halo. With a 2 um
grid halo the core's M5 straps stop short of the last rail beside each SRAM,
and at the 5.4 um pitch that rail is left without a via.

Design current
~~~~~~~~~~~~~~

The placed design draws 47.2 mW at the typical corner with every net toggling
0.2 times a cycle (run drop-0.20 below), of which the SRAMs take 3.83 mW each
from their Liberty view. The clock tree is not built at placement, so we design
for 60 mW, about a quarter more. At 0.7 V that is 86 mA on each net.

The current is not spread evenly. An SRAM draws 5.5 mA on 8.36 by 33.6 um,
which is 19.5 uA/um². The remaining 45 mW spreads over about 16,200 um² of
rows at 3.9 uA/um² on average, and we take 6 uA/um² for the densest logic.

Resistance
~~~~~~~~~~

Sheet and cut resistances are the kit's. The kit gives none for M8 and M9, and
we take 0.40 ohm per square for both, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Conductor
     - Kit figure
     - Per um of strap
   * - M1 and M2 rails in parallel
     - 1.268 and 0.832 ohm/sq
     - 27.9 ohm
   * - M5 strap, 0.12 um
     - 0.463 ohm/sq
     - 3.86 ohm
   * - M6 strap, 0.288 um
     - 0.380 ohm/sq
     - 1.32 ohm
   * - M8 or M9 strap, 1.6 um
     - 0.40 ohm/sq
     - 0.25 ohm
   * - cuts V1 to V3, V4 and V5, V6 and V7, V8
     - 17.2, 11.8, 8.2, 6.3 ohm
     -

Budget
~~~~~~

Along each level the current runs to the nearest strap of the level above,
which is at most half that strap's pitch away. A strap that collects *i* amperes
per um and is held at points *L* apart drops *i r L² / 8* between them, with
*r* its resistance per um. With fully fed M9 straps, the densest logic at
60 mW sees this:

.. list-table::
   :header-rows: 1

   * - Level
     - Next feed
     - Current
     - Drop (mV)
   * - rails
     - M5 strap, 2.7 um
     - 3.2 uA per um of rail
     - 0.3
   * - vias from M2 to M5 (V2 to V4, 20 ohm)
     -
     - 17 uA a stack
     - 0.4
   * - M5 strap
     - M8 strap, 5.4 um
     - 32 uA per um
     - 1.8
   * - vias from M5 to M8 (8 cuts on each level, 3.5 ohm)
     -
     - 0.35 mA a stack
     - 1.2
   * - M8 strap
     - M9 strap, 5.4 um
     - 65 uA per um
     - 0.2
   * - total
     -
     -
     - 3.9 (0.56%)

Two cases need more than the even spread:

* A single cell on a rail midway between two M5 straps sees 38 ohm at the
  5.4 um pitch, so 100 uA drops 3.8 mV there, and twice that at a 10.8 um pitch.
  This is why the M5 pitch is 5.4 um. Before the clock tree is built, each clock
  gate drives its whole gated clock net and draws up to 0.3 mA, which makes the
  gates the worst points in the results below.
* An SRAM's 5.5 mA rises through its own 8 M5 straps per net to the three VDD
  M8 straps above it (24 stacks at 0.23 mA each). The longest M5 run is the
  9 um from the north core edge to the top VDD M8 strap over a north SRAM,
  which drops 3.1 mV. The stacks add 0.8 mV, and with the M8 run to the
  nearest M9 strap we expect about 5 mV on VDD. VSS has four M8 straps over
  the north SRAMs and a shorter end run. The earlier grid took the SRAM current sideways along M6 for
  6 to 15 um to the nearest core M5 strap, and dropped 29 mV.

Measured drop
~~~~~~~~~~~~~

Each run places one synthesized netlist with the flow from the floorplan, then
runs the drop analysis on the placed design with the settings below. Every net
is fed over its M9 pins unless a feed pitch is given, and the supply is 0.7 V.
The 99th percentile is taken over all supply pins on VDD (56,113 in the runs
with full stacks, 52,885 in the rows8 runs, which place a later netlist).

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Settings
     - Power (mW)
     - VDD worst (mV)
     - VSS worst (mV)
     - Worst SRAM, VDD (mV)
     - 99th percentile (mV)
   * - before-0.35
     - earlier grid
     - ACTIVITY=0.35
     - 60.8
     - 29.5 (4.21%)
     - 29.6 (4.23%)
     - 29.5
     - 15.2
   * - drop-0.20
     - full stacks
     - ACTIVITY=0.2
     - 47.2
     - 16.1 (2.30%)
     - 16.8 (2.39%)
     - 5.2
     - 2.8
   * - drop-0.35
     - full stacks
     - ACTIVITY=0.35
     - 60.8
     - 16.7 (2.39%)
     - 17.7 (2.53%)
     - 5.2
     - 4.1
   * - drop-gates
     - full stacks
     - ACTIVITY=0.35 GATE_POWER=2e-5
     - 60.8
     - 8.4 (1.20%)
     - 4.6 (0.66%)
     - 5.2
     - 4.1
   * - rows8-0.20
     - this grid
     - ACTIVITY=0.2
     - 45.0
     - 13.7 (1.96%)
     - 14.0 (2.00%)
     - 4.9
     - 3.4
   * - rows8-0.35
     - this grid
     - ACTIVITY=0.35
     - 57.7
     - 14.4 (2.06%)
     - 14.8 (2.12%)
     - 4.9
     - 5.0
   * - rows8-gates
     - this grid
     - ACTIVITY=0.35 GATE_POWER=2e-5
     - 57.7
     - 7.7 (1.11%)
     - 9.0 (1.29%)
     - 4.9
     - 5.0

The earlier grid had the M5 straps at 10.8 um, SRAM straps at 2.16 um that
reached M8 only through M6, and a 2 um SRAM grid halo. The full-stack runs had
this grid with a full via stack at each M5 and M8 crossing, which broke the
deck's rules (see Layers). In every run without GATE_POWER the worst point on
both nets is the clock gate ``u_iter1.u_tap_line.u_gate.u_icg``. In
drop-gates and rows8-gates every clock gate is held to 20 uW, about what a
gate that drives the first buffers of a tree draws. The worst VDD pin is then
an input buffer in the top row (8.4 mV in drop-gates, 7.7 mV in rows8-gates),
which is within the 1.5% target. On VSS the worst pin of rows8-gates is also in
the top row, at 9.0 mV. The 8-row stacks leave the SRAMs about where they were
(4.9 mV on VDD and 6.1 mV on VSS in rows8-0.35), but the netlists differ, so
the two sets of runs compare only roughly.

Feed from the parent
~~~~~~~~~~~~~~~~~~~~

Sign-off feeds each M9 strap over its full length. The parent must reach every
M9 strap at points no more than 26 um apart to keep the budget. The runs below
feed each strap only at evenly spaced points that include both ends
(FEED_PITCH, with ACTIVITY=0.35).

.. list-table::
   :header-rows: 1

   * - Run
     - Points on a strap
     - VDD worst (mV)
     - VSS worst (mV)
     - Worst SRAM, VDD (mV)
     - 99th percentile (mV)
   * - feed-26 (FEED_PITCH=26)
     - 5, 25.5 um apart
     - 17.6 (2.51%)
     - 18.6 (2.66%)
     - 7.0
     - 5.2
   * - feed-26-gates (and GATE_POWER=2e-5)
     - 5, 25.5 um apart
     - 9.6 (1.37%)
     - 5.4 (0.78%)
     - 7.0
     - 5.2
   * - feed-52 (FEED_PITCH=52)
     - 3, 51 um apart
     - 19.8 (2.83%)
     - 20.6 (2.95%)
     - 8.9
     - 7.4
   * - feed-ends (FEED_PITCH=200)
     - 2, at the ends
     - 31.1 (4.45%)
     - 30.9 (4.41%)
     - 15.2
     - 18.4

These runs had full stacks. At 31 taps, with the 8-row stacks and the 1.6:1
die, feed-26-gates was run again on the placement of run P4 (59.4 mW): with 5
points 25.2 um apart on each of the 15 straps of a net, VDD dropped 9.7 mV
(1.38%), VSS 12.2 mV (1.74%), the worst SRAM 6.6 mV on VDD and 8.9 mV on VSS,
and the 99th percentile was 6.1 mV on VDD.
A parent that feeds the straps only at the block's north and south edges
breaks the limit, because each M9 strap then carries 5.4 mA over half the
block height.

Cost
~~~~

The grid does not change placement. The flow from the floorplan gave the same
figures with the earlier grid and with this one (56.0% utilization, worst
setup slack -126.87 ps, total negative slack -2898.59 ps). The M5 straps
take about 7% of the M5 tracks in the core, and the SRAM straps about a third
of the M5 tracks over each SRAM.

Open points
~~~~~~~~~~~

* Sign-off's drop check runs at the workload's power on the routed design. It
  has not been run, since neither exists yet.
* The figures above are before the clock tree. The clock gates should stop
  being the worst points once the tree is built, and the buffers of the tree
  then add to the even spread.
* Current density is not judged, because ASAP7 states no limits.
