Integration notes
=================

Belluno-CFR is placed once per antenna path, eight times on the radio-unit
ASIC, between the carrier combiner on its west side and digital predistortion
on its east side. This page says what the chip integration team needs to
connect it, program it and close timing around it. Ports and registers are
listed in :doc:`interface`.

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
(section Resets) states what each does.

Power
-----

The supply enters from above on the block's M9 straps, which run north-south
at a pitch of 10.8 um and are the block's supply pins. The parent grid must
reach every M9 strap at least every 26 um along its length. With that feed the
block's own static drop was estimated at about 1.4% per rail on the placed
design, and feeding the straps only at their ends gave 4.5%. The derivation is
in :doc:`power`.

Port timing
-----------

The budgets below count from the mean clock arrival at the block's registers,
so the block's clock insertion delay must be allowed for at the top.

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

Hand-off views
--------------

The Makefile builds the views from a clean checkout (``make handoff``): GDS,
LEF, Liberty at the slow and fast corners, the scan-inserted netlist, SPEF and
SDC. The Liberty views are written one corner to a session, from the SDC
without its driving cells, so that neither the slow corner's delays nor the
port drivers leak into the fast view. The SRAMs are black boxes in the GDS.
The layout that passed sign-off (run F3 in ``runs/``) is the one these targets
rebuild. The latency measured by the testbench is 314 cycles at 31 taps.
