Release 1.4: metal revision 1
=============================

Release 1.4 is the first late fix of the tape-out base, release 1.3. It is
made in the metal layers alone, from 1.3's spare cells, on 1.3's final
layout. Two things change for software:

* A register dump that reads the window word by word no longer stops at the
  first ERROR. A taken read that is word-sized and aligned gets a zero-wait
  OKAY everywhere: in 0x02C to 0xFFF, and in the write-only coefficient space
  0x1000 to 0x1FFF, it returns 0 and changes nothing. Writes there, writes to
  read-only registers and every transfer that is not word-sized and aligned
  keep the two-cycle ERROR. A read never returns a register through its low
  address bits: 0x044 and 0x1004 read 0, not ``THRESH1``.
* ``CONFIG`` bits 11:8 hold the metal revision, 1 in this release (``CONFIG``
  reads 0x0000011F), so that software can tell a fixed part from the base.

The specification (section Register reads and the metal revision) and the
interface (sections Registers and AHB-Lite behaviour) state both. Everything
else is release 1.1's. The 1.2 GHz grade gets neither the fix nor spares.

Plan
----

The plan below fixed the RTL change and the netlist patch (``mrev/patch.tsv``)
before the stage's first try, run R1. This page was written beside that
try, which routed the patch at once, and its figures come from R1.

RTL change
~~~~~~~~~~

The patch on 1.1's slave changes two things. The error flop's next state is
gated for reads: a taken transfer raises ``error_first_q`` only when it is
illegal by 1.1's rule and is a write or not word-sized and aligned. The
data-phase valid keeps 1.1's rule, so a read of an unmapped or coefficient
address leaves ``data_valid_q`` low, and the read mux, which already gives 0
without a valid, returns 0. The read can therefore never alias a register,
since the register index in ``data_addr_q[5:2]`` is only used when the valid
is set. ``CONFIG``'s read value gets a constant ``METAL_REVISION`` of 1 in
bits 11:8.

This is the smallest change in gates. No register is added or changes its
meaning, the valid and the read mux stay, and only two functions change: one
flop's next state and one read-data bit.

Netlist patch
~~~~~~~~~~~~~

In 1.3's netlist the error flop's next state is
``eco_error_first_d = _047137_ & eco__0167_``, where ``_047137_`` is 1.0's
"taken and illegal" and ``eco__0167_`` is 1.1's exception, which is 0 only for
a word-sized, aligned read of ``CLIP_COUNT``. The new term is
``keep = hwrite | haddr[0] | ~hsize[1] | (hsize[0] | haddr[1] | hsize[2])``,
which is 0 for every word-sized, aligned read. ``keep`` therefore implies
``eco__0167_``, and ``_047137_ & keep`` is exactly 1.4's rule, so
``eco_0504``'s B pin takes ``keep`` in place of ``eco__0167_`` and the AND gate
that is already there gives the new next state. The four terms exist as nets
(``net1942``, ``net1913``, ``net1930`` for ``hsize[1]``, and ``_015648_`` for
the OR of three), read from 1.3's netlist, but no net holds an OR of two or
more of them, so ``keep`` takes three gates.

Bit 8 of the read data is ``eco_hrdata_new_8``, which drives the port buffer
``output2261``. A read of ``CONFIG`` in its data phase is
``config_read = _047571_ & a5 & a2``: ``_047571_`` (the inverse of
``_047570_``) is 1 for reads of the registers 0, 1, 2, 3, 5, 6, 7, 8 and 9, and
of those only ``CONFIG`` (9) has address bits 5 and 2 both set. ``a5`` is
``eco__0114_`` and ``a2`` is ``net1474``. ``eco_hrdata_new_8`` is 0 whenever
``config_read`` is 1, and an OR gate between it and the port buffer sets the
bit.

.. list-table:: Spares wired in (cluster, kind, flavour), run R1
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
     - Function
   * - ``spare_c45_nor2_0`` (NOR2x1, LVT)
     - ``net1942`` (``hwrite``), ``net1913`` (``haddr[0]``)
     - ``mrev1_read_even``
     - a read with ``haddr[0]`` low
   * - ``spare_c45_nand2_0`` (NAND2x1, LVT)
     - ``mrev1_read_even``, ``net1930`` (``hsize[1]``)
     - ``mrev1_not_word_read``
     - 
   * - ``spare_c45_or2_0`` (OR2x2, LVT)
     - ``mrev1_not_word_read``, ``_015648_``
     - ``mrev1_keep_error``, to ``eco_0504/B`` in place of ``eco__0167_``
     - ``keep``
   * - ``spare_c55_nand2_0`` (NAND2x1, LVT)
     - ``eco__0114_`` (``a5``), ``net1474`` (``a2``)
     - ``mrev1_config_index_n``
     - 
   * - ``spare_c55_nor2_0`` (NOR2x1, LVT)
     - ``mrev1_config_index_n``, ``_047570_``
     - ``mrev1_config_read``
     - ``config_read``
   * - ``spare_c55_or2_0`` (OR2x2, LVT)
     - ``eco_hrdata_new_8``, ``mrev1_config_read``
     - ``mrev1_hrdata_8``, to ``output2261/A`` in place of
       ``eco_hrdata_new_8``
     - ``hrdata[8]``

Six gates, in two clusters. Cluster 45 lies at the slave's address-phase
decode on the west edge, and the driver of every net that its three gates
join is within 8.4 um of them. Cluster 55 is the full cluster nearest to the read mux
(``_047570_``'s driver, 4.9 um away). The revision bit has to cross from the
read mux (x = 18 to 32 um) to the port buffer at the west edge (x = 2.3 um),
so one of its links is long: ``eco__0114_`` and ``net1474`` come from 19.5 and
21.5 um away, and the OR gate drives 34.8 um to ``output2261``. The paths have
well over a nanosecond to spare, so the length costs nothing that matters.

.. list-table:: Patched endpoints, 4.0 ns ``hclk`` with 2.0 ns port budgets, one corner a session (``make mrev-paths``, run R1)
   :header-rows: 1

   * - Endpoint
     - Setup at SS, 1.3 and 1.4
     - Hold at SS, 1.3 and 1.4
     - Hold at FF, 1.3 and 1.4
   * - ``error_first_q/D``
     - +1,660.7 and +1,660.7 ps
     - +52.1 and +42.0 ps
     - +22.6 and +13.4 ps
   * - ``hrdata[8]``
     - +1,388.0 and +1,355.9 ps
     - +150.8 and +181.0 ps
     - +73.7 and +88.6 ps

The worst paths through the spares themselves are the error flop's from
``hwrite`` (+1,801.8 ps setup at SS) and from ``hsize[1]`` (+13.4 ps hold at
FF), and ``hrdata[8]``'s through the OR gate (+1,355.9 ps).

The patch reroutes 17 nets, each as a whole, so their old branches move too: the 6 new gate outputs, the 2 tie nets that lose
the used inputs, the 7 nets that gain an input (``net1942``, ``net1913``,
``net1930``, ``_015648_``, ``eco__0114_``, ``net1474``, ``_047570_``), and the
2 nets that lose one (``eco__0167_``, and ``eco_hrdata_new_8``, which also
gains the OR gate). The sign-off goal holds nets rerouted at 17. Their wire
grows from 127.6 to 207.0 um (``make mrev-fix-report``), most of it on
``mrev1_hrdata_8`` (34.8 um), ``net1474`` (28.0 to 49.7 um) and
``eco__0114_`` (8.3 to 25.0 um). ``make mrev-paths`` reports the worst setup
and hold path through each of the 15 signal nets at SS and at FF, each corner
in a session of its own, on 1.3's layout and on 1.4's. Every other
net keeps its wires, since the routing session holds them as fixed special
wiring. The router draws wires on M2 to M7 and lands vias on the cells' M1
pins, so the fix is expected to change M2 to M7 and V1 to V6, and to leave
M1 (the vias' enclosures fall inside the pin shapes), M8, M9, V7, V8 and the
base layers as they are. The mask list in the Integration notes comes from a
layer-by-layer comparison of the two GDS files (``make mrev-masks``), not
from this expectation.

Cluster 45 keeps its INV, BUF, AOI21, OAI21, AOI22, XOR2, AND2, clock gate and
two flops on its tie net. Cluster 55 keeps the same and its second NAND2,
second INV, second AOI22 and two more flops. The other 79 clusters are
untouched.

Revision field
~~~~~~~~~~~~~~

``mrev1_config_read`` is 1 in the data phase of a read of ``CONFIG`` and 0
otherwise, and the read mux gives 0 in bits 11:8 of ``CONFIG``, so each bit
of the field is an OR of that net into the bit's read-data net, ahead of its
port buffer. Revision 1 sets bit 8 only. A later metal-only release with
revision r puts such an OR into each bit of 11:8 that is 1 in r and 0 in
r - 1, and takes it out of each bit that goes from 1 to 0, putting the port
buffer back on the mux's net. The OR is an OR2 spare, or a NOR2 with an INV,
since no net holds the complement of ``mrev1_config_read``. Cluster 55 has
no second OR2, so revision 2 moves the OR2 that revision 1 uses: its A pin
goes to bit 9's mux net and its output to bit 9's port buffer, and
``output2261/A`` goes back to ``eco_hrdata_new_8``. The RTL's
``METAL_REVISION`` and the testbench's expected ``CONFIG`` change with it.
Four bits allow 15 metal revisions.

Verification
------------

The testbench and model changes are patches on 1.1's, as the RTL's are
(``mrev/tb.patch`` and ``mrev/model.patch``). The patched model gives the
register map and bus responses of 1.4 (response and read value for an
address, a direction and a size), with unit tests, and writes the table
``register_map.hex`` that the bench reads. The ``ahb`` run now expects OKAY
and 0 where 1.1 expected ERROR on word reads of unmapped and coefficient
addresses, and ``CONFIG`` 0x0000011F. The new ``register_map`` run plays the
model's table back to back (every word of 0x000 to 0xFFF, a sweep of the
coefficient space with the first and last word of each SRAM and every
profile's first word, sizes and alignments on reads and writes at register,
unmapped and coefficient addresses), and then the bus cases: transfers in the
cycle right after an ERROR, unmapped and register reads back to back in both
orders, IDLE, BUSY and unselected transfers to unmapped addresses, reads held
by another slave's wait states, and an unmapped read followed by a register
write and its read. Every readable register is compared with its expected
value before and after, and four impulse segments through profile 2 show
that no refused write and no read changed a coefficient.

The run failed on 1.1's RTL and on a copy of 1.4's RTL whose data-phase valid
follows the new rule, so that 0x1004 reads ``THRESH1``, and ``make
mrev-mutants`` shows it and ``ahb`` failing on each of 22 one-line mutants of
the changed lines. The final netlist is
proved against the synthesis of 1.4's RTL (``make mrev-equiv``), and the
sign-off command's ``equiv``, ``rtl`` and ``gatesim`` checks compare it with
the RTL and run the bench on it.

The stage stops on a start layout whose spare is already wired (``make
mrev-guard-bad``), and the checks of our own run with ``make mrev-checks``:
those of 1.3, the spare report with its five new bad cases, the netlist
copy's bad case, the SRAM places against 1.3's, the path and wire reports
and the mask list with its bad case.

Results
-------

The stage routed the patch at its first try (run R1), and release 1.4 passed
sign-off on that layout (run R2, SIGNOFF PASS, 29 checks). Run F9 rebuilt
the same DEF from 1.3's layout of a clean build and passed sign-off with the
same figures and its record (30 checks). Release 1.3's figures come from run
F8.

.. list-table:: Release 1.3 (run F8) against release 1.4 (run R2)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Setup, func, SS, at 889 ps
     - +31.8 ps
     - +31.8 ps
   * - Hold, func, FF
     - +7.7 ps (7.654)
     - +7.6 ps (7.636)
   * - Changed paths: setup at SS, hold at SS and FF, ``error_first_q/D``
     - +1,660.7, +52.1 and +22.6 ps
     - +1,660.7, +42.0 and +13.4 ps
   * - Changed paths: setup at SS, hold at SS and FF, ``hrdata[8]``
     - +1,388.0, +150.8 and +73.7 ps
     - +1,355.9, +181.0 and +88.6 ps
   * - Setup, shift, SS
     - +4.36 ns
     - +4.36 ns
   * - Placed cells
     - 58,806
     - 58,806 (0 added, removed, moved or resized)
   * - Spares used, by kind
     - 
     - 2 NAND2x1, 2 NOR2x1, 2 OR2x2, all LVT
   * - Spares left unused
     - 1,068
     - 1,062
   * - Nets rerouted, wire on them
     - 
     - 17, from 127.6 to 207.0 um (+79.4 um)
   * - SLVT share
     - 13.4%
     - 13.4%
   * - Power on the workload
     - 33.031 mW
     - 33.031 mW
   * - Internal, switching, leakage, clock
     - 26.134, 6.227, 0.6707, 3.230 mW
     - 26.134, 6.227, 0.6707, 3.230 mW
   * - Static drop
     - 1.23%
     - 1.23%

The block's worst hold moved by 0.02 ps on a path that the fix does not
touch, from the re-extraction of the layout. The fix does not show in the
power to three decimals: its gates switch only on bus transfers.

After the fix, 79 clusters still hold every kind unused. Cells around the
AHB-Lite slave are up to 22.44 um (``eco_0516``) from such a cluster, and 637
cells in all lie beyond 15 um of one, all near clusters 45 and 55 (review case
Z3). The next metal fix in the slave therefore reaches farther for a NAND2,
NOR2 or OR2.
