Belluno-CFR specification
=========================

Belluno-CFR is the crest-factor-reduction engine of one transmit path. It sits
between the carrier combiner (west) and digital predistortion (east), takes one
complex sample every 8 cycles of a 1.125 GHz compute clock, runs two
clip-and-filter iterations on it and hands the result on exactly ``L`` cycles
later. The radio-unit ASIC places eight copies. The block is closed flat on
ASAP7 as one level, ``belluno_cfr``, with four ``fakeregfile_128x64``
coefficient SRAMs.

This document is the plan of the block: function, word lengths, timing,
settings, resets, clocking and floorplan. The ports and registers are listed in
:doc:`interface`, and the findings of the plan review in :doc:`design_review`.
The Python model in ``model/`` implements the arithmetic below bit for bit.

Samples and the slot grid
-------------------------

A sample is 32 bits, I in bits 15:0 and Q in bits 31:16, each a signed Q1.15
number. Samples arrive on ``s_axis_tdata`` with ``s_axis_tvalid`` and leave on
``m_axis_tdata`` with ``m_axis_tvalid``. There is no ``tready``. Both valid
signals are high for one cycle per sample.

The datapath works on 8-cycle slots. A slot timer at the input counts
``clk`` cycles modulo 8, and the cycle in which it reads 0 starts a slot. A
strobe marks that cycle and travels down the pipeline with the slot's data,
every 8 cycles, whether or not the slot holds a sample. A slot without a sample
carries a zero sample with its valid bit low. Every register that loads once a
slot loads on the strobe that reaches it, so each accepted sample sees the same
latency and the arithmetic of the block is a function of the sequence of slots
alone.

The block is *empty* in a cycle when every sample accepted before that cycle
has been presented on ``m_axis`` in that cycle or earlier. The cycle in which
the last sample leaves therefore already counts as empty. An input valid is handled as follows.

.. list-table::
   :header-rows: 1

   * - Condition in the cycle the input register holds the valid
     - Outcome
   * - compute side not ready (see Resets)
     - ignored; no error
   * - block empty
     - accepted; the slot timer is re-aligned so that this cycle starts a slot
   * - block not empty, slot timer at 0
     - accepted
   * - block not empty, slot timer not at 0
     - dropped; the sticky grid error (``STATUS.grid_error``) is set

Re-aligning while samples are in flight would shift all of them, and holding an
off-grid sample until the next slot would cost up to 7 cycles, so an off-grid
sample is dropped instead. At a re-alignment the strobe sequence sees one slot
shorter than 8 cycles. The sequence is carried to every unit, including
iteration 2, so each unit's own slot phase follows it as soon as the strobe
reaches that unit. No valid sample is in flight at that moment, so no valid
output is affected.

``m_axis_tdata`` is zero in every cycle in which ``m_axis_tvalid`` is low.
Each iteration masks the sample of an empty slot to zero at its input, so an
empty slot enters iteration 2 as a zero sample whatever iteration 1 computed
for it.

Latency
~~~~~~~

An accepted sample presented on ``s_axis`` in cycle ``t`` leaves on ``m_axis``
in cycle ``t + L``, with

    L = 66 + 8 * TAPS    (314 at 31 taps)

``TAPS`` is the filter length, odd, from 15 to 31. The block is built with
31 taps, the length whose design comes nearest the planned 50,000 cells (run
record S3 in ``runs/``). The latency is two
iterations of ``36 + 8 * M`` cycles, where ``M = (TAPS - 1) / 2`` is the
filters' group delay in slots, plus the input and output port registers. The
specification's limit is 320 cycles at 31 taps, 16 fewer for every two taps
removed, so the margin is 6 cycles at every length.

Arithmetic of one iteration
---------------------------

Each iteration takes samples ``x`` and gives ``y = sat16(x - round15(f))``,
where ``f`` is the clipping noise of the iteration filtered by both carriers'
filters. All arithmetic is on integers. A value is written with its scale, so
``Q1.15`` means integer times 2^-15. ``rne(v, k)`` divides ``v`` by 2^k and
rounds half to even. Right shifts inside the CORDICs (``>>>``) are arithmetic
shifts that round towards minus infinity. The word keeps its length there, so
these are not narrowings. Every narrowing of a stored word uses ``rne``.

Clipper
~~~~~~~

The clipper takes the iteration's input sample ``(I, Q)`` and gives the
clipping noise ``(nI, nQ)``, 12-bit signed Q2.10 numbers.

1. Fold. If ``I < 0`` the sample is negated, ``(I, Q) := (-I, -Q)``, and
   ``fold = 1``. The two values are now 17-bit signed. They are widened to
   ``x0 = I * 4`` and ``y0 = Q * 4``, 20-bit signed Q3.17.
2. Vectoring CORDIC, 16 micro-rotations ``i = 0 .. 15`` on 20-bit words::

       if y >= 0:  d[i] = 1;  x, y = x + (y >>> i), y - (x >>> i)
       else:       d[i] = 0;  x, y = x - (y >>> i), y + (x >>> i)

   ``x`` is then ``K * r`` in Q3.17, with ``K = 1.64676`` and ``r`` the
   magnitude. The 16 direction bits ``d`` are the phase. Kept this way they need
   no angle arithmetic and no arctangent table, and replaying them rotates by
   exactly the angle that the vectoring found.
3. Compare. The iteration's threshold ``T`` (16-bit unsigned Q1.15) is held as
   ``KT = rne(T * 215844, 15)``, 19-bit unsigned Q2.17, where 215844 is ``K``
   in Q1.17. The excess is ``e = x - KT`` if ``x > KT`` and 0 otherwise.
4. Rotation CORDIC, 16 micro-rotations ``i = 0 .. 15`` from ``(e, 0)``::

       if d[i] == 1:  x, y = x - (y >>> i), y + (x >>> i)
       else:          x, y = x + (y >>> i), y - (x >>> i)

   The result is ``K^2 * (r - T)`` along the folded sample's direction, below
   3.9 in magnitude, so 20-bit Q3.17 words hold every step.
5. Gain correction. ``pI = x * 48334`` and ``pQ = y * 48334``, exact 36-bit
   products in units of 2^-34. 48334 is ``1/K^2`` in Q0.17.
6. Rounding and unfold. ``nI = rne(pI, 24)`` and ``nQ = rne(pQ, 24)``, then
   both are negated if ``fold = 1``. Every noise component lies within 1.42, so
   Q2.10 holds it without saturation.

A zero sample gives zero noise, since the compare is strict. A threshold of
0xFFFF (1.99997) lies above every magnitude (at most 1.4143), so it never
clips.

Tap line and filters
~~~~~~~~~~~~~~~~~~~~

The tap line holds the last ``TAPS`` noise samples of the iteration, ``t[0]``
the newest. Each iteration has two filters, one per carrier, with
conjugate-symmetric coefficients ``h[k] = a[k] + j b[k]`` and
``h[TAPS-1-k] = a[k] - j b[k]`` for ``k = 0 .. M``. ``a`` and ``b`` are 16-bit
signed Q1.15. When ``t[0]`` holds the noise of sample ``c + M``, the filters give
the filtered noise for sample ``c``::

    for p in 0 .. M-1:  sI = t[p].I + t[TAPS-1-p].I   dI = t[p].I - t[TAPS-1-p].I
                        sQ = t[p].Q + t[TAPS-1-p].Q   dQ = t[p].Q - t[TAPS-1-p].Q
    for p = M:          sI = t[M].I   sQ = t[M].Q     dI = dQ = 0
    fI = sum over p of  a[p] * sI - b[p] * dQ
    fQ = sum over p of  a[p] * sQ + b[p] * dI

The sums and differences are 13-bit Q3.10 and are shared by both carriers. The
centre pair passes its sample once and ignores ``b[M]``. Products and sums are
exact: ``fI`` and ``fQ`` are 34-bit signed in units of 2^-25.

Subtractor
~~~~~~~~~~

With ``f0`` and ``f1`` the two carriers' filtered noise and ``x`` the
iteration's input sample, delayed to meet them::

    yI = sat16(x.I - rne(f0I + f1I, 10))
    yQ = sat16(x.Q - rne(f0Q + f1Q, 10))

``sat16`` limits to -32768 .. 32767. ``y`` is the iteration's output, and for
iteration 2 the block's output.

Coefficient memory
~~~~~~~~~~~~~~~~~~

Each filter has its own SRAM of 128 words of 64 bits, 16 profiles of 8 words.
Word ``w`` of profile ``P`` is at SRAM address ``8P + w`` and holds coefficient
``2w`` in bits 31:0 and ``2w + 1`` in bits 63:32. A coefficient has ``a`` in its
low 16 bits and ``b`` in its high 16. Below 31 taps the profile holds only
``M + 1`` coefficients and the rest of its words are never read.

Pipeline
--------

The filters fold the ``M + 1`` coefficient pairs over the eight cycles of a
slot. Each carrier has two multiply-accumulate units (MACs) of four 16 x 13
multipliers. In slot phase ``φ``, MAC ``u`` takes pair ``p = 2φ + u``, so both
halves of SRAM word ``φ`` are used in one cycle. At 15 taps a carrier has one
MAC, which takes pair ``φ`` from half ``φ mod 2`` of word ``φ / 2``. Pairs above
``M`` contribute zero. The block has 32 multipliers from 17 to 31 taps. At the
built length of 31 taps ``M`` is 15, a profile holds 16 coefficients in all 8
words, and both MACs are busy in every phase. The centre pair ``p = M`` is
then MAC 1's pair in phase 7.

Cycle numbers below count from the cycle ``a`` in which a sample is presented
at the iteration's input, and ``W = a + 21 + 8M`` is the first cycle in which
the tap line holds the noise of sample ``c + M``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cycles
     - Registers hold
   * - Clipper stage 1, fold
     - 1
     - ``a + 1``
   * - Clipper stages 2 to 9, vectoring, two micro-rotations each
     - 8
     - ``a + 9``
   * - Clipper stage 10, compare and excess
     - 1
     - ``a + 10``
   * - Clipper stages 11 to 18, rotation, two micro-rotations each
     - 8
     - ``a + 18``
   * - Clipper stage 19, gain correction products
     - 1
     - ``a + 19``
   * - Clipper stage 20, rounding and unfold
     - 1
     - ``a + 20``
   * - Tap line
     - 1
     - ``a + 21``
   * - Group delay of the filters
     - ``8M``
     - ``W = a + 21 + 8M``
   * - Pre-add and coefficient registers, phase ``φ``
     - 
     - ``W + 1 + φ``
   * - Multiply (product in carry-save form), phase ``φ``
     - 
     - ``W + 2 + φ``
   * - Accumulate, phase ``φ``
     - 
     - ``W + 3 + φ``, final at ``W + 10``
   * - Filter output (both MACs summed, carry-save merged)
     - 12 after ``W``
     - ``W + 12``
   * - Subtractor: carrier sum, rounding, subtraction and saturation
     - 3
     - ``W + 15 = a + 36 + 8M``

The SRAM read for phase ``φ`` is addressed in cycle ``W - 1 + φ`` and its data
is registered before it fans out. The read address therefore runs two cycles
ahead of the pre-add that uses it. The address register takes each carrier's
profile select when it takes phase 0, so one output never mixes two profiles.
The accumulators are cleared by loading phase 0's products in place of the
sum. The delay line carries the iteration's input sample and valid bit to the
subtractor with the same ``36 + 8M`` cycles.

The observation capture bus passes through on its own, with two registers,
so ``obs_out`` equals ``obs_in`` delayed by exactly 2 cycles.

Settings
--------

Software writes thresholds and profile selects into staging registers on
``hclk`` and then commits them. A commit copies the staging registers into a
committed set (``ACTIVE_*``), computes ``KT`` for both thresholds, and sends the
set to the compute side with a four-phase request and acknowledge handshake
through two-flop synchronizers. The committed set is held stable from the
request until the acknowledge has returned to zero, so the compute side can take
it in any cycle.

1. Fabric side, with the handshake idle: committed set written, ``req`` raised
   in the next ``hclk`` cycle.
2. Compute side: ``req`` seen through two ``clk`` flops. In the next cycle both
   iterations take the set (both ``KT`` values and both profile selects), and a
   counter starts.
3. Compute side: 16 cycles later ``ack`` rises. By then every filter has
   started a window with the new profile, since a window starts at least every
   8 cycles.
4. Fabric side: ``ack`` seen through two ``hclk`` flops, ``req`` falls.
   The compute side drops ``ack`` when it sees ``req`` low, and the handshake
   is idle again once the fabric side sees ``ack`` low.

``STATUS.busy`` is high from the commit until the handshake is idle again. It
reads 0 at most 16 ``hclk`` cycles after a commit made while idle, and a
profile that was deselected by that commit is then idle and may be rewritten.
``busy`` is also high while the reload after a compute reset runs.

A threshold applies from the first sample that reaches the compare (clipper
stage 10) after the set is taken. An output also carries the filtered noise of
its ``M`` neighbours on either side, in both iterations, so outputs near a
change mix noise clipped under the old and the new thresholds. Every sample
presented at least ``16M + 8`` cycles (248 at 31 taps) after the take is
processed with the new thresholds alone. A profile applies from the first window whose
address register takes phase 0 after it. Iteration 1 and iteration 2 take the
set in the same cycle, so for up to one iteration's latency a sample can meet
the old set in iteration 1 and the new set in iteration 2.

A commit made while the handshake is busy is remembered, and a new transfer
starts from the staging registers as they are once the handshake is idle.
Commits made before the remembered transfer starts merge into it, and a
commit made while it runs is remembered again. ``busy`` reads 0 at most 32
``hclk`` cycles after the last commit. Software that needs to know when
its values are in use polls ``STATUS.busy``.

The defaults are thresholds of 0xFFFF and profile 0 for both carriers. With
them the block passes samples through unchanged, with the same latency.

Clip counters
-------------

From release 1.1 each iteration counts the valid samples that its clipper
clips, so that software can see how often each threshold acts. A sample is
clipped when its magnitude exceeds the committed ``KT`` in the compare of
clipper stage 10 (``x > KT``, the strict compare that gives a non-zero excess).
An empty slot is never counted. The counts are 16 bits wide and stop at
65,535. Software reads both in ``CLIP_COUNT`` (:doc:`interface`), iteration 1
in bits 15:0 and iteration 2 in bits 31:16.

A count covers the samples compared against one committed set. Each sample is
counted under the set that its compare used, which is the set that clipped it.
The compare of a sample presented in cycle ``a`` is made in cycle ``a + 9``, and
the set taken in cycle ``t`` is used from cycle ``t + 1``, so a sample whose
compare falls in the take cycle itself still counts under the old set.

The counts live on the compute side, where each iteration keeps a running
count and a held count. In the cycle after a take, which is the cycle in which
the result of the take cycle's compare is registered, the running count plus
that result is copied into the held count and the running count restarts from
zero. Both saturate at 65,535. The held counts then stay still until the next
take, and ``ack`` rises 14 cycles after they change. In the ``hclk``
cycle in which the fabric side sees ``ack`` (step 4 of the transfer above), it
copies both held counts into ``CLIP_COUNT``. ``CLIP_COUNT`` therefore changes
only while ``STATUS.busy`` is high. Once ``busy`` reads 0 after a commit that
was written while ``busy`` read 0, it holds exactly the clips under the set
that the commit replaced. A read while
``busy`` is high returns the value from before or after the copy, never a mix
of the two, since the copy is made on ``hclk``.

A commit while busy gives a further transfer, and each transfer copies the
counts at its acknowledge. Once ``busy`` reads 0 the register holds the clips
under the set that was in use between the last two takes. The counts that
earlier transfers copied are overwritten while ``busy`` is still high, so
software never sees them, and the clips under the sets that they replaced
are lost. The automatic commit after a fabric
reset is an ordinary transfer and copies the counts in the same way.

The count stops at 65,535 rather than wrapping, so a saturated value means
"at least 65,535". At one sample in 8 cycles a count saturates after
524,280 cycles (466 us at 889 ps, 437 us at 833 ps) of clipping samples.

Resets of the counters
~~~~~~~~~~~~~~~~~~~~~~

The compute reset clears the running and held counts. No sample is accepted
until the compute side has taken a set again (see Compute reset), so the
reload after the reset loads 0 into ``CLIP_COUNT``, or, where the compute
side took a transfer that was running at the reset before the reload, the
clips counted since that take. Clips counted between the last take before
the reset and the reset are lost. ``CLIP_COUNT`` itself is on the
fabric side and keeps its value through a compute reset until that copy.

A compute reset can meet a transfer in one case that has no exact outcome.
The internal reset clears the held counts and ``ack`` together, two to three
``clk`` cycles after ``rst_n`` falls. If that happens after ``ack`` has risen
and before the fabric side has copied the counts (at most three ``hclk``
cycles), the fabric side may still see ``ack`` and copy counts that are
changing. ``CLIP_COUNT`` can then hold the old counts, zero, or any mix of
the two, bit by bit, until the next transfer. The window therefore opens when
``rst_n`` falls up to three ``clk`` cycles before ``ack`` rises. The transfer
itself is still taken, so the settings are not affected.

The fabric reset clears ``CLIP_COUNT`` at its first ``hclk`` edge, so a read
in the first cycle after the reset ends returns 0. The compute side keeps
counting. The automatic commit's transfer then copies the clips counted since
the compute side's last take, so the counts held for a transfer that the
reset interrupted are lost.

Register reads and the metal revision
-------------------------------------

From release 1.4, a taken AHB-Lite read that is word-sized and aligned never
gets the ERROR response. A read of an address with no readable register
(0x02C to 0xFFF, and the write-only coefficient space 0x1000 to 0x1FFF)
completes with zero wait states, ``hrdata`` 0 and no change of state, and a
read of a register returns it only at its own address. Writes there, writes
to read-only registers and transfers that are not word-sized and aligned
keep the two-cycle ERROR response. ``CONFIG`` bits 11:8 hold the metal
revision of the tape-out base: 0 in releases 1.0 to 1.3 and in the 1.2 GHz
grade, 1 in release 1.4, and one more in each later release made in the
metal layers alone, so that software can tell a fixed part from the base.
Release 1.5, the compact derivative, has this read rule in its logic and
reads revision 1 as well, since its function is release 1.4's. Metal
revisions are numbered in one sequence over the block's tape-out base and
the derivative, so that a number always names one fix: the next metal-only
release of either part reads 2. The registers and responses are listed in
:doc:`interface`.

Resets
------

``rst_n`` resets the compute domain and ``hresetn`` the fabric domain, each
active low. Either can be asserted alone.

Compute reset
~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously into a reset synchronizer, whose output is
released two ``clk`` edges after ``rst_n`` rises. Two further plain flops then
drive every synchronous reset and every clock-gate enable of the compute
domain, so both edges of the internal reset are synchronous to ``clk``. The
internal reset is high after the second ``clk`` edge following the fall of
``rst_n``, so registers are first cleared at the third edge, and it is low
after the fourth edge following the rise of ``rst_n``. ``test_mode`` bypasses
the synchronizer, so in test mode the internal reset is low after the second
edge following the rise of ``rst_n``. With ``test_mode`` high and ``scan_en``
low the block otherwise works as in functional use.

During the internal reset every valid bit, strobe, counter, tap line and the
grid error are cleared, ``m_axis_tvalid`` and ``obs_out_valid`` are low, and the
compute side's settings return to the defaults. An output due at the first
or second ``clk`` edge after ``rst_n`` falls still leaves, unchanged. From the
third edge no sample presented before the reset leaves. The compute side asks the fabric side for the
committed set with a level ``need``, which rises with the internal reset and
reaches the fabric side through two ``hclk`` flops, so the transfer may already
be under way when the reset ends. The
fabric side answers with a transfer of the committed set, unchanged. Until the
compute side has taken that set it ignores ``s_axis_tvalid``. The observation
bus is blocked only during the reset itself. ``STATUS.ready`` shows, through a
synchronizer, that the compute side has taken a set since its last reset. With
the stated clocks, and with the handshake idle, the first sample is accepted
at most 32 ``clk`` cycles after ``rst_n`` rises: 4 for the reset, up to 4
``hclk`` cycles for ``need`` and the request, and 3 for the request's
synchronizer. If a transfer is already running, the reload follows it, which
adds up to 16 ``hclk`` cycles.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is sampled as a synchronous reset on ``hclk``, since AHB-Lite
releases it in step with that clock. The AHB-Lite slave therefore takes a
transfer in the first cycle after the reset ends. From the first ``hclk``
edge of the reset the slave drives ``hreadyout`` high, ``hresp`` OKAY and
``hrdata`` zero, and it takes no transfer and holds every SRAM write enable off
while ``hresetn`` is low. The bus outputs come from registers alone, so that no
path runs from ``hresetn`` straight to an output.

The reset returns the staging registers to the defaults and clears a
remembered commit and the handshake's request. It leaves the committed set as
it was, because the compute side may be taking it at that moment. The fabric
side then commits the staging registers once by itself: with the handshake
idle, at the fourth ``hclk`` edge after the last edge that samples
``hresetn`` low, so staging writes taken in the first two cycles after the
reset are part of it; otherwise as soon as the handshake is idle.
Unless software has written the staging registers by then, the compute side
takes the defaults within 8 ``hclk`` cycles of the reset's end when the
handshake was idle, and within 24 when a transfer was in flight, and
``ACTIVE_*`` read back what it uses. Until that transfer is taken the compute
side keeps its previous set. The output becomes the input exactly for every
sample presented at least ``16M + 8`` cycles after the take.

Clocks and test
---------------

``clk`` (889 ps, or 833 ps in the 1.2 GHz speed grade of release 1.2, which
the document Release 1.2: the 1.2 GHz speed grade describes) reaches the
datapath, the SRAMs' read side and the observation
pipeline. ``hclk`` (4 ns, asynchronous to ``clk``) reaches the AHB-Lite slave,
the staging and committed registers and the SRAMs' write side. The SRAMs are
the only path between the domains besides the settings handshake and the status
synchronizers. In the ``shift`` mode both clocks run at 10 ns with ``scan_en``
and ``test_mode`` high. Both resets, ``rst_n`` and ``hresetn``, must follow
a scan shift before functional use, since chain 0 holds the whole ``hclk``
domain, which only ``hresetn`` resets.

Registers that load once a slot (clipper stages, tap lines, delay lines,
compute-side settings) sit behind clock gates, enabled by the strobe that
travels with their data or by the take of a set, each enable OR-ed with the
internal reset so that a reset reaches them. Registers on port paths (the
stream input and output registers, both observation banks and the AHB-Lite
slave) stay on ungated branches. The MAC stages and coefficient registers run
every cycle.

From release 1.6 on, each of the four product registers of a MAC (a times the
I sum, b times the Q difference, a times the Q sum, minus b times the I
difference) sits behind a clock gate of its own. Its enable is high while the
register's pre-add operand is nonzero, in the cycle after, and in reset. With
a zero operand every row of the product is a constant that does not depend on
the coefficient, so a register whose operand was zero in the last cycle
already holds what it would load, and the outputs do not change in any cycle.
A gated product register keeps what a scan shift left until its operand is
next nonzero, and the compute reset loads it.
The document Release 1.6: the compact derivative at lower power gives the
reason and the tests.

The clip counters' held counts cross to ``hclk`` as held data. They change
only in the cycle after a take, and the fabric side copies them only in the
cycle in which its ``ack`` synchronizer first shows the acknowledge, which
rises 14 cycles after the change. The copy's enable therefore follows from a
synchronizer, and the data is still for at least 14 ``clk`` cycles before
``ack`` rises until the next take, which cannot come before the fabric side
has dropped ``req``, except after a compute reset (see Resets of the
counters).

The design is fully scanned. Scan flops replace plain ones after the floorplan,
and the chains are stitched by location after the first global placement. Chain
0 holds the ``hclk`` domain and chains 1 to 7 the ``clk`` domain. The scan ports
stand in the RTL from the start with ``scan_out`` tied low. ASAP7 scan flops
have no asynchronous reset, so the datapath uses synchronous resets and only
the reset synchronizer's flops stay off the chains. From release 1.3 on, the
unused spare flops, whose clock and scan pins are tied low, are off the
chains too. A spare flop that a fix puts to use joins the chain of its clock.

The slot phase, the accumulator clear, the registered SRAM data and the pre-add
outputs each reach every MAC of both carriers. The RTL keeps one copy of each,
and the physical flow clones them from placed timing so that no datapath
register drives more than 24 loads. The limit holds for every register of the
``clk`` domain, the second flop of the reset pipeline included. The first flop
of the reset pipeline stays single, because copies of it could take the
reset's asynchronous assertion in different cycles, and the ``hclk`` side (the
AHB-Lite slave and the fabric half of the settings transfer) is not datapath
and is buffered by the flow's repair.

Floorplan
---------

The data flows from west to east. Iteration 1 fills the west half of the core
and iteration 2 the east half. In each half the clipper sits at the west end,
the tap line and delay line run east along the middle, carrier 0's MACs lie
north of them and carrier 1's south, and the subtractor sits at the east end.
Each SRAM stands against the north (carrier 0) or south (carrier 1) core
edge just east of its iteration's clipper, with its pin edge facing east into
its MAC array, and keeps a 2 um halo. Its pins lie on M4 tracks when its
origin is a multiple of the 0.048 um track pitch. The south SRAMs sit on the
core edge, which is such a multiple, and the north SRAMs stand up to one pitch
below it.

The observation bus enters on the north edge and leaves on the south edge in a
band about 30 um wide, centred on the boundary between the iterations, where
only the stream between the iterations crosses it. Its first register bank
sits near the north edge and its second near the south edge. The west edge
carries the input stream at its middle, AHB-Lite north of it, and clocks,
resets and test ports south of it. The east edge carries the output stream.

The die is a rectangle of 1.6:1, long side east-west, and the core inside it
is sized for 54% utilization from the synthesis with every flop counted as a
scan flop. At 31 taps (run S3) the cells take 8,061.0 um2 that way and the
four SRAMs 1,123.6 um2, so the core needs 17,008.5 um2. With the core margin
``m = 2.16`` um on every side, a die of height ``h`` and width ``1.6 h`` has a
core of ``(1.6 h - 2m)(h - 2m)``, which gives ``h = 106.62`` um. The core height
is then rounded to whole rows of 0.27 um and the width to sites of 0.054 um:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core, 3,080 sites by 379 rows
     - 166.32
     - 102.33
     - 17,019.5
   * - Die
     - 170.64
     - 106.65
     - 18,198.8

The die is 1.600:1 and the core starts at 53.97%. The outline was fixed at
the RTL freeze, and the floorplan and scan check holds the die's aspect within
0.5% and the starting utilization within 53.8% to 54.2%.

Cells are LVT, with SLVT on critical paths for at most 35% of the cell
count. After placement no datapath register drives more than 24 loads. Signals
route on M1 to M7. The power grid has M1 and M2 rails, straps on M5
and M6, and M8 and M9 straps that bring the supply in from above. The static
drop stays within 3% of each rail, with each SRAM's power taken from its
Liberty view.
