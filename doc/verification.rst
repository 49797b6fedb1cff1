Verification
============

The design is checked against a Python model of the specification
(``model/cfr_model.py``). The model is bit-exact for the arithmetic of both
iterations and also follows the slot grid, so it predicts which input valids
are accepted, ignored or dropped and in which cycle each output appears. Its
generator (``model/gen_cases.py``) writes the stimulus and the expected outputs
of every testbench run into ``tests/cases/``, from fixed seeds. The generated
files say so in their first line and are never edited by hand.

The model has unit tests of its own (``make model-test``): ties of the
rounding in both directions, an impulse that reproduces the coefficients with
the centre tap once, the quadrant fold, magnitudes just below and above a
threshold, ``K*T``, an empty slot that enters each iteration as zero, and a
set taken in mid-stream, whose thresholds apply from the first sample that
reaches each iteration's compare after the take.

Testbench
---------

``tb/cfr_tb.sv`` drives the ports of ``belluno_cfr`` only. It programs the
block through AHB-Lite, streams the model's samples, compares every output
with the model bit for bit, and checks that each output leaves exactly ``L``
cycles after its input. It also checks the observation bus in every cycle of
every run. A watchdog ends a run that hangs. Each run ends with ``BENCH PASS``
or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - 3000 samples of a two-carrier signal whose peaks clip, at thresholds of
       0.6 and 0.65 with band-pass profiles, observation traffic alongside and
       coefficient writes into an idle profile. It prints the measured
       ``cycles_per_sample``, ``latency_cycles`` and ``taps`` and gives the
       activity for power.
   * - ``profile``
     - Two profile switches in mid-traffic, where every output must equal the
       old or the new profile's value and switch exactly once, and an impulse
       through each SRAM's profile of distinct coefficients.
   * - ``threshold``
     - Magnitudes just below, just above and clearly above each threshold in 12
       directions, a sweep over all four quadrants, (-0.5, 0.1) and saturation.
       Then two segments of 2000 samples spread over the whole input square,
       with single and double empty slots between them, at thresholds
       below 0.25 in both iterations (0 and 0.2, then 0.15 and 0.05), so that
       nearly every sample clips in both. Last, two segments of 1500 samples
       with profile 4 in every SRAM, whose ``a`` and ``b`` are random over
       the whole 16-bit range (``b[M]`` included). The first clips the whole
       square at 0.9 and 1.0, the second every sample of a square scaled to
       1/8 at 0 and then at 0.6. The filtered noise of such a profile is
       large, and these thresholds keep 819 and 1100 of the 1500 outputs off
       the rails in both iterations (``make cases``), so that most products
       reach the outputs.
   * - ``grid``
     - Off-grid valids while samples are in flight, a pause and an off-grid
       resume, a restart at another phase right after the block empties, and
       single and double empty slots.
   * - ``ahb``
     - Every register, every error response, IDLE, BUSY and SEQ transfers,
       ``hready`` held low by another slave, a write then a read of the same
       address back to back, and a transfer in the first cycle after
       ``hresetn``. Reads back to back with an IDLE, BUSY or unselected
       transfer to another address in their data phase, and a read held in
       its address phase while another slave inserts two wait states.
   * - ``compute_reset``
     - A one-cycle and a 40-cycle compute reset in mid-traffic with input
       presented at once; the reloaded set is checked against the model. A
       one-cycle reset right behind heavy clipping at thresholds of 0.1 and
       0.2, after which the outputs must match the model from a zero state.
       Traffic and a 40-cycle reset with ``test_mode`` high and ``scan_en``
       low, where ``obs_out`` must follow ``obs_in`` again two cycles earlier
       than through the synchronizer.
   * - ``fabric_reset``
     - A fabric reset alone in mid-traffic leading to pass-through, and one
       during a settings transfer with a write in the first cycle after it.
   * - ``settings``
     - A commit while a transfer is in flight, a commit during the reload after
       a compute reset, and the clear of ``grid_error``. Last, threshold 1 is
       lowered from 0.75 to 0.5 by a commit whose take falls in a planned
       cycle. The testbench predicts the take from the clock edges it drives
       and the steps of the settings transfer, keeps the ``hclk`` edge that
       raises ``req`` at least 200 ps from every ``clk`` edge, and starts the
       stream so that one sample reaches iteration 1's compare 3 cycles before
       the take and the next one 5 cycles after it. Both lie between the two
       thresholds, and every output is compared with the model, in which the
       new threshold applies from the second of them. A take one sample
       earlier or later changes 31 outputs, and vectors generated for a take
       one sample later made the run fail with 31 errors.

Where the specification leaves the order free, the testbench does not compare
a single set. This is the case for samples that meet a new set in one
iteration and the old one in the other, and for the outputs within
``16M + 8`` cycles of a threshold change whose take is not planned to the
cycle.

All eight runs pass in Verilator (``make bench``) and in the simulator
(``make bench-sim``), and the sign-off command's bench check passes on them.
The runs take 2.4 to 6 s together in Verilator and 6 to 25 s in the
simulator, depending on the load of the machine, as those two targets report.
A deliberately wrong model (centre tap twice, no gain in the compare, rounding
down in the subtractor, tap line stopped in empty slots) was used once to
generate vectors, and each made the runs fail.

Mutants
-------

The sign-off command's mutant check (``signoff run signoff/belluno_cfr.toml
--only mutants``) caught 26 of the 30 mutants drawn over all modules and 19 of
the 20 drawn in control logic in run F5 (3f0d4fe). In run F4, before the
planned take was added to the ``settings`` run, it caught 18 of the 20 in
control logic. The survivor that the ``settings`` run now catches loads the
compute-side settings in every cycle (the enable ``take | rst`` of their clock
gate stuck at 1). The new threshold then applies from the write of the
committed set, 7 to 8 cycles before the take, so the sample compared 3 cycles
before the take already clips. On a copy of the RTL with the enable stuck at 1
the run fails with 31 mismatching outputs, for example::

    ERROR 7747.191 ns, cycle 8714: output of input cycle 8400 (data f3ac0741): expected f3ac0741, seen f3a9073a
    run settings: 31 errors

The five survivors left change nothing that the specification fixes at the
ports, so they are left standing. The survivors on empty slots, stage 20 and
tap 22 were also made by hand in a copy of the RTL, and all eight runs pass
with each of them.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no test shows it
   * - Bit 0 of the first difference in the clipper's gain product stuck at 1
     - ``x * 48334`` is even, and the extra unit changes the rounding only
       when the 25 low bits are exactly 2^23. That needs ``x = 2^22`` modulo
       2^23, which no 20-bit ``x`` reaches.
   * - The zero of an empty slot at iteration 1's input replaced by Q = 0.25
     - The value reaches the ports only along with the slot's own valid bit,
       which the mutant leaves alone. In the clipper, stage 20 loads zero
       noise whenever the valid bit of stage 19 is low, so the tap line takes
       zero for the slot as before. The delay line and the subtractor carry
       the value with its low valid bit, and iteration 2 masks the slot to zero
       again at its input. No stage carries anything from one slot into the
       next, so neither a valid output nor ``m_axis_tdata`` while
       ``m_axis_tvalid`` is low can change, during and after a compute reset
       too.
   * - Clipper stage 20 of iteration 1 not zeroed for an empty slot or during
       a reset
     - The tap line takes stage 20 only at a strobe, and that strobe rewrote
       stage 20 one cycle before. It carries its slot's data through every
       clipper stage from the iteration's input, where an empty slot is
       already zero, and a zero sample gives zero noise because the compare
       is strict. The tap line is cleared during a reset, and whatever the
       reset leaves in stage 20 is overwritten by the first strobe after it.
       Only ``scan_en`` high, which opens every clock gate and which the
       specification uses for shifting alone, would let the tap line take
       stage 20 in other cycles.
   * - Tap 22 of iteration 1 not cleared by a compute reset
     - The reset's write to tap 22 lands on tap 6, so tap 22 keeps its noise
       from before the reset. The window of a valid output is complete only
       once its sample and its ``M`` successors have shifted in, that is at
       least ``M + 1 = 16`` strobes after the reset, and by then the stale
       value has left the 31-tap line after 9 strobes. Such a window reaches
       back no further than tap ``M - 1`` as it stood when the reset ended.
       The filtered noise of an empty slot is zeroed at the output register
       or masked at iteration 2's input.
   * - The AHB-Lite address captured in every cycle
     - The captured address is used only in a data phase, which always
       follows a cycle in which a transfer was taken. Otherwise it moves the
       SRAM write address with the write enable off.

A fault inside a multiplier's carry-save compressor tree shows only for some
bit patterns of the coefficient and the pre-add value. One such mutant, a
carry of the last compressor level dropped from the sum bit in the ``b * dQ``
product of iteration 1, carrier 1, MAC 0, survived the band-pass and distinct
profiles, whose coefficients are small or regular. The random profile
segments of the ``threshold`` run catch it, with 461 mismatching outputs in
the mutant check's run of that mutant.

Release 1.1
-----------

The clip counters of release 1.1 are verified on the patched copy of the
sources (``make eco-src``), with the same model, testbench and checks, patched
as the document Release 1.1: clip counter ECO describes. The repository's
own model, testbench and vectors stay those of 1.0.

The patched model flags every valid sample whose magnitude exceeds ``KT`` at
the compare, counts it under the set that the compare used, stops at 65,535,
and follows what ``CLIP_COUNT`` holds after each transfer and each reset. Its
11 new unit tests cover saturation, the boundary at a take in both
iterations, empty slots, thresholds of 0 and 0xFFFF, a clip whose noise
rounds to zero, and both resets. The vectors of 1.0 come out of the patched
generator byte for byte.

The ``ahb`` run now expects OKAY and the count on a read of 0x028, ERROR on a
write or a byte read of it, and ERROR from 0x02C on. The new run
``clip_count`` plays nine generated segments, each committed, streamed and
committed again, and checks every read of ``CLIP_COUNT`` against the model:

* ``CLIP_COUNT`` reads 0 after power-up, and a write to 0x028 gets the
  two-cycle ERROR and changes no register.
* Thresholds of 0 and 0xFFFF, then two commits in consecutive transfers,
  whose two loads must both be seen, in order.
* Takes planned to the cycle, with a compare in the take cycle and one in the
  cycle after it, in each iteration.
* Both counts driven to 65,535 by 65,600 samples, the last one compared in
  the take cycle with the count already full.
* A compute reset in mid-stream: reads show the old value until the reload
  loads 0, and counting restarts.
* A fabric reset: the first read after it gives 0, and the automatic commit
  loads the clips counted since the last take.
* Throughout, ``CLIP_COUNT`` may change only while ``STATUS.busy`` is high.

The run takes 10 s in Verilator and 4 s in the simulator. It failed on each
of 13 bad copies of the patched RTL: counts that wrap in either iteration, a
take-cycle clip counted under the new set, a held count that wraps, counts
one cycle late, ``CLIP_COUNT`` not cleared by the fabric reset or the counts
not by the compute reset, the two halves swapped, a write to 0x028 accepted,
the slot strobe ignored, a compare with a margin above ``KT``, the first of
two loads skipped, loads in every cycle or while idle, and a load 8 cycles
late. Counting iteration 2 without its valid bit is the one model change that
no run can show, because iteration 1 already masks an empty slot to zero.

Not covered by the testbench: the compute reset whose window the
specification leaves without an exact outcome, a fabric reset during a
transfer while the counts run (the specification allows two outcomes), a
commit during the reload after a compute reset, and long compute resets. The
saturation segment repeats one constant sample.

The sign-off command's coverage and mutant checks on the patched design
(``signoff run signoff/belluno_cfr_eco.toml``, run E5) gave 100% of lines and
branches, and caught 26 of the 30 mutants over all modules and 18 of the 20
in control logic. The survivors over all modules are those of 1.0 above. Of
the two in control logic, one is 1.0's captured AHB-Lite address. The other
holds the reset value of clipper stage 3's valid bit at 1. Stage 3's valid is
loaded again from stage 2 by the first strobe after the reset, one cycle
before stage 4 takes it, so the wrong value never leaves the stage, and no
port shows it. The ECO's own checks (scan shift, four-state reset, SLVT
share, fanout, floorplan and scan, views) run on its layout with ``make
eco-checks``.

Release 1.2
-----------

The speed grade has release 1.1's RTL, model, testbench and vectors, so its
function is verified as 1.1's, with the clock at 833 ps. The grade's design
description gives ``clk`` 0.833 ns, and the sign-off command runs all nine
testbench runs with ``+period_ns=0.833``, on the RTL and on the synthesized
and final netlists. Every count in the testbench is in cycles, so the
latency (314 cycles) and the rate (8 cycles a sample) are checked as before.
The four-state reset check takes the period as well and runs at 0.833 ns
for the grade (442 cycles).

The sign-off command's coverage and mutant checks on the grade (run H3) gave
100% of lines and branches, and caught 26 of 30 mutants over all modules and
18 of 20 in control logic, with the survivors of 1.1. Its rtl check proved
every output, clock and reset and 10,149 of 10,398 registers' next states,
and rested 249 of 31,670 compare points, all in the clipper, on 20,000 random
cycles.

The grade's own checks run with ``make grade-checks`` on the delivered
layout, after the load repair: those of 1.0, and ``grade-macros``, which
compares the SRAM places with 1.1's final layout and fails on a copy with
one SRAM moved (``grade-macros-bad``). The floorplan check takes 1.0's
synthesis figures, from which the fixed outline was derived. The load check
reads the final DEF, and ``grade-fanout-bad`` hands it the final DEF of the
layout before the repair, where it must fail on the register copy with 25
loads. Synthesis of the grade stops unless it took ``clk`` at 833 ps; that
guard was seen to fail on a synthesis with the block's constraints.

The load repair moves one pin, so its netlist is proved again: the repaired
final netlist against the grade's synthesis, with the register copies paired
and merged as for 1.1's final netlist (``make grade-equiv``). Its own
sign-off configuration (``belluno_cfr_1200_fix.toml``) holds the layout
before the repair frozen in cells, placement, base layers, clock trees and
the M8, M9, V7 and V8 layers, with no cell added, removed, moved or resized
and at most two nets rerouted. The stage stops if a pin of its table is not
on the net that the table names, the guard of release 1.4's metal fix,
whose bad case (``make mrev-guard-bad``) runs the same script.

Release 1.3's own checks run with ``make spare-checks``: those of 1.1 on
the spared layout, with 1.1's chains and register copies, the SRAM places
against 1.1's, and the spare report. The floorplan and scan check leaves
the flops named as spares to that report, which fails on a spare off its
cluster's tie, a loaded spare output, a spare in a chain or on a clock or
scan enable net, a cluster without every kind, or a placed cell farther
than 15 um from a full cluster. The final netlist is proved against 1.1's
synthesis after ``scripts/strip_spares.py`` has taken the spares off a
copy, which it does only where their outputs are open and their inputs
tied.

Release 1.4
-----------

Release 1.4 is verified on its own patched copy of the sources (``make
mrev-src``), which takes 1.1's copy and applies ``mrev/rtl.patch``,
``mrev/model.patch`` and ``mrev/tb.patch``. The patched model adds the
register map and bus responses of the document Release 1.4: metal revision 1
(the response and, where it is fixed, the read value for an address, a
direction and a size). Its 9 new unit tests check the register addresses and
``CONFIG`` at revisions 0 and 1, OKAY for every aligned word read with no
aliasing, the write rules, ERROR for every bad size and alignment at every
address, and the table that the generator writes for the bench
(``register_map.hex``, 3,748 transfers), which must equal the one on disk.

The ``ahb`` and ``clip_count`` runs now expect OKAY and 0 where 1.1 expected
ERROR for a word read of an unmapped or coefficient address (0x02C, 0x030,
0x400, 0x1000, 0x1A44, 0x1FFC), and ``CONFIG`` 0x0000011F. The new run
``register_map`` commits one set and writes other staging values, so that no
two registers that a stray write could reach hold the same value, and then:

* plays the model's table back to back: reads of every word from 0x000 to
  0x1FFC, each register offset read at ten other bases right after the
  register itself, writes to every unmapped word and to each read-only
  register, and every other ``hsize`` (0, 1 and 3 to 7) and every ``haddr[1:0]`` on
  reads and writes at register, unmapped and coefficient addresses, with
  random write data on reads;
* runs the bus cases: transfers in the cycle after an ERROR, unmapped and
  register reads back to back in both orders, SEQ reads, IDLE, BUSY and
  unselected transfers to unmapped addresses, reads held by another slave's
  wait states (taken, and turned into IDLE), and an unmapped read followed by
  a register write and its read;
* compares every readable register with its expected value before and after
  the table and the bus cases, and plays an impulse through profile 2 of
  each SRAM, which the table's refused writes aim at, to show the
  coefficients unchanged at the output.

The run takes under a second in Verilator and in the simulator. It failed on
1.1's RTL (4,347 errors, for example ``read of 024: read 0000001f, expected
0000011f``), and on a copy of 1.4's RTL whose data-phase valid follows the
new rule (1,245 errors, for example ``read of 044: read 00004d2c, expected
00000000``, which is ``THRESH1``). ``make mrev-mutants`` makes 22 mutants
by hand on the three changed lines (the error rule, the error flop, the
``CONFIG`` value) and on the data-phase valid, and each fails ``register_map``
or ``ahb`` in the simulator, in about two minutes; they are not run in
Verilator.

The sign-off command's checks on 1.4 (run R2) gave 100% of 612 lines and 189
branches, and caught 26 of 30 mutants over all modules and 18 of 20 in
control logic. The survivors are 1.1's, and none of the 50 drawn mutants lies
in the lines that 1.4 changes. The rtl check rests 215 of 31,664 compare
points, all in the clipper, on 20,000 random cycles. Not covered by the
testbench: the coefficient check at the output covers profile 2 of each SRAM
only, ``CLIP_COUNT`` is 0 throughout ``register_map`` (a read next to a
non-zero count is covered only by ``clip_count``'s read of 0x02C), read data
during ERROR cycles is not checked, since the specification does not fix it,
and an unmapped read in the first cycle after a fabric reset is not run. The
table's agreement with the model is partly circular, since the generator
takes it from the model; the unit tests check the model against the
specification's values.

Release 1.4's own checks run with ``make mrev-checks``: those of 1.3 on the
fixed layout, the spare report, which now tells used spares from unused ones
(see the document Release 1.4: metal revision 1) and has five new bad cases
in ``make mrev-spare-report-bad``, the netlist copy for the proof, which
keeps wired spares and stops on one with an open output (``make
mrev-strip-bad``), the stage's guard (``make mrev-guard-bad``), the SRAM
places against 1.3's, the paths and wire of the patched nets, and the mask
list with its bad case (``make mrev-masks-bad``).

Release 1.5
-----------

Release 1.5 has no RTL, model or testbench of its own. Its sign-off
configuration takes 1.4's design file, so the sign-off command runs 1.4's
patched testbench, with its ten runs, on the 1.4 RTL and on the derivative's
synthesized and final netlists, and draws its mutants from the 1.4 RTL. The
derivative's netlists are proved against the 1.4 RTL: the synthesis in full,
the placed netlist against it with scan held off, the cloned netlist against
the placed one, and the final netlist, less its unused spares and ties,
against the synthesis (``make compact-equiv``).

Its own checks run with ``make compact-checks``: those of 1.0 on the spared
layout (scan shift, reset X, SLVT share, loads, stage table, clock trees,
views read back), the floorplan and scan check with the derivative's
starting band (61.8 to 62.2%), the die-area goal of its limits and 1.4's pin
order on every edge, with a bad case that grows the die and swaps two west
pins (``make compact-check-floorplan-bad``), and the spare report with the
AHB-Lite slave's reach after a fix of revision 1's size, with a bad case
whose fix takes every OR2 (``make compact-spare-report-bad``). The slave's
rule was also seen to fail by hand on release 1.3's layout with the two
clusters that gave the fix removed, at a reach of 23 um. The scan links of
the register copies are judged by the floorplan and scan check, which
caught a broken chain in run D2, and by the scan shift simulation.

Release 1.6
-----------

Release 1.6 changes one module, the filter bank, with clock gates on its
product registers (``compact_lp/rtl.patch`` on 1.4's patched copy). Its
sign-off configuration takes its own design file with the 1.6 RTL and 1.4's
patched testbench, so the sign-off command runs 1.4's ten runs on the 1.6
RTL, with the eight assertions of each MAC live, and on 1.6's
synthesized and final netlists, and draws its mutants from the 1.6 RTL.

The 1.6 RTL is proved against the 1.4 RTL in the one unit that it changes,
the filter bank (``make compact-lp-rtl-proof``; its recipe first checks that
no other RTL file differs). The units are compared as machines, registers
free, from a reset of two clock ticks with scan held off: a synthesis of the
1.6 unit against the 1.6 unit from any state, then the 1.4 unit against that
synthesis (document Release 1.6: the compact derivative at lower power,
section Proof and tests). It leaves out the time from power-up or a scan
shift to the next reset, and scan mode. Its bad case, a copy whose gate
closes a cycle early, must end with a difference found (``make
compact-lp-rtl-proof-bad``), and run N1 took every hand-made mutant of the
changed lines through it. Beside the proof stand the pair of assertions on
each product register (in the first
held cycle after a load the register holds the product that it would load,
and the product does not change while the gate holds), judged in every cycle
of every run out of reset and scan, and a unit test of the filter bank
(``tb/cfr_filter_bank_gate_tb.sv``, ``make compact-lp-gate-test``): the
product registers start with garbage while the operands are zero, and the
outputs must be zero once the reset has loaded them; 4,000 cycles of lone
operands follow, with the corners 0x1000, 0x0001 and 0x1FFF among them, and
every gate must hold its register in at least half of them; a last scan
shift cycle must load every product register. Eleven hand-made mutants of the
changed lines (``tests/cases/compact_lp_mutants``, ``make
compact-lp-mutants``) each fail the workload run, the threshold run or the
unit test in the simulator, and the unedited copy passes all three. A review
of the plan also ran the 1.4 and 1.6 filter banks side by side for 40,551
cycles at each of 31, 23 and 15 taps, with resets, profile switches and
corner operands, with no mismatch; that comparison is not part of the
repository.

1.6's netlists are proved against the 1.6 RTL as 1.5's are against the 1.4
RTL (``make compact-lp-equiv``). Its own checks (``make compact-lp-checks``)
are 1.5's with 1.6's starting band (62.1 to 62.5%), 1.5's bad case run on
1.6's options, 1.5's pin order on every edge, and the spare report's slave
rule counting the clip counters' cells with the AHB-Lite slave's.

Checks of our own
-----------------

These cover what the sign-off command does not measure. Each was seen to fail
once on a deliberately bad input, most of them in ``tests/cases/``. At
sign-off each check that judges a layout reads the release's final database;
CI runs the floorplan check on the placed design, the last layout it builds.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``check_scan_shift``
     - A pattern shifted through each of the eight chains of the scan-inserted
       netlist comes out at its ``scan_out``, inverted once per flop.
   * - ``check_reset_x``
     - In a four-state simulation from an unknown state, no control output
       is unknown after either reset.
   * - ``check_slvt_share``
     - SLVT cells are at most 35% of the cells, fill and taps not counted.
   * - ``check_floorplan``
     - The layout keeps to the outline, utilization (fill left out),
       keep-outs, pin sides, macro orientation, scan chains and routing
       layers.
   * - ``check_fanout``
     - No datapath register drives more than 24 loads, counted through
       buffers and inverters; the ``hclk`` side and the reset pipeline's
       first flop are left out. It fails on the placed layout before the
       register copies (``check_fanout_bad``) and on the grade's final layout
       before its load repair (``grade-fanout-bad``).
   * - ``clock_tree_report``
     - Insertion delay and skew of each clock at SS and FF. A report only.
   * - ``grade-macros``
     - The grade's SRAMs stand where 1.1's stand, in place and orientation.
   * - ``spare-report``
     - Every spare input is on its own cluster's tie net, no spare output
       drives a load, no spare is in a chain or on a clock or scan enable
       net, every cluster holds every kind, and every placed cell lies
       within 15 um of a full cluster. It fails on a floating spare input
       and on a missing cluster (``spare-report-bad``).
   * - ``eco-guard-bad``
     - The release 1.1 ECO stage stops on a start database that ties
       another set of ``hrdata`` bits low.
   * - ``sync_mtbf``
     - Resolution time constant and MTBF of the two ``clk`` synchronizers'
       first flops at SS, from transistor-level runs. It fails when a run or
       a fit fails, or when the fit's slope bends by more than 25% over its
       window (runs M1 and M2).

The design is closed flat as one level, so there is no timing across a
hierarchy to check.
