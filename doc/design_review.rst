Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it and worked concrete cases through it. A
second review of the plan later added the cases S1 to S5. The table keeps
each fault that was shown with a failing case, what the plan does about it,
and the testbench run (``+test=NAME``) or layout run that covers it. The runs
are described in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - Clock gates enabled by one slot strobe move a sample one clipper stage
       per slot, so the clipper takes 160 cycles and the block about 592.
     - high
     - Each gated register loads on the strobe that travels with its own
       data, so the clipper advances one stage per cycle.
     - ``workload`` (latency of every sample, ``FIGURE latency_cycles``)
   * - R2
     - The coefficient read takes two cycles, so an address of
       {profile, phase} pairs the wrong taps and coefficients, and a profile
       switch at the slot boundary mixes two profiles in one output.
     - high
     - The read address runs two cycles ahead of the pre-add, and the address
       register takes the profile select with phase 0 of each window.
     - ``profile`` (switch in mid-traffic, every output equal to the old or
       the new profile's, one switch; impulse with distinct coefficients)
   * - R3
     - At 31 taps the centre tap pairs with itself, and a plain pre-add gives
       ``2 a15 x15``.
     - high
     - The centre pair passes its sample once, with a zero difference, and
       ``b`` of the centre coefficient is ignored.
     - ``profile`` (impulse response with distinct coefficients at the built
       length of 31 taps, ``b`` of the centre coefficient set); the model's
       unit tests at 31, 23 and 15 taps
   * - R4
     - The vectoring output is ``K r``, so ``|x| = 0.5`` clips against
       ``T = 0.7``.
     - medium
     - ``K r`` is compared with ``K T``, computed when a set is committed,
       and the excess is corrected by ``1/K^2`` after the rotation.
     - ``threshold`` (magnitudes just below and above each threshold)
   * - R5
     - Sixteen micro-rotations converge only within about 100 degrees, so
       (-0.5, 0.1) escapes the clip.
     - medium
     - Samples with negative I are folded into the right half-plane and the
       noise is negated again at the end.
     - ``threshold`` (phase sweep over four quadrants)
   * - R6
     - A valid off the grid restarts the slot timer while samples are in
       flight and shifts them by up to 7 cycles.
     - high
     - The grid re-aligns only when the block is empty. An off-grid valid
       with samples in flight is dropped and sets ``grid_error``.
     - ``grid`` (pause and resume off the grid in mid-traffic)
   * - R7
     - A transfer in the first cycle after ``hresetn`` rises is lost while a
       reset synchronizer still holds the slave.
     - high
     - The fabric domain takes ``hresetn`` directly as a synchronous reset.
     - ``ahb`` and ``fabric_reset`` (a write and a read in the first cycle
       after the reset)
   * - R8
     - After a compute reset the first samples are processed with the
       default settings while the reload crosses the clocks.
     - medium
     - The input accepts no valid until the compute side has taken the
       reloaded set, within a stated bound.
     - ``compute_reset``
   * - R9
     - After a fabric reset alone, software reads profile 0 while the filters
       still run another, and rewriting that "idle" profile corrupts the
       output.
     - medium
     - After a fabric reset the fabric side commits its staging registers,
       which hold the defaults, once by itself.
     - ``fabric_reset`` (the output becomes the input within the stated time)
   * - R10
     - Synchronous resets never reach gated registers, so old samples come out
       as valid after a short reset.
     - medium
     - The internal reset is OR-ed into every clock gate's enable.
     - ``compute_reset`` (a one-cycle and a long reset in mid-traffic)
   * - R11
     - Port registers on gated branches break the sign-off rule on port
       register skew.
     - medium
     - Port registers stay on ungated branches.
     - Run F1: the sign-off clocks check passed in both modes, with the port
       registers within 11 ps of the mean arrival
   * - R12
     - The locked cell figure is twice the estimate, so synthesis might reach
       150,000 cells.
     - high as reported
     - Not adopted. The figure is a ceiling on synthesis variation. The size
       is set by ``TAPS``, chosen from the first synthesis.
     - Run records S1, S2 and S3 in ``runs/``: 31 taps come nearest 50,000 cells in S3
   * - R13
     - A 16 x 13 multiply with its final add is about 60 ps short at SS in
       LVT.
     - medium
     - The product stays in carry-save form across its register and the final
       add merges into the accumulate stage.
     - Run F1: the accumulate stage ends with +25 ps at SS after routing
       (the stage timing table)
   * - R14
     - Scan flops left out of the sizing put the 54% outline near 58%.
     - medium
     - The outline is sized from the first synthesis with its flops counted as
       scan flops.
     - The floorplan check on the placed, scan-inserted design: outline at
       54.0% (runs P3 and F1)
   * - R15
     - The SRAM's power would be counted twice if 1.5 mW were added to its
       Liberty figure.
     - medium
     - No macro power is added. The drop analysis takes the Liberty figure,
       which is above the 1.5 mW that the requirements assume.
     - Run F1: 31.5 mW on the workload, 15.5 mW of it in the four SRAMs from
       their Liberty view, and a drop of 1.11%
   * - S1
     - Tap and delay lines clocked only by valid stop in empty slots, so later
       samples meet the wrong noise, and samples left in the delay line come
       out with the next burst.
     - high
     - Every once-a-slot register loads on the slot strobe, which runs every 8
       cycles with or without a sample, and an empty slot carries a zero
       sample.
     - ``grid`` (single slots left out, and a stream that stops and restarts)
   * - S2
     - Iteration 2's timer, aligned only while the whole block is empty, keeps
       its old phase after the input phase changes between bursts.
     - high
     - No unit keeps a timer of its own. The strobe travels with the data, so
       iteration 2 follows a re-alignment once the new strobes reach it.
     - ``grid`` (restart at another phase after the block empties)
   * - S3
     - ``rst_n`` asserted just before a clock edge reaches synchronous resets
       and clock-gate enables inside their setup window.
     - medium
     - Two plain flops after the reset synchronizer drive every synchronous
       reset and gate enable, so both edges are synchronous.
     - ``compute_reset``; run F1's crossings check, and the cloning stage,
       which keeps the reset pipeline's first flop single
   * - S4
     - A commit made while another is in flight has no defined outcome, and
       software cannot tell when a deselected profile is idle.
     - medium
     - A commit during a transfer is remembered and sent from the staging
       registers once the handshake is idle. ``STATUS.busy`` stays high until
       both iterations use the set.
     - ``settings``
   * - S5
     - A fabric reset during a transfer changes the committed set while the
       compute side takes it, which can select a profile nobody chose.
     - medium
     - The committed set has no reset. The automatic commit after a fabric
       reset waits until any earlier request must have been taken.
     - ``fabric_reset`` (reset during a transfer)

A later review of the closed 23-tap design added T1 to T4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - T1
     - The filter length was chosen on cell counts from before the accumulate
       stage was shortened. The same RTL gives 48,069 cells at 23 taps and
       49,868 at 31, so 31 is nearest 50,000, and the centre tap of R3 was
       tested only in the model.
     - medium
     - ``TAPS`` is 31, chosen again from a synthesis of the frozen RTL at 31,
       29, 25 and 23 taps.
     - Run S3 in ``runs/``; every testbench run at 31 taps, ``FIGURE taps
       31`` and ``FIGURE latency_cycles 314``; ``profile`` (centre-tap
       impulse on the RTL)
   * - T2
     - The core was 1.6:1 and the margin was added around it, so the die
       that integration sees was 1.567:1.
     - low
     - The die is derived at 1.6:1 and the core inside it at 54% (specification,
       Floorplan).
     - Floorplan and scan check (die aspect within 0.5%, start within 53.8% to
       54.2%), and its bad case with a 1.589:1 die
   * - T3
     - The equivalence check of the netlist after register cloning against
       the RTL ends undecided.
     - medium
     - The cloned netlist is proved against the placed netlist, which is
       proved against the RTL. Every copy is paired with its original, the
       netlist with the copies merged back is proved equal to the placed one,
       and a second step proves that every copy loads what its original
       loads.
     - ``make equiv-clone`` in CI and in ``make signoff`` (618 copies of 508
       registers in run F4's build, 19 s); it failed on a copy with its data
       input moved, and on a gate changed outside the copies
   * - T4
     - The mutant that loads the compute-side settings in every cycle
       survives, although it moves the cycle in which a committed set takes
       effect, which the specification fixes at the take.
     - medium
     - The testbench plans a commit whose take falls in a known cycle, from
       the clock edges it drives and the steps of the settings transfer, and
       compares every output with the model, in which the new threshold
       applies from the first sample compared after the take. The other
       survivors named with it (an empty slot's zero, clipper stage 20, a tap
       above ``M`` after a reset) change nothing at the ports, as the
       verification plan argues under Mutants.
     - ``settings`` (the planned take, which fails on the mutant with 31
       mismatching outputs); the sign-off mutant check of run F5

The two iterations take a new set in the same cycle, but a sample already in
flight can have met the old set in iteration 1 and meets the new one in
iteration 2. The specification states this, and the testbench does not
compare samples in that window against a single set.

The clip counters of release 1.1 were reviewed before the ECO was made, from
the requirements, the specification's changes and the ECO plan, by a reviewer
who had no part in them. The review worked each case on a simulation of the
patched RTL and on the 1.0 layout, and added C1 to C5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - C1
     - Every copy of ``rst_pipe_q[1]`` drives 23 or 24 loads on the 1.0
       layout, counted through buffers and inverters. The counters read the
       reset at 37 places, so binding them to any copy breaks the 24-load
       limit, and 1.0's nets are dont-touch.
     - medium
     - The ECO adds copies of ``rst_pipe_q[1]`` of its own, fed like the
       others, and splits the counters' reset loads over them by place, at
       most 24 each, with one inverter per copy.
     - Fanout check on the ECO layout (two new copies, worst register at
       24); the clone proof pairs them with their original
   * - C2
     - Stitching each new flop into the nearest chain link puts the counters
       into chains 4 and 6 and leaves the chains 32 flops apart, while the
       scan check allows one.
     - medium
     - The number of new flops for each chain is fixed first, so the chains
       end within one flop of each other, and each group goes in at the
       nearest link of its own chain.
     - Floorplan and scan check and the scan shift on the ECO layout
   * - C3
     - Two commits in consecutive transfers: the old set's count is
       overwritten while ``busy`` is high, so "once ``busy`` reads 0 after a
       commit the register holds the clips under the set before that
       commit" is false for the second commit.
     - medium
     - The interface and the specification limit that rule to a commit made
       while ``busy`` reads 0, and state that the count of the set replaced
       by the first of two overlapping commits is lost.
     - ``clip_count`` (commits in consecutive transfers)
   * - C4
     - ``rst_n`` falling between the acknowledge and the fabric side's copy
       makes the fabric side copy zero cleanly, so "the first read after a
       compute reset returns the value before it" is false. The window opens
       up to three ``clk`` cycles before ``ack`` rises, because the internal
       reset lags ``rst_n``.
     - low
     - The interface row and the specification's window are reworded to
       match.
     - ``clip_count`` (compute reset outside the window); the window itself
       is not simulated
   * - C5
     - The held counts are still for 14 ``clk`` cycles before ``ack``, not
       15.
     - low
     - The specification says 14. The synchronizer adds at least two
       ``hclk`` cycles, so the margin is not affected.
     - Sign-off ``crossings``

A review of release 1.0 as delivered added V1 to V3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - V1
     - The repository as delivered carries no release tag, so nothing in it
       names the commit that was signed off.
     - medium
     - The README keeps a table of releases with each release's commit and
       the run that signed it off.
     - README, section Releases
   * - V2
     - The views read-back gives shift-mode setup as +4,422.9 ps, the flow
       +4,400.8 ps and the sign-off command +4,416.9 ps, and the 22 ps gap is
       unexplained.
     - low
     - The read-back read each SDC before its scenes existed, so the SDC's
       5 fF output loads never reached them (15.5 ps of the gap on the 1.0
       build). It now sets the loads again, and reads +4,408.2 ps against
       the flow's +4,394.3 ps on the same build. The 13.9 ps left come from
       the timers: the router takes the early arrival at the port budget's
       reference pin and credits clock reconvergence (9.1 ps), and adds a
       delay for gate inputs that switch together (3.8 ps).
     - ``make check_views`` on the 1.0 and 1.1 builds
   * - V3
     - The floorplan check reports 57.3% placed utilization and the README
       59.1% after routing, without saying what each measures.
     - low
     - The README names the measure of each utilization figure.
     - README, targets table

The plan of the 1.2 GHz speed grade (:doc:`grade_1200`, section Plan) was
reviewed against the requirements and the specification by a reviewer who
had no part in it, with the first routed layout of the grade (run H1) at
hand for concrete cases. The review added K1 to K10.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - K1
     - The plan keeps the stream and observation budgets as shares of the
       period, so at 833 ps the top gets 333.2 ps and 416.5 ps outside the
       block where 1.1 gave it 355.6 ps and 444.5 ps. That delay is mostly
       top-level wire, which does not speed up with the clock, so 66 stream
       pins lose 21.8 ps and 514 observation pins 28.5 ps at the top.
     - high
     - The grade's constraints keep 1.1's outside delays on both
       interfaces (42.7% and 53.4% of 833 ps, above the specification's
       40% and 50%). The block had 160 ps or more to spare on these paths.
     - Sign-off ``sdc`` and ``slack`` on the grade (run H2 and the
       release run)
   * - K2
     - The grade's ``clk`` insertion differs from 1.1's (187.5 against
       196.3 ps at SS, 119.3 against 125.3 ps at FF), so a top balanced to
       1.1's figures captures inputs 8.8 ps early at SS and sees outputs
       6.0 ps early at FF.
     - low
     - The integration notes give the grade's own insertion, and the top
       is to be timed with the grade's Liberty views.
     - ``clock_tree_report`` on the grade; integration notes, section
       Release 1.2
   * - K3
     - The two ``clk`` synchronizers (settings request and reset) lose 56 ps
       of resolution time, and neither release states a resolution time
       constant or an MTBF. A hold buffer hangs on the first stage of the
       request synchronizer.
     - low
     - No change to the design. The first-to-second stage paths keep
       +685.0 ps (request) and +706.8 ps (reset) at SS on the grade's first
       layout (run H1). Transistor-level runs of the first flops give the
       request synchronizer tau = 12.2 ps and an MTBF of about 10^11.8
       years at 833 ps. The reset flop is timed at the node that drives its
       output, since its output crosses half-way while the master latch is
       still undecided: tau = 14.3 ps and about 10^16.0 years at 833 ps,
       for one release a second.
     - ``make sync_mtbf`` (runs M1 and M2)
   * - K4
     - The plan says LVT gives the flops and clock buffers, but every clock
       buffer is SLVT (BUFx12 and BUFx8) in both releases, and 284 flops and
       clock gates of the grade are SLVT.
     - low
     - The plan is corrected. The share check counts these cells, and the
       grade stays at 15.1%.
     - SLVT share check on the grade
   * - K5
     - The power estimate of 35.5 mW does not follow the plan's own rule,
       which gives 35.2 mW and less, since the ``hclk`` side stays at
       250 MHz. The added SLVT cells leak about 0.01 to 0.04 mW at TT, not a
       few tenths.
     - low
     - The plan's figures are corrected and marked as estimates.
     - Sign-off ``power`` and ``ir`` on the grade
   * - K6
     - The plan's list of stages that set the clock leaves out the compare
       stage (+76.0 and +91.1 ps at 889 ps) and the final subtraction
       (+94.1 and +75.8 ps), which would keep about 20 ps at 833 ps and be
       the next limits.
     - low
     - The plan names both.
     - The grade's stage table
   * - K7
     - The worst hold path at FF ends on an SRAM data pin (``hwdata[22]`` to
       ``wdata_in[54]``, +11.0 ps) and rests on the SRAM's typical-only view,
       but is not marked as an estimate.
     - low
     - The results give the worst hold path through cells alone beside it,
       and mark the SRAM one as an estimate.
     - Sign-off ``slack`` at FF
   * - K8
     - The specification, interface and integration notes give 889 ps
       figures only, the integration notes give the latency as 2.79 us where
       it is 279.1 ns, and nothing says that the grade needs exactly 8
       cycles a sample (150 Msps), so a radio that stays at 140.625 Msps
       would be off the grid.
     - low
     - The integration notes get a section on the grade with its clock,
       budgets, insertion, rate, power and drop, and the latency is
       corrected. The interface and specification name the grade's clock.
     - Integration notes, section Release 1.2
   * - K9
     - The four-state reset check runs its clock at 889 ps whatever the
       build, so the grade's check ran at the wrong period.
     - low
     - The check takes the period as an argument, and the grade runs it at
       0.833 ns.
     - ``check_reset_x`` on the grade (442 cycles at 0.833 ns)
   * - K10
     - The grade's first run had no record, and ``runs/signoff.csv`` had no
       rows for the grade's configuration.
     - low
     - Runs H1 to H3 are recorded, and the grade's figures are recorded
       with the sign-off command.
     - Sign-off ``record`` on the grade

A review of release 1.1 as delivered added W1. The ECO stage stops when 1.0's
database ties another set of ``hrdata`` bits low than the ten that the patch
was synthesized for, and that guard had never been seen to fail. ``make
eco-guard-bad`` now moves ``hrdata[17]`` onto the tie net of ``hrdata[16]``
in a copy of 1.0's final database and runs the ECO stage on it, which stops
with "1.0 ties hrdata bits 16 17 19 20 21 23 26 27 28 29 31 low, and the
patch was synthesized for another set" (run W1).

A review of release 1.2 as delivered added K11.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - K11
     - The grade's load check read the cloning stage's DEF, not the
       delivered one. The repairs after the clock tree, after global routing
       and in the ECO stage may swap pins and clone gates, and in the
       grade's final layout one register copy,
       ``u_iter1.u_clipper.s02_y_q[19]``'s copy 1, drove 25 loads against
       the limit of 24. 1.0's load check read the cloning stage's DEF too,
       and every release's floorplan check read a database before the final
       stage.
     - medium
     - Every check of our own that judges the delivered layout reads its
       final database. A load repair on the grade's final layout moves one
       load of that copy onto the original copy, which holds the same value,
       in the metal layers alone; the copy then drives 24 loads and the
       original 23. The repair has its own sign-off configuration, with the
       layout before it frozen but for two nets.
     - ``make grade-fanout`` on the delivered DEF, and ``make
       grade-fanout-bad``, in which the same check fails on the layout
       before the repair; sign-off of ``belluno_cfr_1200_fix.toml`` and
       ``belluno_cfr_1200.toml`` (runs H4 and F13)

The spare-cell plan of release 1.3 (:doc:`spare_cells`) was reviewed against
the requirements and the specification by a reviewer who had no part in it
and who did not see the layout. The review added S1 to S11. It found no
shared tie that blocks a spare's reuse.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - S1
     - A spare flop with its clock tied low is an unclocked register in
       static timing (``check_setup`` warns on one SDFHx1 in a test), so
       the sign-off ``constrained`` check would fail on 168 spare flops.
     - high as reported
     - Not adopted. The sign-off command reads the tie cell's output as a
       constant, and its ``constrained`` and ``clocks`` checks pass on the
       spared layout with every spare flop and clock gate tied low.
     - Sign-off ``constrained`` and ``clocks`` on 1.3 (runs T2 and T3)
   * - S2
     - An anchor pushed off an SRAM to one side of its keep-out leaves the
       other side far from a full cluster: with an SRAM assumed at
       x = 17 um, a free point beside it is 14.8 um from the nearest anchor
       and about 17.8 um from the far kinds of its cluster.
     - high as reported
     - Not adopted as a change of the grid. The spare report measures the
       reach from every placed cell to the farthest kind of its best full
       cluster, on 1.1's real SRAM places. The worst cell lies just east of
       the north-east corner of ``u_iter1.u_bank1``'s SRAM at 14.88 um,
       within 15 um by 0.12 um, which the README lists as a thin margin.
     - ``make spare-report`` (runs T1 and T3)
   * - S3
     - Anchors pushed to an SRAM's east keep-out edge put spares beside
       its pin edge, where its 210 pins leave on M4, and may crowd them.
     - medium
     - Not adopted. The keep-out is 2.5 um, the tie nets routed at their
       first try with no violation, and no wire of 1.1 was moved, so no
       SRAM pin net was rerouted.
     - Sign-off ``goals`` (nets rerouted) and ``frozen`` on 1.3 (run T3)
   * - S4
     - The plan gives 1.3 no sign-off configuration of its own. ``logic``
       admits no added cells, and ``placement`` counts removed fill.
     - medium
     - ``signoff/belluno_cfr_spare.toml`` keeps ports, pins, pin order,
       outline, placement, clock trees, netlist and logic, excepts
       ``spare_*`` with its reason, and bounds cells moved and removed at 0
       and cells added at 1,149. Fill is not a start cell there.
     - Sign-off ``frozen`` and ``goals`` on 1.3 (run T3)
   * - S5
     - The specification says that only the reset synchronizer's flops are
       off the chains, and the plan let a reused spare flop stay off too.
     - medium
     - The specification now names the unused spare flops as the other
       exception, and a spare flop that a fix uses must join the chain of
       its clock. The floorplan and scan check leaves only the spare flops
       (by name) off the chains.
     - ``make spare-checks`` (floorplan and scan check), spare report
   * - S6
     - Taking a select a cycle later on registers behind a clock gate needs
       a new gated branch, and the mix had no clock gate.
     - medium
     - Every cluster holds an ICGx1 in place of its second inverter, with
       clock, enable and scan enable tied low.
     - Spare report (every cluster full)
   * - S7
     - A sum or carry fix in the clipper, whose paths keep about 30 ps,
       loses about 28 ps at SS through an LVT XOR2 15 um away, and a
       metal-only fix cannot change the flavour.
     - medium
     - XOR2, AOI21 and OAI21 spares are SLVT (243 cells, SLVT share 13.4%).
       No trial fix was timed.
     - SLVT share check on 1.3
   * - S8
     - The plan's leakage figure of about 2% is the share of cells, not of
       leakage.
     - low
     - The plan gives the sign-off power check's figures for 1.1 and 1.3.
     - Sign-off ``power`` on 1.3 (run T3)
   * - S9
     - The grid as stated has 52 to 64 anchors in the core, not 81, and
       leaves a core corner 20.6 um from an anchor, unless points outside
       the core are pulled onto its edge, which the plan did not say.
     - low
     - The plan states the edge rule, and the reach is measured over every
       placed cell.
     - Spare report
   * - S10
     - The control clusters hold 19 cells, so they spread more, and the
       grid does not thicken there, as the plan said.
     - low
     - The plan says that the clusters there hold more cells at the same
       pitch. The reach is measured with their real spread.
     - Spare report
   * - S11
     - The plan named two reset synchronizers (there is one) and called the
       spares the smallest drive (x1, with smaller xp33 cells in the kit).
     - low
     - Corrected.
     - The plan

A review of release 1.3 as delivered added Y1 and Y2, which release 1.4
answers. The plan of release 1.4 (:doc:`metal_rev1`, section Plan) was then
reviewed against the requirements, the specification and the interface by a
reviewer who had no part in it, with the first routed layout of 1.4 (run R1)
at hand. The review worked the changed cones through every input by
evaluation and ran 1.4's final netlist against the patched RTL in lockstep
(5 seeds of 20,000 ``hclk`` cycles) and in a dump of every word, and found no
functional fault. It added Z1 to Z11, on the checks around the fix and on
the plan's text.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - Y1
     - Software cannot tell a part with a metal fix from the base.
     - medium
     - ``CONFIG`` bits 11:8 hold the metal revision, 1 in release 1.4.
     - ``register_map`` and ``ahb`` runs (``CONFIG`` reads 0x0000011F)
   * - Y2
     - The spare report fails on a cluster that is not full, so it would
       fail on any release that uses a spare.
     - medium
     - The report tells used spares from unused ones, keeps every rule for
       the unused ones, fails on a used spare with an input still tied or
       an output that drives nothing, and gives the reach to a cluster with
       every kind unused as a figure.
     - ``make mrev-spare-report`` and ``make mrev-spare-report-bad``
   * - Z1
     - The spare report passed a used spare whose output was moved onto a
       net that another gate drives (two drivers on ``mrev1_config_read``,
       ``output2261`` undriven).
     - serious
     - Every net of a used spare must have one driver, and a load.
     - ``mrev-spare-report-bad``, shorted output case
   * - Z2
     - The spare report passed a used spare input on a net that nothing
       drives.
     - serious
     - As Z1.
     - ``mrev-spare-report-bad``, undriven input case
   * - Z3
     - After 1.4, 637 cells around the AHB-Lite slave are more than 15 um
       from a cluster with every kind unused (worst 22.44 um at
       ``eco_0516``), where the next revision is likely to be wired.
     - minor
     - Not a rule for 1.4. The report gives the figure, and the README
       lists it as open.
     - Spare report on 1.4
   * - Z4
     - The netlist copy for the proof kept a wired spare with an open
       output. It also refuses a spare that uses an input on its tie net as
       a constant.
     - minor
     - A wired spare with an open output now stops the copy. A used spare
       with a tied input stays refused by the copy and by the report, and
       a later fix that needs a constant input must change both rules.
     - ``make mrev-strip-bad``
   * - Z5
     - The revision rule offered a NAND2 with an INV, which cannot OR in
       ``mrev1_config_read``, and did not say that cluster 55 has no second
       OR2.
     - minor
     - Corrected: an OR2 or a NOR2 with an INV, and revision 2 moves the
       OR2 of revision 1.
     - The plan
   * - Z6
     - The 17 nets are rerouted whole, and their wire grows from 127.6 to
       207.0 um, while the plan timed only the two patched endpoints.
     - minor
     - The plan says so, and ``make mrev-paths`` reports the worst setup and
       hold path through every patched net at SS and FF, on 1.3 and on
       1.4. The OR of bit 8 could sit in cluster 54, between the mux and the
       port buffer. Not adopted, since every path through the patch has
       more than 1.3 ns of setup slack.
     - ``make mrev-paths``, sign-off ``slack``
   * - Z7
     - Hold was given at FF only, and the new path from ``hsize[1]`` to the
       error flop has the least margin at that endpoint (13.4 ps, against
       22.6 ps before).
     - minor
     - SS hold added to the plan's table. The block's worst hold is 7.6 ps
       elsewhere.
     - ``make mrev-paths``, sign-off ``slack``
   * - Z8
     - From a clean checkout the patched bench would be 1.1's, which
       expects ERROR on these reads.
     - serious
     - The testbench and model patches land with the RTL patch, and the
       plan has a verification section.
     - Sign-off ``bench`` on 1.4, CI
   * - Z9
     - The reason given for ``keep`` implying ``eco__0167_`` was loose.
     - minor
     - Restated: ``_047137_`` is 1.0's rule, ``eco__0167_`` is 0 only for a
       word-sized, aligned read of ``CLIP_COUNT``, and ``keep`` is 0 for
       every such read.
     - Sign-off ``equiv`` and ``rtl`` on 1.4
   * - Z10
     - The mask list had not been made when the plan cited it, and M1 is
       unchanged only because the new vias land inside the cells' pin
       shapes.
     - minor
     - The list comes from ``make mrev-masks``.
     - ``make mrev-masks``
   * - Z11
     - The layout scripts of 1.4, as those of 1.0 to 1.3, call the router's
       own wiring check, which OpenROAD lacks.
     - minor
     - Not adopted for 1.4. The README lists it as open.
     - 

A review of release 1.4 as delivered added Q1 and Q2, which release 1.5
answers. The plan of release 1.5, the compact derivative (:doc:`compact`,
section Plan), was then reviewed by a reviewer who had no part in it, with
the requirements, the specification, the plan and release 1.1's layout
record at hand, before the derivative's first layout. The review recomputed
the outline, the pin spans and the density, ran the spare planner's anchor
grid on the smaller core, measured the scan wire and the copies' reach on
1.1's placed cells, and added Q3 to Q12. No layout of the derivative was run
in the review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - Q1
     - No single ``make signoff`` call at 1.4's code commit ran from an empty
       build (run F9 signed off 1.4 in a second step after the stage's folder
       fix), so an ordering fault between stages could hide the same way.
     - medium
     - ``make signoff`` builds and signs off 1.0 to 1.5 in one call, and the
       record of release 1.5 is that call on a clean checkout.
     - Run F10
   * - Q2
     - After 1.4, clusters 45 and 55 hold no unused NAND2, NOR2 or OR2, and
       cells around the AHB-Lite slave lie up to 22.44 um from a cluster with
       every kind unused.
     - medium
     - The derivative's control clusters hold three of every logic kind. The
       spare report takes revision 1's six spares from the clusters nearest
       the slave and holds every slave cell within 15 um of a full set.
     - ``make compact-spare-report`` and ``compact-spare-report-bad``
       (run D3)
   * - Q3
     - The block's spare grid on the smaller core drops its last row, 8.4 um
       past the north edge, so cells along the north edge and beside the
       SRAMs lie up to 16.9 um from an anchor.
     - high
     - Rows start 2.3 um inside the south edge, anchors stand 18 um apart,
       and each SRAM gets an anchor on its keep-out's channel side.
     - Run D1 (1.3's grid: 219 cells beyond 15 um, worst 18.93 um); run D3
       (worst 14.63 um), ``make compact-spare-report``
   * - Q4
     - The plan's timing rests on 1.1's layout, whose netlist started at
       -75.8 ps with ideal clocks; the derivative's synthesis starts at
       -129.1 ps, with 424 failing endpoints against 174.
     - high
     - Timing is judged on the derivative's own placement and routes, with
       1.0's repair steps unchanged.
     - Runs D1 and D3 (+26.8 and +19.9 ps after extraction in the flow);
       sign-off ``slack``
   * - Q5
     - Each register copy follows its original in the scan chain, although
       copies stand up to 171 um away, which takes 1.1's scan links from
       about 15 to 67 mm.
     - medium
     - In the derivative each copy is linked where it adds the least wire,
       never ahead of a chain's first flop. The block's frozen releases keep
       their chains.
     - Run D2 (scan links 55.8 to 23.4 mm, global-route wire 370.9 to
       351.1 mm); the floorplan and scan check's stitch lines, the scan shift
       simulation
   * - Q6
     - The plan's placed-utilization bar of 75% had no routed layout behind
       it, and the check's own bar is 70%.
     - medium
     - The bar stays at 70%.
     - ``make compact-check-floorplan`` (69.3%, run D3), routed with no
       violation
   * - Q7
     - The derivative's first metal fix and the block's next one would both
       read revision 2.
     - low
     - Metal revisions are one sequence over both parts (specification,
       section Register reads and the metal revision).
     - No fix exists yet; the next one's ``register_map`` run
   * - Q8
     - The plan counted about five hold buffers an SRAM input at the pin
       edge; 1.1 has 583 on 278 pins, mostly at the write source beside the
       slave.
     - low
     - Text corrected.
     - 
   * - Q9
     - The plan counted about 60 nets through the channel between SRAMs;
       504 cross iteration 1's SRAM column in 1.1.
     - low
     - Text corrected; they take 20 to 24% of the channel's tracks.
     - Global route of run D3 (no overflow)
   * - Q10
     - The plan read the drop at the SRAM pin edges; 1.1's worst points are
       on the north rows of the observation band.
     - low
     - Text corrected; both core edges and the SRAM strips are read.
     - Sign-off ``ir`` (run D3)
   * - Q11
     - The plan's die arithmetic gave 158.1 x 100.0 um for 16,000 um2 at
       1.6:1.
     - low
     - Corrected to 160.0 x 100.0 um; the outline table was right.
     - 
   * - Q12
     - The observation banks are not at their edges: 171 of the 256 first-bank
       registers of 1.1 lie near the south edge.
     - low
     - The plan states that the banks are placed by timing.
     - Sign-off ``slack`` and ``clocks`` (run D3)

A reading of release 1.5 as delivered added U1 to U4. The plan of release
1.6, the compact derivative at lower power (:doc:`compact_lp`, section Plan),
was then reviewed by a reviewer who had no part in it, with the
requirements, the specification, the plan, the RTL change and its tests and
1.5's record at hand, while the first layout of 1.6 (run L1) was built. The
review simulated the 1.4 and 1.6 filter banks side by side (40,551 cycles at
each of TAPS 31, 23 and 15, with resets, profile switches and corner
operands, no mismatch), measured the gates' open share on the workload,
tried mutants, timed the enable paths on L1 and ran our own checks on it,
and added X1 to X8. X9 came from run F11, the first one-call ``make
signoff`` with 1.6, and X10 from the open item that the review left on the
RTL proof.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - U1
     - The README's status carries 1.4's two-step history rather than what
       is closed and open now.
     - low
     - The status says what is closed and open, which release is which die's
       tape-out base, and the run that shows it.
     - README
   * - U2
     - 1.5 has 0.37 um of spare reach and 0.7 points of placed utilization
       left, so a version in this outline that adds cells has almost no room.
     - low
     - 1.6 adds a cluster wherever a cell is farther than 14.5 um from a full
       one (run L2 left 17 cells at up to 15.20 um).
     - ``make compact-lp-spare-report``, ``make compact-lp-check-floorplan``
   * - U3
     - The spare report's slave rule leaves the clip counters' own logic out,
       though a register-map fix would touch it.
     - low
     - 1.6's slave rule counts the cells of ``u_clip_count`` with those of
       ``u_ahb_regs``.
     - ``make compact-lp-spare-report``
   * - U4
     - The worst paths (iteration 2's subtractor carrier sum, the clipper
       stages) are logic, so recovery that touches them must prove them
       again.
     - note
     - 1.6 takes no sizing or flavour lever; the gates touch only the filter
       banks, every netlist is proved against the 1.6 RTL, and the 1.6
       filter bank against 1.4's after a reset.
     - ``make compact-lp-equiv``, sign-off ``equiv`` and ``rtl``
   * - X1
     - The floorplan check's start band (62.5% to 62.9%) missed 1.6's
       synthesis (62.29%), and 1.6 had no failing case for it.
     - medium
     - Band 62.1% to 62.5%; 1.5's bad case runs with 1.6's options.
     - ``make compact-lp-check-floorplan``, ``compact-lp-check-floorplan-bad``
   * - X2
     - After the routing repair of run L1 a register copy drove 25 loads.
     - medium
     - 1.6 copies registers down to 23 loads, and the check on the final
       layout holds 24.
     - ``make compact-lp-checks`` (``check_fanout`` on the final DEF)
   * - X3
     - After a scan shift with no compute reset, a product register keeps
       the shifted value while its operand stays zero, so the outputs
       differ from 1.5's until the operand is next nonzero.
     - medium
     - The specification states that both resets, ``rst_n`` and ``hresetn``,
       must follow a scan shift before functional use; every other register
       is left undefined by the shift as well. The compute reset loads every
       product register.
     - Unit test (garbage in the products, reset, zero outputs); mutant
       ``load_without_reset``
   * - X4
     - The plan said each SRAM's power follows the read clock alone; 0.67 mW
       of each follows the write clock on ``hclk``.
     - medium
     - Text corrected; gating the write clock with the write enable is listed
       as the next lever (about 2.65 mW, an estimate on the abstract view).
     - 
   * - X5
     - The plan's table of power by kind added up to 32.77 mW.
     - low
     - The rows are the breakdown script's, which must add up to the
       report's total within 0.5%.
     - ``make compact-power-breakdown``
   * - X6
     - The estimated saving had no stated basis for the share of cycles in
       which a gate is open.
     - low
     - The plan gives the measured share (9.7%) and about 3.1 mW.
     - Sign-off ``power``
   * - X7
     - Mutants that tie a gate's test enable low or keep a gate always open
       passed every test.
     - low
     - The unit test ends with a scan shift cycle in which every gate must
       open, and counts the cycles in which each gate holds.
     - ``make compact-lp-mutants`` (``test_enable_tied_low``,
       ``gate_never_holds``)
   * - X8
     - Smaller errors: the cells added (389, not about 100), the placed
       utilization, the specification's words on the MAC registers, the
       scan chains (stitched anew, so 1.5's scan patterns do not apply), and
       "cannot" where a sequential comparison was tried and gave no answer.
     - low
     - Text corrected.
     - 
   * - X9
     - One ``make signoff`` call from an empty build stopped at 1.5's layout:
       1.6's rule for its patched sources also matched the 1.4 sources that
       1.5's sub-make is handed, and made them wait for a 1.6 copy inside
       1.5's folder, which cannot be made there. Runs L1 to L3 had 1.5's
       layout in their build already, and CI builds no 1.5 layout.
     - high
     - The rule names only files inside 1.6's own copy (7c32cf6).
     - run F12
   * - X10
     - The 1.6 RTL was not proved against the 1.4 RTL; a sequential
       comparison of the whole design gave no answer.
     - medium
     - The filter bank, the one unit that 1.6 changes, is proved against
       1.4's from a reset with scan held off, after a check that no other
       RTL file differs. Left out: power-up or a scan shift to the next
       reset, and scan mode, left to the assertions and the unit test.
     - ``make compact-lp-rtl-proof``, ``make compact-lp-rtl-proof-bad``,
       run N1, CI
