Release 1.1: clip counter ECO
==============================

Release 1.1 adds the clip counters of :doc:`spec` (section Clip counters) and
the register ``CLIP_COUNT`` of :doc:`interface`. It is made as a functional ECO
on the final database of release 1.0, the way a late change is made after
hand-off. Release 1.0 stays as it is: its RTL, constraints and layout scripts
are not edited, and ``make`` still rebuilds its database exactly, with the
ECO on top of it in ``build/clip_eco``.

Sources of the change
---------------------

The RTL, model, testbench and test changes are patches in ``eco/``, which the
build applies to a copy of the sources in ``build/clip_eco/src``
(``make eco-src``). The repository's own ``rtl/``, ``tb/``, ``model/`` and
``tests/`` are those of 1.0.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``rtl.patch``
     - new module ``cfr_clip_count`` (running, held and readable counts),
       the clipper's ``clip`` output, the settings transfer's ``count_swap``
       and ``count_capture``, and ``CLIP_COUNT`` in the AHB-Lite slave
   * - ``model.patch``
     - clip counts in the model and the case generator, and their unit tests
   * - ``tb.patch``
     - the testbench run ``clip_count``, the ``ahb`` run's new address map,
       and the new vectors

Logic of the change
-------------------

The new logic is derived as a difference against 1.0's netlist rather than
by a new synthesis of the whole block, because a whole synthesis renames
every gate and could not be laid onto 1.0's placement. We write the
difference as a small module, ``eco/clip_patch.sv``, whose inputs are nets
that exist in the 1.0 database and whose outputs replace the nets on the few
1.0 pins that change. Register outputs are taken as the scan flops give them,
inverted. The module instantiates the patched ``cfr_clip_count`` unchanged as
``u_clip_count``, so the new registers carry the names that a synthesis of
the whole patched RTL gives them. Synthesis maps the module alone with 1.0's
libraries and barred cells, for a 600 ps clock, so that its paths keep room
for the wires and clock skew of the free sites where they land.

.. list-table::
   :header-rows: 1

   * - 1.0 logic that changes
     - Difference
   * - the address-phase decode of the AHB-Lite slave
     - a word read of 0x028 is now legal, so the next state of
       ``data_valid_q`` becomes ``old | (hresetn & take & read)`` and that of
       ``error_first_q`` becomes ``old & ~read``, where ``read`` is a word
       read of 0x028. The 1.0 next state already holds the synchronous reset,
       which the new term must repeat. No other register's next state changes
   * - the read data multiplexer
     - every ``hrdata`` bit becomes ``old | (read of word 10 in the data phase
       & count bit)``. 1.0 never reads word 10, so ``old`` is 0 for it
   * - the ten ``hrdata`` bits that 1.0 ties low (16, 19 to 21, 23, 26 to 29
       and 31)
     - driven by the new logic alone. Their two tie cells are removed. The
       ECO stops if the database ties another set of bits
   * - nothing in 1.0
     - ``clip`` from the stage 10 strobe, valid and excess registers of each
       clipper, ``count_swap`` from the compute state and hold counter,
       ``count_capture`` from the fabric state and the ``ack`` synchronizer,
       and ``cfr_clip_count``

Three proofs tie the ECO to the patched RTL. The equivalence checker proves
a synthesis of the whole patched RTL equal to the patched RTL, and the ECO's
final netlist equal to that synthesis, with every register copy paired to its
original and merged back, as for 1.0's cloned netlist (``make eco-equiv``).
The sign-off command then compares the final netlist with the same synthesis
(``equiv``) and with the patched RTL (``rtl``).

Layout steps
------------

The ECO is one scripted stage, ``eco/clip_eco.tcl``, on 1.0's final database.
It records every 1.0 cell and net first, and writes the database that 1.0's
fill and extraction stage then finishes.

1. The fill goes, and incremental global routing starts.
2. The patch cells and nets are created and bound to the 1.0 nets. A patch
   input with more than one load in the patch gets a buffer of its own, so
   the 1.0 net gains one load. The pins that change move to the patch
   outputs.
3. Each new cell is placed at the mean of where its nets lead (the driver of
   a net it reads, the loads of a net it drives), in 40 rounds, and is
   legalized into free sites while every 1.0 cell is locked.
4. The counters read the reset at 33 places, more than one register may
   drive. They get two new copies of ``rst_pipe_q[1]``, each with one
   inverter, and at most 24 loads each, split by place.
5. Clock pins join the nearest leaf net that no clock gate or inversion
   separates from ``clk`` or ``hclk``, with at most four new sinks on a
   ``clk`` leaf and eight on an ``hclk`` leaf (``hclk`` has seven such
   leaves). Scan-enable pins join the nearest scan-enable net.
6. The new flops are scan flops. Chain 0 takes the 32 ``hclk`` flops. The
   ``clk`` flops are dealt from south to north over chains 1 to 7 in the
   numbers that keep the chains within one flop of each other, and each
   group goes in at the link of its chain nearest to it, away from the
   synchronizers. The new chain list and the list of register copies are
   written beside the database.
7. Every 1.0 cell and net is marked dont-touch, and repair works on the new
   logic alone, with 50 ps of setup margin and 15 ps of hold margin, since
   placement estimates read the new paths 35 ps better than the routed
   layout in the first run.
8. The wires of every 1.0 net whose pins changed are removed, and the router
   connects them and the new nets. The 1.0 cells stay locked while it runs,
   because it otherwise shifted seven of them by a site.

Sign-off of the ECO
-------------------

``signoff/belluno_cfr_eco.toml`` includes the same locked limits, names the
patched RTL and testbench (``eco/design.json``), and compares the final layout
with 1.0's final layout in a ``[frozen]`` table. It keeps ports, pins, pin
order, outline and placement, with the two removed tie cells as the only
exceptions. It leaves out ``netlist`` and ``logic``, because the change is
functional, ``clock_tree``, because new sinks join existing leaf nets, and
``base_layers``, because new cells are placed. Its own goals bound the cells
moved (none), removed (the two ties), added and the nets rerouted.

``make signoff`` builds and signs off 1.0 first and then the ECO on 1.0's
database (``make eco-signoff``), with the checks of our own on the ECO layout
(``make eco-checks``) and the equivalence proofs (``make eco-equiv``). CI
applies the patches, runs the patched model's unit tests and the ECO
configuration's lock, design and bench checks.

Results
-------

Run F6 built and signed off both releases from a clean checkout (records E1
to E5 in ``runs/`` show how the stage got there). The ECO added 488 cells
(337 patch gates, 3 buffers on patch inputs, 96 counter flops, 2 reset copies
with their inverters and 48 hold buffers), removed the two tie cells, moved
no 1.0 cell and rewired 157 1.0 nets. The sign-off command counts 690 nets
rerouted. Setup at SS stays at +31.8 ps, hold at FF falls from +9.8 ps to
+7.7 ps on a new scan link, and power on the workload rises from 32.8 mW to
33.0 mW. The counters' worst path keeps +100.4 ps at SS. The layout picture
of the README marks the new cells.
