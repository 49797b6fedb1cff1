D2: scan links of the copies, and the derivative's spare grid
=============================================================

Two changes followed from the review (cases Q3 and Q5) and from run D1. The
cloning stage linked each register copy into its chain where it adds the
least wire (``CHAIN_COPY_LINKS=nearest``), and the spare grid started its
rows 2.3 um inside the south core edge. The layout was rebuilt from the
cloning stage at 8 threads.

.. list-table:: D1 against D2
   :header-rows: 1

   * - Figure
     - D1
     - D2
   * - Scan links, flop centre to flop centre, after cloning
     - 55.8 mm
     - 23.4 mm
   * - Global-route wire
     - 370,912 um
     - 351,050 um
   * - Tightest global-route area
     - 75%
     - 74%
   * - Setup at SS, hold at FF (flow, extracted)
     - +26.8 ps, +11.3 ps
     - +27.1 ps, +12.1 ps

The scan links before cloning come to 12.4 mm, so the copies still add
11.0 mm, most of it from the balancing step that moves flops from the end of
the longest chain to the end of the shortest.

With rows 13 um apart from 2.3 um and anchors 19 um apart, the spare report
found five cells just beyond the reach, all north of iteration 2's south
SRAM, where the grid's anchor on the SRAM had moved east off its keep-out:

.. code-block:: text

   cells beyond the reach: 5
     cell u_iter2.u_delay_line.entry_data_q\[8\]\[11\]$_DFF_P_ at (103.06, 39.02) um: 15.23 um from spare_c32

With anchors 18 um apart and one more anchor on each SRAM keep-out's
channel side, the same layout's worst cell was 14.80 um from a full cluster
(80 clusters, 1,260 spares), and every slave cell kept a full set within
14.80 um after a fix of revision 1's size.

The floorplan and scan check then failed on one chain:

.. code-block:: text

   FAIL  chain 5: 1427 flops stitched scan_in to scan_out ['u_iter1.u_bank0.bcast_coef_q[2]$_DFF_P__clone1']

The copy had been linked ahead of the chain's first flop. The stitching loop
leaves a chain's first flop behind the scan input port, so the copy kept its
original's scan input and the chain skipped a link. A copy now goes no
earlier than second place (run D3). The scan shift simulation was not run on
D2's layout; sign-off does not trace chains, so only our own check caught it.
