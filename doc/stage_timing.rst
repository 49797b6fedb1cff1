Pipeline stage timing
=====================

The table gives the worst setup slack into each clipper, filter and
subtractor stage at SS, with extracted wires and propagated clocks, on the
routed design of run F1 (c4df066). It shows how evenly the fixed latency is
spent. The vectoring and rotation stages, the pre-add, the accumulate stage,
the MAC sum and the carrier sum have 25 to 70 ps of slack out of the 889 ps
period, while the fold, the compare, the rounding of the noise, the
coefficient register and the filter output register keep 70 to 700 ps. The coefficient register's margin is
what is left after the SRAM's read, which is an estimate from a typical-only
timing view. The table is written by ``scripts/stage_table.tcl``
(``make stage_table``) and copied here unchanged.

.. list-table:: Worst setup slack into each pipeline stage at SS, in ps, on build/final/belluno_cfr.odb with extracted wires (belluno_cfr.spef) and propagated clocks
   :header-rows: 1

   * - Stage
     - Registers
     - Iteration 1
     - Iteration 2
     - Worst path from
     - To
   * - Clipper 1, fold
     - 94
     - 134.3
     - 190.5
     - ``out_valid_q$_SDFF_PP0_/QN``
     - ``u_iter1.u_clipper.s01_y_q[17]$_SDFF_PP0_/D``
   * - Clipper 2, vectoring
     - 94
     - 38.4
     - 40.2
     - ``u_iter1.u_clipper.s01_x_q[0]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s02_y_q[17]$_DFF_P_/D``
   * - Clipper 3, vectoring
     - 96
     - 33.4
     - 28.8
     - ``u_iter2.u_clipper.s02_y_q[19]$_DFF_P__clone2/QN``
     - ``u_iter2.u_clipper.s03_y_q[17]$_DFF_P_/D``
   * - Clipper 4, vectoring
     - 100
     - 42.5
     - 31.7
     - ``u_iter2.u_clipper.s03_y_q[19]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s04_x_q[16]$_DFF_P_/D``
   * - Clipper 5, vectoring
     - 104
     - 36.4
     - 33.3
     - ``u_iter2.u_clipper.s04_y_q[19]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s05_x_q[16]$_DFF_P_/D``
   * - Clipper 6, vectoring
     - 108
     - 37.2
     - 25.9
     - ``u_iter2.u_clipper.s05_x_q[8]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s06_x_q[15]$_DFF_P_/D``
   * - Clipper 7, vectoring
     - 111
     - 36.3
     - 33.9
     - ``u_iter2.u_clipper.s06_x_q[10]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s07_x_q[15]$_DFF_P_/D``
   * - Clipper 8, vectoring
     - 114
     - 32.7
     - 40.5
     - ``u_iter1.u_clipper.s07_y_q[19]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s08_y_q[13]$_DFF_P_/D``
   * - Clipper 9, vectoring
     - 78
     - 52.4
     - 46.5
     - ``u_iter2.u_clipper.s08_y_q[19]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s09_x_q[19]$_DFF_P_/D``
   * - Clipper 10, compare and excess
     - 81
     - 73.3
     - 73.7
     - ``u_iter1.u_clipper.s09_x_q[1]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s10_excess_q[17]$_DFF_P_/D``
   * - Clipper 11, rotation
     - 122
     - 42.1
     - 48.4
     - ``u_iter1.u_clipper.s10_excess_q[1]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s11_y_q[19]$_DFF_P_/D``
   * - Clipper 12, rotation
     - 116
     - 35.0
     - 37.8
     - ``u_iter1.u_clipper.s11_dir_q[2]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s12_x_q[16]$_DFF_P_/D``
   * - Clipper 13, rotation
     - 110
     - 32.4
     - 32.6
     - ``u_iter1.u_clipper.s12_x_q[4]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s13_x_q[19]$_DFF_P_/D``
   * - Clipper 14, rotation
     - 106
     - 27.6
     - 38.2
     - ``u_iter1.u_clipper.s13_y_q[6]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s14_y_q[18]$_DFF_P_/D``
   * - Clipper 15, rotation
     - 100
     - 43.0
     - 49.5
     - ``u_iter1.u_clipper.s14_y_q[0]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s15_x_q[18]$_DFF_P_/D``
   * - Clipper 16, rotation
     - 97
     - 28.7
     - 31.4
     - ``u_iter1.u_clipper.s15_dir_q[10]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s16_x_q[18]$_DFF_P_/D``
   * - Clipper 17, rotation
     - 92
     - 30.4
     - 46.9
     - ``u_iter1.u_clipper.s16_x_q[13]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s17_x_q[17]$_DFF_P_/D``
   * - Clipper 18, rotation
     - 86
     - 33.1
     - 45.9
     - ``u_iter1.u_clipper.s17_y_q[14]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s18_y_q[19]$_DFF_P_/D``
   * - Clipper 19, gain products
     - 150
     - 34.9
     - 37.3
     - ``u_iter1.u_clipper.s18_x_q[0]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s19_prod_i_q[29]$_DFF_P_/D``
   * - Clipper 20, rounding and unfold
     - 50
     - 182.0
     - 234.2
     - ``u_iter1.u_clipper.s19_prod_q_q[2]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s20_noise_q_q[11]$_SDFF_PP0_/D``
   * - Pre-add
     - 416
     - 64.5
     - 69.0
     - ``u_iter1.u_tap_line.bcast_phase_q[0]$_SDFF_PP0_/QN``
     - ``u_iter1.u_tap_line.bcast_preadd_sum_i_q[0][11]$_DFF_P__clone1/D``
   * - Coefficient register
     - 512
     - 564.7
     - 576.2
     - ``u_iter1.u_bank0.u_ram.u_macro/rdata_out[57]``
     - ``u_iter1.u_bank0.bcast_coef_q[57]$_DFF_P__clone1/D``
   * - Multiply
     - 1856
     - 141.9
     - 142.7
     - ``u_iter1.u_tap_line.bcast_preadd_diff_q_q[1][1]$_DFF_P_/QN``
     - ``u_iter1.u_bank0.mac[1].mult_b_diff_q_q[6]$_DFF_P_/D``
   * - Accumulate
     - 544
     - 25.5
     - 31.2
     - ``u_iter1.u_bank0.mac[0].mult_minus_b_diff_i_q[5]$_DFF_P_/QN``
     - ``u_iter1.u_bank0.acc_q_q[0][32]$_DFF_P_/D``
   * - MAC sum
     - 272
     - 46.6
     - 40.5
     - ``u_iter2.u_bank0.acc_q_q[1][0]$_DFF_P_/QN``
     - ``u_iter2.u_bank0.sum_q_q[33]$_DFF_P_/D``
   * - Filter output
     - 272
     - 693.0
     - 694.8
     - ``u_iter1.u_bank1.sum_q_q[33]$_DFF_P_/QN``
     - ``u_iter1.u_bank1.out_q_q[33]$_DFF_P_/D``
   * - Subtractor 1, carrier sum
     - 208
     - 49.5
     - 43.9
     - ``u_iter2.u_bank1.out_q_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_subtract.sub1_sum_q_q[33]$_DFF_P_/D``
   * - Subtractor 2, rounding
     - 168
     - 131.5
     - 136.5
     - ``u_iter1.u_subtract.sub1_sum_i_q[10]$_DFF_P_/QN``
     - ``u_iter1.u_subtract.sub2_round_i_q[24]$_DFF_P_/D``
   * - Subtractor 3, subtraction and saturation
     - 69
     - 84.3
     - 63.4
     - ``u_iter2.u_subtract.sub2_data_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_subtract.sub3_data_q[5]$_DFF_P_/D``
