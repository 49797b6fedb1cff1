Pipeline stage timing
=====================

The table gives the worst setup slack into each clipper, filter and
subtractor stage at SS, with extracted wires and propagated clocks, on the
routed design of runs F2 and F3 (the build of 43b96c0). It shows how evenly
the fixed latency is spent. The vectoring and rotation stages, the compare, the pre-add, the
accumulate stage, the MAC sum and the carrier sum have 26 to 77 ps of slack
out of the 889 ps period, while the fold, the rounding of the noise, the
multiply, the coefficient register and the filter output register keep 119 to
705 ps, and the subtractor's rounding and saturation stages 89 to 144 ps. The
coefficient register's margin is what is left after the SRAM's read, which is
an estimate from a typical-only timing view. The table is written by ``scripts/stage_table.tcl``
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
     - 119.0
     - 186.3
     - ``out_valid_q$_SDFF_PP0_/QN``
     - ``u_iter1.u_clipper.s01_y_q[17]$_SDFF_PP0_/D``
   * - Clipper 2, vectoring
     - 94
     - 31.6
     - 31.2
     - ``u_iter2.u_clipper.s01_x_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s02_y_q[19]$_DFF_P__clone2/D``
   * - Clipper 3, vectoring
     - 96
     - 30.1
     - 29.5
     - ``u_iter2.u_clipper.s02_y_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s03_x_q[18]$_DFF_P_/D``
   * - Clipper 4, vectoring
     - 100
     - 26.1
     - 29.1
     - ``u_iter1.u_clipper.s03_x_q[4]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s04_x_q[12]$_DFF_P_/D``
   * - Clipper 5, vectoring
     - 104
     - 37.2
     - 33.6
     - ``u_iter2.u_clipper.s04_y_q[6]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s05_y_q[19]$_DFF_P__clone1/D``
   * - Clipper 6, vectoring
     - 108
     - 39.5
     - 34.3
     - ``u_iter2.u_clipper.s05_x_q[8]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s06_y_q[19]$_DFF_P_/D``
   * - Clipper 7, vectoring
     - 111
     - 41.4
     - 37.1
     - ``u_iter2.u_clipper.s06_y_q[10]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s07_y_q[19]$_DFF_P_/D``
   * - Clipper 8, vectoring
     - 114
     - 40.2
     - 35.7
     - ``u_iter2.u_clipper.s07_y_q[13]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s08_y_q[18]$_DFF_P_/D``
   * - Clipper 9, vectoring
     - 78
     - 66.9
     - 68.9
     - ``u_iter1.u_clipper.s08_y_q[19]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s09_x_q[9]$_DFF_P_/D``
   * - Clipper 10, compare and excess
     - 81
     - 63.3
     - 77.3
     - ``u_settings_cdc.kt1_q[0]$_SDFF_PP1_/QN``
     - ``u_iter1.u_clipper.s10_excess_q[17]$_DFF_P_/D``
   * - Clipper 11, rotation
     - 122
     - 40.3
     - 31.0
     - ``u_iter2.u_clipper.s10_excess_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s11_x_q[19]$_DFF_P_/D``
   * - Clipper 12, rotation
     - 116
     - 36.5
     - 53.6
     - ``u_iter1.u_clipper.s11_x_q[2]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s12_x_q[19]$_DFF_P_/D``
   * - Clipper 13, rotation
     - 110
     - 36.9
     - 31.3
     - ``u_iter2.u_clipper.s12_x_q[4]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s13_x_q[19]$_DFF_P_/D``
   * - Clipper 14, rotation
     - 106
     - 29.4
     - 29.3
     - ``u_iter2.u_clipper.s13_x_q[6]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s14_x_q[18]$_DFF_P_/D``
   * - Clipper 15, rotation
     - 100
     - 36.2
     - 29.6
     - ``u_iter2.u_clipper.s14_y_q[8]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s15_y_q[14]$_DFF_P_/D``
   * - Clipper 16, rotation
     - 97
     - 35.2
     - 36.2
     - ``u_iter1.u_clipper.s15_y_q[10]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s16_y_q[19]$_DFF_P_/D``
   * - Clipper 17, rotation
     - 92
     - 39.6
     - 35.0
     - ``u_iter2.u_clipper.s16_y_q[12]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s17_y_q[19]$_DFF_P_/D``
   * - Clipper 18, rotation
     - 86
     - 32.2
     - 35.3
     - ``u_iter1.u_clipper.s17_x_q[14]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s18_x_q[19]$_DFF_P_/D``
   * - Clipper 19, gain products
     - 150
     - 40.0
     - 54.3
     - ``u_iter1.u_clipper.s18_x_q[3]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s19_prod_i_q[32]$_DFF_P_/D``
   * - Clipper 20, rounding and unfold
     - 50
     - 198.3
     - 236.8
     - ``u_iter1.u_clipper.s19_prod_q_q[2]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s20_noise_q_q[11]$_SDFF_PP0_/D``
   * - Pre-add
     - 416
     - 72.0
     - 63.4
     - ``u_iter2.u_tap_line.bcast_phase_q[2]$_SDFF_PP0_/QN``
     - ``u_iter2.u_tap_line.bcast_preadd_sum_q_q[0][11]$_DFF_P__clone1/D``
   * - Coefficient register
     - 512
     - 566.7
     - 568.5
     - ``u_iter1.u_bank0.u_ram.u_macro/rdata_out[61]``
     - ``u_iter1.u_bank0.bcast_coef_q[61]$_DFF_P__clone1/D``
   * - Multiply
     - 1856
     - 148.3
     - 134.6
     - ``u_iter2.u_bank0.bcast_coef_q[63]$_DFF_P_/QN``
     - ``u_iter2.u_bank0.mac[1].mult_b_diff_q_q[15]$_DFF_P_/D``
   * - Accumulate
     - 544
     - 34.7
     - 29.0
     - ``u_iter2.u_bank0.mac[0].mult_a_sum_i_q[8]$_DFF_P_/QN``
     - ``u_iter2.u_bank0.acc_i_q[0][33]$_DFF_P_/D``
   * - MAC sum
     - 272
     - 37.1
     - 33.0
     - ``u_iter2.u_bank1.acc_i_q[0][0]$_DFF_P_/QN``
     - ``u_iter2.u_bank1.sum_i_q[33]$_DFF_P_/D``
   * - Filter output
     - 272
     - 700.3
     - 704.5
     - ``u_iter1.u_bank1.sum_q_q[33]$_DFF_P_/QN``
     - ``u_iter1.u_bank1.out_q_q[33]$_DFF_P_/D``
   * - Subtractor 1, carrier sum
     - 208
     - 44.2
     - 33.4
     - ``u_iter2.u_bank0.out_i_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_subtract.sub1_sum_i_q[33]$_DFF_P_/D``
   * - Subtractor 2, rounding
     - 168
     - 129.0
     - 143.9
     - ``u_iter1.u_subtract.sub1_sum_i_q[10]$_DFF_P_/QN``
     - ``u_iter1.u_subtract.sub2_round_i_q[24]$_DFF_P_/D``
   * - Subtractor 3, subtraction and saturation
     - 69
     - 89.0
     - 90.2
     - ``u_iter1.u_subtract.sub2_data_q[16]$_DFF_P_/QN``
     - ``u_iter1.u_subtract.sub3_data_q[16]$_DFF_P_/D``
