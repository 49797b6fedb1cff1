H2: the grade with 1.1's outside budgets on the streams and the bus
====================================================================

Review case K1 showed that budgets counted as shares of the period leave the
top 21.8 ps less on the streams and 28.5 ps less on the observation bus at
833 ps. This run is H1 with the grade's constraints of d93a2d6, which keep
1.1's outside delays (355.6 ps and 444.5 ps) on both interfaces, built with
``THREADS=6`` into a folder of its own.

The stricter budgets cost nothing where the clock is set. Placement ended at
+8.6 ps, and the final database at +26.2 ps setup and +11.3 ps hold by the
flow's timer, with 59,909 cells, 15.1% of them SLVT, and 0 router violations.
The worst setup path moved to the accumulate stage:

.. code-block:: text

   Startpoint: u_iter1.u_bank1.mac[1].mult_a_sum_q_q[30]$_DFF_P_
   Endpoint: u_iter1.u_bank1.acc_q_q[1][26]$_DFF_P_
                                 26.20   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure, flow's timer
     - H1
     - H2
   * - Setup at SS, hold at FF (ps)
     - +26.5, +10.9
     - +26.2, +11.3
   * - Cells, SLVT share
     - 59,362, 15.7%
     - 59,909, 15.1%
   * - Hold buffers at the clock tree
     - 2,375
     - 2,539
   * - Cell area after routing (router's report)
     - 10,290 um2 (60%)
     - 10,344 um2 (61%)

The sign-off command was not run on this database. Its constraints read a
copy of the block's text, which H1 showed to hide the exceptions' reasons,
so the same settings were built again from 53c2cbd as run H3 and signed off
there.
