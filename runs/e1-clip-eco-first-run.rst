E1: first run of the clip counter ECO
=====================================

This run made the release 1.1 clip counters as an ECO on the final database
of release 1.0 (1.0 built with ``make handoff THREADS=8`` from 5c069c6), with
the patch logic synthesized for the 889 ps clock, repair of the new logic at
0 ps of setup margin and 10 ps of hold margin, and the 1.0 cells locked only
during legalization.

The new logic routed clean in six rounds of the router (198 violations in the
first, none from the fifth), but two results ruled the run out. Setup at SS
failed on the counters' own paths after extraction, although the placement
estimates had shown +23.6 ps after repair:

.. code-block:: text

   Startpoint: u_clip_count.running1_q[1]$_SDFFE_PP0P_
   Endpoint: u_clip_count.held1_q[0]$_SDFFE_PP0P_
                                  -12.56   slack (VIOLATED)

And the frozen check found seven 1.0 cells moved by one or two sites, all
``NOR2x1`` cells next to new cells. Legalization had not moved them, so the
router did, to reach pins.

.. code-block:: text

   fail placement: 9 changes: _073645_ (was 32.238 63.72 R0, is 32.184 63.72 R0), ...

The next run repairs the new logic with 50 ps of setup margin and 15 ps of
hold margin, and keeps the 1.0 cells locked while the router runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (flow, final stage)
     - E1
   * - Setup at SS (ps)
     - +28.2
     - -12.6 (TNS -16.4)
   * - Hold at FF (ps)
     - +10.7
     - +5.1
   * - Cells added, moved, removed
     - 
     - 470, 7, 2
   * - Nets rerouted (sign-off figure)
     - 
     - 697
