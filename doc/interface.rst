Belluno-CFR interface
=====================

This page gives what is seen at the ports and registers of ``belluno_cfr``.
The arithmetic and the timing behind it are in :doc:`spec`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - compute clock, 889 ps (833 ps in the speed grade of release 1.2)
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - compute reset, active low, asserted asynchronously
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - west
     - input sample, I in 15:0, Q in 31:16, Q1.15
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - input sample valid, one cycle per sample
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - east
     - output sample, same format, zero while ``m_axis_tvalid`` is low
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - output sample valid, exactly ``L`` cycles after its input
   * - ``obs_in_data``
     - in
     - 256
     - ``clk``
     - north
     - observation capture bus in
   * - ``obs_in_valid``
     - in
     - 1
     - ``clk``
     - north
     - observation capture valid in
   * - ``obs_out_data``
     - out
     - 256
     - ``clk``
     - south
     - ``obs_in_data`` delayed by 2 cycles
   * - ``obs_out_valid``
     - out
     - 1
     - ``clk``
     - south
     - ``obs_in_valid`` delayed by 2 cycles, low during a compute reset
   * - ``hclk``
     - in
     - 1
     -
     - west
     - fabric clock, 4 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - west
     - fabric reset, active low, synchronous
   * - ``hsel``, ``haddr[12:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - west
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - west
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - west
     - scan shift enable and test mode, low in functional use
   * - ``scan_in[7:0]``
     - in
     - 8
     - both
     - west
     - scan chain inputs, chain 0 on ``hclk``, chains 1 to 7 on ``clk``
   * - ``scan_out[7:0]``
     - out
     - 8
     - both
     - west
     - scan chain outputs, tied low in the RTL

Input stream
------------

A valid on ``s_axis`` is accepted, ignored or dropped as the slot-grid table
of :doc:`spec` says. A dropped sample sets ``STATUS.grid_error``. An accepted
sample leaves ``L = 66 + 8 * TAPS`` cycles later (314 at 31 taps). Between
bursts the block re-aligns to the first valid once it is empty, so a stream
may start at any cycle. Within a burst, valids must keep to the 8-cycle grid,
and any slot may be left out.

Registers
---------

The slave decodes ``haddr[12:0]``. Bit 12 selects the coefficient space. All
registers are 32 bits wide, and unlisted bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43465231
     - block identifier
   * - 0x004
     - ``THRESH1``
     - RW
     - 0x0000FFFF
     - 15:0 staging threshold of iteration 1, unsigned Q1.15
   * - 0x008
     - ``THRESH2``
     - RW
     - 0x0000FFFF
     - 15:0 staging threshold of iteration 2
   * - 0x00C
     - ``PROFILE``
     - RW
     - 0
     - 3:0 staging profile of carrier 0, 7:4 of carrier 1
   * - 0x010
     - ``COMMIT``
     - WO
     - 0
     - bit 0 commits the staging registers; bit 1, written together with bit
       0, clears ``grid_error`` when the set is taken, and alone does nothing;
       reads 0
   * - 0x014
     - ``STATUS``
     - RO
     - 0x1 (``busy``) after a fabric reset
     - bit 0 ``busy``, bit 1 ``ready``, bit 2 ``grid_error``; ``busy`` reads 1
       after a fabric reset until the automatic commit has been taken
   * - 0x018
     - ``ACTIVE_THRESH1``
     - RO
     - (kept)
     - 15:0 committed threshold of iteration 1
   * - 0x01C
     - ``ACTIVE_THRESH2``
     - RO
     - (kept)
     - 15:0 committed threshold of iteration 2
   * - 0x020
     - ``ACTIVE_PROFILE``
     - RO
     - (kept)
     - 3:0 committed profile of carrier 0, 7:4 of carrier 1
   * - 0x024
     - ``CONFIG``
     - RO
     - ``TAPS``, and the metal revision in 11:8
     - 5:0 filter length; 11:8 metal revision: 0 in releases 1.0 to 1.3 and
       in the 1.2 GHz grade, 1 in releases 1.4 and 1.5, one more in each
       later metal-only release of either part; other bits 0. Releases 1.4
       and 1.5 read 0x0000011F
   * - 0x028
     - ``CLIP_COUNT``
     - RO
     - 0
     - 15:0 clipped samples of iteration 1, 31:16 of iteration 2, under the
       set before the last transfer, each saturating at 65,535 (release 1.1)
   * - 0x1000 to 0x1FFF
     - coefficients
     - WO
     - none
     - see below

(kept) means that a fabric reset leaves the value as it was, and the automatic
commit after the reset then loads the staging registers' values. After
power-up, with both resets applied, the ``ACTIVE_*`` registers hold the
defaults once ``STATUS.ready`` reads 1.

``CLIP_COUNT`` is loaded by every transfer of a set, in the ``hclk`` cycle in
which the fabric side sees the compute side's acknowledge, with the clips
counted under the set that the transfer replaced. A clip is a valid sample
whose magnitude exceeds the committed ``KT`` in the clipper's compare, and an
empty slot is never one. Once ``busy`` reads 0 after a commit written while
``busy`` read 0, the register holds exactly the clips under the set that was
in use before that commit.

``busy`` is high from a commit until the compute side uses the set, ``ready``
is high once the compute side has taken a set since its last reset, and
``grid_error`` is the sticky flag of a dropped off-grid sample. ``busy`` is
also high while the reload after a compute reset runs. ``ready`` and
``grid_error`` come through two-flop synchronizers from ``clk``. They restart
at 0 with a fabric reset, so a read taken in the first cycle after the reset
returns them as 0; from the next read on they show the compute side's
values.

Coefficient space
~~~~~~~~~~~~~~~~~

A write of one 32-bit coefficient lands in one half of one SRAM word.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Meaning
   * - 11:10
     - SRAM: 0 iteration 1 carrier 0, 1 iteration 1 carrier 1, 2 iteration 2
       carrier 0, 3 iteration 2 carrier 1
   * - 9:6
     - profile ``P``
   * - 5:3
     - word ``w`` within the profile
   * - 2
     - half: 0 for coefficient ``2w`` (word bits 31:0), 1 for ``2w + 1`` (63:32)

The data has ``a`` in bits 15:0 and ``b`` in bits 31:16, both signed Q1.15.
Coefficient ``k`` of profile ``P`` of SRAM ``s`` is therefore at byte address
``0x1000 + 0x400 s + 0x40 P + 4 k``. The SRAM is written at the end of the
write's data phase, through the 64-bit write mask, so the other half of the
word is kept.

AHB-Lite behaviour
------------------

A transfer is taken in its address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers get a
zero-wait OKAY and change nothing. A taken transfer gets a zero-wait OKAY
unless it is one of the errors below, which get the two-cycle ERROR response
(``hreadyout`` low with ``hresp`` high, then ``hreadyout`` high with ``hresp``
high) and change nothing.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response
   * - ``hsize`` other than word, or ``haddr[1:0]`` not zero, read or write,
       at any address
     - ERROR
   * - write of an address in 0x02C to 0xFFF (0x028 to 0xFFF in release 1.0)
     - ERROR
   * - read of an address in 0x02C to 0xFFF (0x028 to 0xFFF in release 1.0)
     - ERROR in releases 1.0 to 1.3 and the grade; from release 1.4, OKAY,
       data 0
   * - write to ``ID``, ``STATUS``, ``ACTIVE_*``, ``CONFIG`` or ``CLIP_COUNT``
     - ERROR
   * - read of the coefficient space (0x1000 to 0x1FFF)
     - ERROR in releases 1.0 to 1.3 and the grade; from release 1.4, OKAY,
       data 0
   * - read of ``COMMIT``
     - OKAY, data 0

From release 1.4 a register dump that reads the whole window word by word
therefore never meets an ERROR: every word-sized, aligned read completes with
zero wait states, and returns 0 unless it reads one of the registers above at
its own address. A read never returns a register through the low address
bits alone: 0x044 and 0x1004 read 0, not ``THRESH1``. Such a read changes
nothing, as every read does.

Read data is driven in the data phase and is zero otherwise. A register write
takes effect at the end of its data phase.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB write, then a read of the same address in the next transfer
     - the read returns the written value
   * - coefficient write to the profile that a filter is reading
     - that filter uses unspecified coefficients until the word is rewritten
       and read again; the rest of the block is unaffected. Software fills an
       idle profile and then selects it
   * - coefficient write to an idle profile during traffic
     - no effect on the output
   * - commit while a transfer is in flight
     - remembered; a further transfer starts from the staging registers once
       the handshake is idle. Commits made before it starts merge into it, and
       a commit made while it runs is remembered again. ``busy`` reads 0 at
       most 32 ``hclk`` cycles after the last commit
   * - commit during the reload after a compute reset
     - the same: the reload's transfer finishes first, then the new set is sent
   * - fabric reset during a transfer
     - the committed set is not disturbed, so the compute side takes either
       the whole old set or nothing. The automatic commit follows
   * - a new set meets iteration 1 and iteration 2 at different samples
     - allowed: for up to one iteration's latency a sample can have used the
       old set in iteration 1 and the new one in iteration 2
   * - sample clipped in the cycle in which the compute side takes a set
     - counted under the set that its compare used. A compare in the take
       cycle uses the old set, so the sample is counted in the old set's count
   * - commit while a transfer is in flight (clip counters)
     - each transfer loads ``CLIP_COUNT`` at its acknowledge; once ``busy``
       reads 0 it holds the clips under the set in use between the last two
       takes
   * - read of ``CLIP_COUNT`` while ``busy`` is high
     - the value from before or after the load, never a mix of both
   * - count reaches 65,535
     - stays at 65,535 until the take that ends its set
   * - automatic transfer after a compute reset
     - loads 0 into ``CLIP_COUNT``, or, where the compute side took a transfer
       that was running at the reset before the reload, the clips counted
       since that take. Clips counted between the previous take and the reset
       are lost
   * - compute reset in mid-traffic (clip counters)
     - the compute side's counts are cleared, and ``CLIP_COUNT`` keeps its
       value until the next transfer loads it. A reset between the compute
       side's acknowledge and the fabric side seeing it (at most three
       ``hclk`` cycles) can leave any mix of the old value and 0 in
       ``CLIP_COUNT`` until the next transfer
   * - fabric reset in mid-traffic (clip counters)
     - ``CLIP_COUNT`` reads 0 from the first cycle after the reset, and the
       compute side keeps counting. The automatic commit's transfer loads the
       clips counted since the compute side's last take
   * - read of ``CLIP_COUNT`` in the first cycle after a reset ends
     - 0 after a fabric reset; after a compute reset, the value it held
       before the reset
   * - input valid off the slot grid while samples are in flight
     - dropped, ``grid_error`` set; samples in flight are unaffected
   * - input valid off the grid while the block is empty
     - accepted, and the grid re-aligns to it
   * - input valid before the compute side is ready after a reset
     - ignored, no error
   * - compute reset in mid-traffic
     - an output due at the first or second ``clk`` edge after ``rst_n``
       falls still leaves, unchanged; from the third edge no sample presented
       before the reset leaves. Samples presented after ``ready`` come out
       after exactly ``L`` cycles and match the model from a zero state
