Integration notes
=================

Belluno-CFR is placed once per antenna path, eight times on the radio-unit
ASIC, between the carrier combiner on its west side and digital predistortion
on its east side. This page says what the chip integration team needs to
connect it, program it and close timing around it. Ports and registers are
listed in :doc:`interface`.

Latency and throughput
----------------------

The block takes one sample every 8 cycles of ``clk`` and gives every accepted
sample back exactly ``L = 66 + 8 * TAPS`` cycles later, 314 cycles at the
built length of 31 taps (279.1 ns at 889 ps). The testbench measures both on every sample
of every run and prints ``FIGURE cycles_per_sample 8.00`` and ``FIGURE
latency_cycles 314``, which the sign-off command records as
``bench_cycles_per_sample`` and ``bench_latency_cycles`` (run F5 in
``runs/``). :doc:`stage_timing` gives the worst setup slack of each pipeline
stage on the routed design, which the table below sums up by unit at SS.

.. list-table::
   :header-rows: 1

   * - Unit, both iterations
     - Register stages
     - Least slack (ps)
     - Most slack (ps)
   * - Clipper
     - 20
     - +28.2 (rotation, stage 15)
     - +233.6 (fold)
   * - Filter: pre-add, coefficient, multiply, accumulate, MAC sum, output
     - 6
     - +33.8 (accumulate)
     - +702.8 (output register)
   * - Subtractor
     - 3
     - +34.4 (carrier sum)
     - +147.6 (rounding)

The clipper's CORDIC stages limit the clock.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz (889 ps) and ``hclk`` at 250 MHz (4 ns). The two are
asynchronous. Inside the block they meet only in the coefficient SRAMs (written
on ``hclk``, read on ``clk``), in the settings handshake and in two status
synchronizers. In scan shift both clocks run at 10 ns with ``scan_en`` and
``test_mode`` high, and both must be low in functional use.

``rst_n`` may be asserted at any time, asynchronously. It is released inside
the block through a reset synchronizer, and the block needs ``hclk`` running to
become ready after it, because the compute side reloads its settings from the
fabric side. ``hresetn`` must be asserted and released in step with ``hclk``,
as AHB-Lite requires. Either reset can be applied alone, and the specification
(section Resets) states what each does. ``hclk`` may be stopped while the
AHB-Lite bus is idle and ``STATUS.busy`` reads 0. A compute reset then
completes only once ``hclk`` runs again.

Power
-----

The supply enters from above on the block's M9 straps, which run north-south
at a pitch of 10.8 um and are the block's supply pins, 15 for ``VDD`` and 15
for ``VSS``. The parent grid must reach every M9 strap at least every 26 um
along its length. The sign-off drop of 1.22% (8.5 mV at 32.8 mW on the
workload) assumes each strap held at the supply over its whole length. With 5
feed points 25.2 um apart on each strap, the placed 31-tap design dropped
1.38% on ``VDD`` and 1.74% on ``VSS`` at 59.4 mW, and feeding the straps only
at their ends gave 4.5% on an earlier netlist. The derivation is in
:doc:`power`.

Port timing
-----------

The budgets below count from the mean clock arrival at the block's registers,
so the block's clock insertion delay must be allowed for at the top. On the
signed-off layout (run F5) the mean arrivals from the clock pins are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion at SS (ps)
     - Insertion at FF (ps)
     - Skew at SS (ps)
   * - ``clk``
     - 9,922
     - 196.0
     - 125.1
     - 21.7
   * - ``hclk``
     - 150
     - 120.4
     - 78.3
     - 2.7

The port registers sit within 10.1 ps of the mean at SS. The SRAMs and clock
gates are left out of these figures.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
   * - ``s_axis_*`` in, ``m_axis_*`` out
     - 40% of ``clk`` (355 ps)
   * - ``obs_in_*`` in, ``obs_out_*`` out
     - 50% of ``clk`` (445 ps)
   * - AHB-Lite
     - 2.0 ns of ``hclk``
   * - all other ports, and every port in scan shift
     - 50% of the port's clock

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_L`` and every output
to drive 5 fF.

The observation bus enters on the north edge and leaves on the south edge of
the block, in a band about 30 um wide at the middle of those edges. It passes
through with exactly two registers, so the predistortion adaptation engine
sees its capture bus delayed by 2 cycles of ``clk``.

Test
----

The block is fully scanned with eight chains of ``SDFHx1`` flops, one
``scan_in`` and one ``scan_out`` bit each. The flop has only an inverted
output, so the data inverts at every stage of a chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in``, ``scan_out`` bit
     - Clock
     - Flops
   * - 0
     - 0
     - ``hclk``
     - 150
   * - 1 to 4, 6, 7
     - 1 to 4, 6, 7
     - ``clk``
     - 1,417 each
   * - 5
     - 5
     - ``clk``
     - 1,418

In shift, ``test_mode`` and ``scan_en`` are high and both clocks run at 10 ns,
which the mode's SDC (``belluno_cfr_shift.sdc``) constrains. For capture,
``scan_en`` falls and ``test_mode`` stays high. ``scan_en`` also opens every clock gate
through its test enable, so the gated registers shift. ``test_mode`` bypasses
the reset synchronizer, so the tester drives the internal reset straight from
``rst_n``. The two flops of the reset synchronizer are the only ones off the
chains. Both pins
must be low in functional use. Both resets, ``rst_n`` and ``hresetn``, must
follow a scan shift before functional use: chain 0 holds the whole ``hclk``
domain, which only ``hresetn`` resets.

Programming
-----------

After power-up, with both resets applied and released, the block passes
samples through unchanged with latency ``L`` (314 cycles at 31 taps) once
``STATUS.ready`` reads 1. A typical sequence to start clipping is:

1. Write the coefficients of each filter into an idle profile (for example
   profile 1) through the coefficient space.
2. Write ``THRESH1``, ``THRESH2`` and ``PROFILE``.
3. Write 1 to ``COMMIT``, and poll ``STATUS`` until ``busy`` reads 0.

To change profiles while traffic runs, fill a profile that no filter uses,
select it and commit. The old profile may be rewritten once ``busy`` reads 0.
Writing the profile that a filter is reading gives that filter unspecified
coefficients.

The input stream must keep to one sample every 8 cycles within a burst. Slots
may be left empty. A sample off that grid while others are in flight is
dropped and sets ``STATUS.grid_error``, which software clears by a commit with
``COMMIT`` bit 1 set. Between bursts the block re-aligns to the first sample
once it is empty.

Release 1.1
-----------

Release 1.1 adds the clip counters, made as an ECO on the final layout of
1.0. The ports, pins, outline and placement of every 1.0 cell are unchanged,
so 1.1 drops into the same place at the top. What changes for integration is
below. The figures come from run F6.

``CLIP_COUNT`` (0x028, read-only) holds the clipped samples of iteration 1 in
bits 15:0 and of iteration 2 in bits 31:16, each saturating at 65,535. Every
transfer of a set loads it with the clips under the set that the transfer
replaced, so software reads it after a commit, once ``STATUS.busy`` reads 0.
0x028 was an ERROR address in 1.0. The first ERROR address is now 0x02C, and a
write to 0x028 gets the ERROR response.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Scan chain 0 (``hclk``)
     - 150 flops
     - 182 flops
   * - Scan chains 1, 2, 3, 5 (``clk``)
     - 1,417, 1,417, 1,417, 1,418
     - 1,427 each
   * - Scan chains 4, 6, 7 (``clk``)
     - 1,417 each
     - 1,426 each
   * - ``clk`` insertion at SS and FF, skew at SS (ps)
     - 196.0, 125.1, 21.7
     - 196.3, 125.3, 21.7
   * - ``hclk`` insertion at SS and FF, skew at SS (ps)
     - 120.4, 78.3, 2.7
     - 123.0, 80.0, 8.1
   * - Port registers' offset from the mean arrival, ``clk`` at SS (ps)
     - 10.1
     - 10.6
   * - Setup, func, SS, and hold, func, FF (ps)
     - +31.8, +9.8
     - +31.8, +7.7
   * - Setup, shift, SS (ns)
     - +4.42
     - +4.36
   * - Power on the workload, and static drop
     - 32.8 mW, 1.22%
     - 33.0 mW, 1.22%

The scan flops of the counters join the existing chains, so the chains keep
their ports and their order of ``scan_in`` and ``scan_out``, and chains 1 to
7 stay within one flop of each other. ``hrdata`` now passes one more gate,
and its 2.0 ns budget is still met. The hold figure is a new scan link at FF
into a running count. The clip counters reach the
``hclk`` side as held data on a new crossing, which the sign-off command
checks with the settings handshake's synchronizer as its qualifier.

Release 1.2: the 1.2 GHz speed grade
------------------------------------

Release 1.2 is a speed grade of release 1.1 for ``clk`` at 1.2 GHz
(833 ps). Its function, registers, latency of 314 cycles and rate of one
sample every 8 cycles are 1.1's, and so are its outline, SRAM places, pins
and pin order, which the sign-off command holds against 1.1's final layout.
It drops into the same eight slots at the top. Inside, it is laid out again
from synthesis, so its netlist, clock tree and timing views are its own, and
its delivered layout adds a load repair in the metal layers, which moves one
input pin between two copies of a register (document Release 1.2: the
1.2 GHz speed grade, section Load repair). The figures come from run F7, on
the layout before the repair; run H4 gave the same figures after
it.

At 833 ps the block takes 150 Msps, and the latency is 261.6 ns. The input
stream must still keep to exactly one sample every 8 cycles of ``clk``
within a burst. A source that stays at the 140.625 Msps of 1.1's clock would
present a sample every 8.53 cycles, so samples would fall off the grid, be
dropped and set ``STATUS.grid_error``.

.. list-table:: Port budgets of the grade, in ps (outside the block / inside)
   :header-rows: 1

   * - Ports
     - 1.1 at 889 ps
     - 1.2 at 833 ps
   * - ``s_axis_*`` in, ``m_axis_*`` out
     - 355.6 / 533.4
     - 355.6 / 477.4
   * - ``obs_in_*`` in, ``obs_out_*`` out
     - 444.5 / 444.5
     - 444.5 / 388.5
   * - scan and test inputs on ``clk``, in functional mode
     - 444.5 / 444.5
     - 416.5 / 416.5
   * - AHB-Lite, ``hresetn``, ``scan_in[0]`` and ``scan_out[0]``
     - 2,000 / 2,000
     - 2,000 / 2,000
   * - every port in scan shift (10 ns)
     - 5,000 / 5,000
     - 5,000 / 5,000

The outside delays of the streams and the observation bus are 1.1's, so the
top keeps the same budget for its wires to the neighbouring blocks. The
block's own share of the period shrinks instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - ``clk`` insertion at SS and FF, skew at SS (ps)
     - 196.3, 125.3, 21.7
     - 192.6, 123.3, 22.5
   * - ``hclk`` insertion at SS and FF, skew at SS (ps)
     - 123.0, 80.0, 8.1
     - 125.8, 79.6, 5.4
   * - Port registers' offset from the mean arrival, ``clk`` at SS (ps)
     - 10.6
     - 10.6
   * - Scan chain 0 (``hclk``)
     - 182 flops
     - 182 flops
   * - Scan chains 1 to 7 (``clk``)
     - 1,426 to 1,427 flops
     - 1,427 flops in chains 1 to 6, 1,426 in chain 7
   * - Setup, func, SS, and hold, func, FF (ps)
     - +31.8, +7.7
     - +30.6, +11.6
   * - Setup, shift, SS (ns)
     - +4.36
     - +4.44
   * - Power on the workload, and static drop
     - 33.0 mW, 1.22%
     - 35.0 mW, 1.38%

The clock insertion differs from 1.1's by a few ps, so a top that was
balanced to 1.1 must be timed again with the grade's Liberty views. The
power feed is 1.1's: the same M9 straps, with the same rule that the parent
grid reaches each of them at least every 26 um. The register map, the
programming sequence and the test procedure are 1.1's.

The grade's views have the names of 1.0's and lie in
``build/grade_1200/load_fix/views``, with the GDS in
``build/grade_1200/load_fix/final/belluno_cfr.gds`` (``make
grade-handoff``). Their timing models and SDC carry the grade's period and
budgets.

Release 1.3: spare cells, the tape-out base at 1.125 GHz
--------------------------------------------------------

Release 1.3 is release 1.1 with 1,149 spare cells added in free sites of its
final layout. It is the block's tape-out base at 1.125 GHz. Its footprint,
pins, pin order, SRAM places, cells and their places, clock trees, netlist
function and wires are 1.1's, which the sign-off command holds against
1.1's final layout, so it drops into the same eight slots. Only the
spares, their 81 tie cells and the 81 tie nets are new. Slack is 1.1's to
within 0.01 ps, power to within 0.01 mW and the drop to within 0.01 points
(run T3), and the views are written again from the spared layout.

The spares stand in 81 clusters on a staggered grid, rows 13 um apart and
clusters 21 um apart in a row, so that every placed cell lies within 15 um
of a cluster that holds every kind. A cluster holds INVx1, BUFx2, NAND2x1,
NOR2x1, AOI22x1, AND2x2 and OR2x2 in LVT, XOR2x1, AOI21x1 and OAI21x1 in
SLVT, two SDFHx1 scan flops, an ICGx1 clock gate and the TIELOx1 that holds
every input of the cluster low. The three clusters over the AHB-Lite slave,
the settings transfer's fabric side and the clip counters hold two more
flops, a NAND2, an AOI22 and an inverter. The spares are named
``spare_cNN_<kind>_<copy>``, the tie cells ``spare_cNN_tie`` and the tie
nets ``spare_cNN_low``, and ``make spare-report`` lists every cluster with
its place and contents. The plan and its review are in :doc:`spare_cells`.

The spare outputs are open, and the flops and the clock gate are on no clock
tree and in no scan chain, so the top sees no change in its tests or its
clock balance. A later fix in the metal layers alone changes wires and vias
on M1 to M7, keeps every cell and fill cell in place, and hangs a spare flop
that it uses on a leaf of the ``clk`` or ``hclk`` tree and in the chain of
that clock. Such a fix changes the block's Liberty views and its scan chain
table, which the top must then take again.

The views of release 1.3 (``make spare-handoff``) have 1.0's names and lie
in ``build/spare/views``, with the GDS in ``build/spare/final/belluno_cfr.gds``
and the netlist with the spares in ``build/spare/final/belluno_cfr.v``.

Release 1.4: metal revision 1
-----------------------------

Release 1.4 is metal revision 1 of the tape-out base: release 1.3 with a fix
made in the metal layers alone. Its footprint, pins, pin order, base layers
(every cell and fill cell in its place), clock trees and power straps on M8
and M9 are 1.3's, which the sign-off command holds against 1.3's final
layout, so it drops into the same slots and needs new masks for the
layers M2 to M7 and V1 to V6 alone. Six
spare gates of 1.3 are wired into the AHB-Lite slave and 17 nets are
rerouted (document Release 1.4: metal revision 1).

For software, two things change:

* Every word-sized, aligned read completes with OKAY. A read of 0x02C to 0xFFF
  or of the coefficient space 0x1000 to 0x1FFF returns 0 and changes nothing,
  so a register dump of the whole window runs through. Writes there, writes
  to read-only registers and transfers that are not word-sized and aligned
  still get the two-cycle ERROR.
* ``CONFIG`` bits 11:8 hold the metal revision: 0 on releases 1.0 to 1.3 and
  the 1.2 GHz grade, 1 on release 1.4. ``CONFIG`` reads 0x0000011F.

The 1.2 GHz grade has neither the fix nor spares.

The mask list of release 1.4 comes from a layer-by-layer comparison of 1.3's
and 1.4's GDS files, flattened from the top cell (``make mrev-masks``, run
R1 at 6d7dba8, repeated by run F9 at fd28d9a). Twelve masks change: M2 to M7 and the vias V1 to V6. Every other layer
is equal, M1, V0, V7, V8, M8 and M9 and all the base layers among them (well,
fin, gate, active, the select and Vt layers, the local interconnect and the
cell boundary). M1 is unchanged because the new vias to the cells' pins land
inside the pins' M1 shapes.

The views of release 1.4 (``make mrev-handoff``) have 1.0's names and lie in
``build/mrev/views``, with the GDS in ``build/mrev/final/belluno_cfr.gds``
and the netlist in ``build/mrev/final/belluno_cfr.v``. The Liberty views,
SPEF and netlist are written again from the fixed layout, and the top must
take them again. The scan chains are 1.1's, since the fix uses no spare
flop.

Release 1.5: the compact derivative
-----------------------------------

Release 1.5 is for a radio-unit die whose slot for each copy is about 12%
smaller. Its function, registers and responses are release 1.4's bit for bit
(``CONFIG`` reads 0x0000011F), and it runs ``clk`` at 889 ps with 1.4's port
budgets, latency (314 cycles) and rate, so software, the testbench and the
top's constraints are the same. The read rule of 1.4 is in its logic, not in
spares, and its equivalence with the 1.4 RTL is proved for every netlist
(document Release 1.5: the compact derivative).

Only the footprint changes. The die is 159.84 x 99.90 um (15,968.0 um2, 1.6:1)
against 170.64 x 106.65 um, with the same 2.16 um core margin. The figures
of this section come from run D3 at 1909eb5, which run F10 repeated at
4517df4, and the 1.4 spans from run F9. Each edge
carries the same pins in the same order as 1.4, on the same layers and at the
same pitch, placed from the smaller die:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span in 1.5 (um)
     - Span in 1.4 (um)
   * - ``s_axis_*`` (33)
     - west, M4 and M6 at 0.384 um
     - y 43.8 to 56.1
     - y 47.2 to 59.5
   * - AHB-Lite (87)
     - west, north of the stream
     - y 57.6 to 90.6
     - y 61.0 to 94.1
   * - Clocks, resets and test (22)
     - west, south of the stream
     - y 34.2 to 42.3
     - y 37.6 to 45.7
   * - ``m_axis_*`` (33)
     - east
     - y 43.8 to 56.1
     - y 47.2 to 59.5
   * - ``obs_in_*`` (257)
     - north, M5 and M7 at 0.112 um
     - x 65.6 to 94.2
     - x 71.0 to 99.7
   * - ``obs_out_*`` (257)
     - south
     - x 65.6 to 94.2
     - x 71.0 to 99.7

The derivative is its own tape-out base: it carries 1,260 spare cells and 80
tie cells in 80 clusters by the recipe of release 1.3, with three of every
logic kind in the clusters over the AHB-Lite slave, so a metal fix of revision
1's size still leaves a full set of every kind within 15 um of every slave
cell. A metal fix of either part takes the next metal revision of one sequence
over both parts, 2 for the first.

The views of release 1.5 (``make compact-handoff``) have 1.0's names and lie
in ``build/compact/spare/views``, with the GDS in
``build/compact/spare/final/belluno_cfr.gds`` and the netlist in
``build/compact/spare/final/belluno_cfr.v``. The scan chains are its own
(``build/compact/clone/chains.txt``), eight as in the block: chain 0 on
``hclk``, chains 1 to 7 on ``clk`` within one flop of each other.

Release 1.6: the compact derivative at lower power
--------------------------------------------------

Release 1.6 drops into release 1.5's slot. Its outline (159.84 x 99.90 um),
ports, pin shapes, pin places and pin order are 1.5's, held by the sign-off
command's ``frozen`` check against 1.5's final DEF, and its function,
registers, latency (314 cycles), rate and port budgets are 1.4's and 1.5's
bit for bit (``CONFIG`` reads 0x0000011F). The top's floorplan, constraints,
software and testbench stay as they are for 1.5. The figures of this section
come from run L3 at the code of 0566249 (document Release 1.6: the compact
derivative at lower power); run F12, one ``make signoff`` call at defb468,
rebuilt the same final DEF and repeated them.

Inside, the filter banks' product registers sit behind clock gates, so the
block draws less on the workload:

.. list-table::
   :header-rows: 1

   * - Power on the workload (typical corner, 889 ps)
     - 1.5
     - 1.6
   * - Per copy
     - 32.58 mW
     - 29.54 mW
   * - Per die, eight copies
     - 260.6 mW
     - 236.3 mW
   * - Per copy, without the four SRAMs
     - 16.94 mW
     - 13.91 mW
   * - Current per copy from the 0.7 V supply
     - 46.5 mA
     - 42.2 mA

The feed is 1.5's: ``VDD`` and ``VSS`` on 14 M9 straps each, which the parent
grid must reach along their length as for the block. The sign-off drop is
1.05% (7.36 mV at 29.54 mW), against 1.06% in 1.5. The saving depends on the
traffic: a product register loads only while its operand, the clipping noise
in the tap line, is nonzero and in the cycle after, which was 9.7% of cycles
on the workload. A signal that clips far more often draws more, up to about
1.5's power when every operand is nonzero.

Both resets, ``rst_n`` and ``hresetn``, must follow a scan shift before
functional use, as for every release. In 1.6 a product register that the
shift left with a value also keeps it until its operand is next nonzero or
the compute reset loads it. 1.6 is its own tape-out base with 82 spare
clusters by 1.5's recipe (two more where 1.5's grid left a gap in this placement), and its metal
fixes take the one sequence of metal revisions over all parts. Its scan
chains are its own, so 1.5's scan patterns do not apply to it.

The views of release 1.6 (``make compact-lp-handoff``) have 1.0's names and
lie in ``build/compact_lp/spare/views``, with the GDS in
``build/compact_lp/spare/final/belluno_cfr.gds`` and the netlist in
``build/compact_lp/spare/final/belluno_cfr.v``.

Hand-off views
--------------

The Makefile builds the views below from a clean checkout (``make handoff``).
All lie in ``build/views`` but the GDS, which is ``build/final/belluno_cfr.gds``.
The views of release 1.1 (``make eco-handoff``) have the same names and lie
in ``build/clip_eco/views``, with the GDS in
``build/clip_eco/final/belluno_cfr.gds``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``belluno_cfr.gds``
     - the layout, with the four SRAMs as empty black boxes
   * - ``belluno_cfr.lef``
     - the abstract: die outline, signal pins on the edges that the
       specification gives (section Floorplan), M1 to M7 obstructed over the
       whole block, and ``VDD`` and ``VSS`` on the M9 straps
   * - ``belluno_cfr.v``
     - the scan-inserted netlist, without fill and tap cells
   * - ``belluno_cfr_ss.lib``, ``belluno_cfr_ff.lib``
     - timing models at SS and FF, from the functional constraints
   * - ``belluno_cfr_ss.spef``, ``belluno_cfr_ff.spef``
     - parasitics of the final layout, the same for both corners because the
       platform has one set of extraction rules
   * - ``belluno_cfr_func.sdc``, ``belluno_cfr_shift.sdc``
     - the constraints of modes func and shift as the final timing reads them,
       with the port budgets counted from the clock tree's mean arrival

The Liberty views are written one corner to a session, from the SDC
without its driving cells, so that neither the slow corner's delays nor the
port drivers leak into the fast view. The layout that passed sign-off (run F5
in ``runs/``) is the one these targets rebuild. The latency measured by the
testbench is 314 cycles at 31 taps.

``make check_views`` reads the views back the way we expect the integration
team to, in OpenROAD and KLayout rather than in the router that wrote them. It
loads the LEF with both Liberty models under a small top, links the netlist
with the SPEF and both SDCs at both corners, and opens the GDS. It fails when
the netlist ports, the Liberty pins and the LEF pins differ in name or
direction, when the GDS top cell is not the size of the LEF, when a pin group
leaves its edge, when M1 to M7 are not closed or the supply pins are off M9,
when the fast model's clock-to-output is not below the slow one's, and on every
timer warning other than those about the platform's own libraries. It prints
the setup arc of ``s_axis_tdata[0]`` and the clock-to-output arc of
``m_axis_tdata[0]`` from both models side by side, and the worst slack of each
mode at each corner, which it reports without judging.
``make check_views_bad`` removes one pin from a copy of the LEF and expects the
check to fail.

Load one corner's Liberty model in a timing session. With both models loaded
in one OpenROAD session, the fast corner's clock-to-output of
``m_axis_tdata[0]`` read 4.3 ps where the fast model alone gives 63.3 ps,
because the session took the slow model's clock insertion off the fast arc.
That hides hold misses at the top.

Open items
----------

The ``fakeregfile_128x64`` SRAMs have a typical timing view only. Paths to and
from them are timed with that view at every corner, with the SRAM's delays
derated by 10% early and late, so their slack is an estimate. The worst such path, into the coefficient registers, has
the margin given in :doc:`stage_timing`. The sign-off command says so in its
slack check. The SRAMs' power comes from the same view, so power and drop are
estimates too.

At 833 ps the two synchronizers on ``clk`` (the settings request and the
reset) keep about 56 ps less resolution time than at 889 ps (+685.0 ps and
+706.8 ps at SS on the grade's first layout, run H1). Transistor-level runs
of their first flops at SS (run M1) give the request synchronizer a time
constant of 12.2 ps and an MTBF of about 10^11.8 years at 833 ps, for a
request that changes at most once every 8 ``hclk`` cycles. The reset
synchronizer's first flop gives a time constant of 14.3 ps and an MTBF of
about 10^16.0 years at 833 ps, for at most one release of ``rst_n`` a
second (run M2). Both figures are estimates from the cell netlists without
wire resistance.
The 1.2 GHz grade of release 1.2 has no spare cells and not the fix of
release 1.4, so a late fix of the grade needs new masks for its cell layers.

After release 1.4, clusters 45 and 55 by the AHB-Lite slave have no unused
NAND2, NOR2 or OR2 left, so some cells there are up to 22.44 um from a
cluster with every kind unused (document Release 1.4: metal revision 1,
section Results).

Nothing else is open. The sign-off command passed every check for all five
releases, and none of its checks is pending.
