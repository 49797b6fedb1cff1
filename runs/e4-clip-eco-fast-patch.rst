E4: the ECO with the patch synthesized for 600 ps
=================================================

This run is the ECO as it stands in 92921ae: the patch logic synthesized for
600 ps (434 cells, 96 of them registers), placed in free sites with every
1.0 cell locked, repaired with 50 ps of setup margin and 15 ps of hold margin,
and routed with the 1.0 cells locked. It ran on the 1.0 database built from
5c069c6 with ``THREADS=8``.

The counters no longer limit the clock. The worst setup path at SS is a 1.0
MAC path, 1.0 ps worse than in 1.0 because of the new sinks on its clock
leaves, and the worst hold path is a new scan link into the readable count.

.. code-block:: text

   Startpoint: u_iter1.u_bank0.mac[1].mult_a_sum_i_q[6]$_DFF_P_
   Endpoint: u_iter1.u_bank0.acc_i_q[1][33]$_DFF_P_
                                  27.20   slack (MET)
   Startpoint: u_ahb_regs.data_addr_q[7]$_SDFFE_PP0P_
   Endpoint: u_clip_count.clip_count_q[17]$_SDFFE_PP0P_
                                   8.33   slack (MET)   (hold, FF)

Every check of our own passed on the layout: the scan shift through all 8
chains, no unknown output after reset, SLVT 13.3%, 9,987 registers with at
most 24 loads, the floorplan and scan check (chains at 182 and 1,426 to
1,427 flops), the views read-back, and the proof of the final netlist against
the patched synthesis and of that against the patched RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (flow, final stage)
     - E4
   * - Setup at SS (ps)
     - +28.2
     - +27.2
   * - Hold at FF (ps)
     - +10.7
     - +8.3
   * - Cell area after routing (um2, router's report)
     - 10,067 (59%)
     - 10,137 (60%)
   * - Cells added
     - 
     - 488: 337 patch gates, 3 buffers on patch inputs, 96 counter flops,
       2 reset copies with 2 inverters, 48 hold buffers
   * - Cells moved, removed
     - 
     - 0, 2 (the ``hrdata`` tie cells)
   * - 1.0 nets rewired
     - 
     - 157
