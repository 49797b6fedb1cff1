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
threshold, ``K*T``, and an empty slot that enters each iteration as zero.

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
       large, and these thresholds keep 945 and 1318 of the 1500 outputs off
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
       a compute reset, and the clear of ``grid_error``.

Where the specification leaves the order free, the testbench does not compare
a single set. This is the case for samples that meet a new set in one
iteration and the old one in the other, and for the outputs within
``16M + 8`` cycles of a threshold change.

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
--only mutants``) catches 26 of the 30 mutants drawn over all modules and 18
of the 20 drawn in control logic. The six survivors change nothing that the
specification fixes at the ports, so they are left standing.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no test shows it
   * - Bit 0 of the first difference in the clipper's gain product stuck at 1
     - ``x * 48334`` is even, and the extra unit changes the rounding only
       when the 25 low bits are exactly 2^23. That needs ``x = 2^22`` modulo
       2^23, which no 20-bit ``x`` reaches.
   * - The zero of an empty slot at an iteration's input replaced by Q = 0.25
     - The clipper zeroes the noise of an empty slot at stage 20 as well, and
       the next iteration masks the slot again. The square segments of the
       ``threshold`` run clip such a value in both iterations and still pass.
   * - Clipper stage 20 not zeroed for an empty slot or during a reset
     - An empty slot already enters the clipper as zero. After a reset the
       first strobe rewrites stage 20 before the tap line takes it.
   * - One tap above ``M`` not cleared by a compute reset
     - A valid output's window is complete only after the sample and its
       ``M`` successors have shifted in, so it reaches back no further than
       tap ``M - 1`` as it stood when the reset ended.
   * - The AHB-Lite address captured in every cycle
     - The captured address is used only in a data phase, which always
       follows a cycle in which a transfer was taken. Otherwise it moves the
       SRAM write address with the write enable off.
   * - The compute-side settings loaded in every cycle
     - The new set then applies from the write of the committed set, a few
       cycles before the take. A test would have to predict the take to the
       cycle through the request synchronizer, and outputs near a change are
       left unchecked for that reason.

A fault inside a multiplier's carry-save compressor tree shows only for some
bit patterns of the coefficient and the pre-add value. One such mutant, a
carry of the last compressor level dropped from the sum bit in the ``b * dQ``
product of iteration 1, carrier 1, MAC 0, survived the band-pass and distinct
profiles, whose coefficients are small or regular. The random profile
segments of the ``threshold`` run catch it, with 461 mismatching outputs in
the mutant check's run of that mutant.

Checks of our own
-----------------

These cover what the sign-off command does not measure. Each was seen to fail
once on a deliberately bad input in ``tests/cases/``.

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
     - The placed design keeps to the outline, utilization, keep-outs, pin
       sides, macro orientation, scan chains and routing layers.
   * - ``clock_tree_report``
     - Insertion delay and skew of each clock at SS and FF. A report only.

The design is closed flat as one level, so there is no timing across a
hierarchy to check.
