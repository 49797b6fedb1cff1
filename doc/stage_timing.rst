Pipeline stage timing
=====================

The table gives the worst setup slack into each clipper, filter and
subtractor stage at SS, with extracted wires and propagated clocks, on the
routed design of run F5 (a clean build of 3f0d4fe, 31 taps). Every stage is
one register stage of 889 ps, so the table shows how evenly the fixed latency
of 314 cycles is spent on logic.

Most of it is spent evenly. The 16 CORDIC stages of the clipper, the compare,
the gain products, the pre-add, the accumulate stage, the MAC sum, the carrier
sum and the final subtraction all keep 28 to 94 ps of slack, and the clock is
limited by the clipper's CORDIC stages: the rotation into stage 15 of
iteration 2 has the least slack, +28.2 ps by the flow's timer, and the other
vectoring and rotation stages keep 30 to 58 ps.
The sign-off command's worst setup slack on the same layout is +31.8 ps. The
stages with hundreds of ps to spare hold the pipeline's alignment rather
than logic: the fold (157 ps), the rounding and unfold into the tap line
(219 ps), the multiply (155 ps), the subtractor's rounding (139 ps), the
coefficient register behind the SRAM read (552 ps), and the filter output
register (681 ps). The coefficient
register's margin is what is left after the SRAM's read, which is an
estimate from a typical-only timing view. The table is written by
``scripts/stage_table.tcl`` (``make stage_table``) and copied here
unchanged.

.. list-table:: Worst setup slack into each pipeline stage at SS, in ps, on build/final/belluno_cfr.odb with extracted wires (belluno_cfr.spef) and propagated clocks
   :header-rows: 1

   * - Stage
     - Registers
     - Iteration 1
     - Iteration 2
     - Worst path from
     - To
   * - Clipper 1, fold
     - 92
     - 156.7
     - 233.6
     - ``out_valid_q$_SDFF_PP0_/QN``
     - ``u_iter1.u_clipper.s01_y_q[17]$_SDFF_PP0_/D``
   * - Clipper 2, vectoring
     - 94
     - 39.1
     - 38.7
     - ``u_iter2.u_clipper.s01_y_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s02_y_q[18]$_DFF_P_/D``
   * - Clipper 3, vectoring
     - 97
     - 45.8
     - 30.0
     - ``u_iter2.u_clipper.s02_y_q[19]$_DFF_P__clone2/QN``
     - ``u_iter2.u_clipper.s03_x_q[19]$_DFF_P_/D``
   * - Clipper 4, vectoring
     - 100
     - 45.8
     - 37.2
     - ``u_iter2.u_clipper.s03_y_q[19]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s04_x_q[18]$_DFF_P_/D``
   * - Clipper 5, vectoring
     - 104
     - 35.7
     - 42.4
     - ``u_iter1.u_clipper.s04_y_q[0]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s05_y_q[18]$_DFF_P_/D``
   * - Clipper 6, vectoring
     - 108
     - 33.1
     - 33.1
     - ``u_iter1.u_clipper.s05_y_q[19]$_DFF_P__clone1/QN``
     - ``u_iter1.u_clipper.s06_y_q[17]$_DFF_P_/D``
   * - Clipper 7, vectoring
     - 112
     - 34.1
     - 35.4
     - ``u_iter1.u_clipper.s06_y_q[10]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s07_y_q[18]$_DFF_P_/D``
   * - Clipper 8, vectoring
     - 114
     - 58.1
     - 43.7
     - ``u_iter2.u_clipper.s07_y_q[19]$_DFF_P__clone1/QN``
     - ``u_iter2.u_clipper.s08_y_q[18]$_DFF_P_/D``
   * - Clipper 9, vectoring
     - 78
     - 40.3
     - 53.7
     - ``u_iter1.u_clipper.s08_y_q[19]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s09_x_q[9]$_DFF_P_/D``
   * - Clipper 10, compare and excess
     - 81
     - 76.1
     - 91.2
     - ``u_iter1.u_clipper.s09_x_q[1]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s10_excess_q[0]$_DFF_P_/D``
   * - Clipper 11, rotation
     - 122
     - 53.6
     - 35.5
     - ``u_iter2.u_clipper.s10_excess_q[1]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s11_x_q[19]$_DFF_P_/D``
   * - Clipper 12, rotation
     - 118
     - 38.9
     - 31.1
     - ``u_iter2.u_clipper.s11_y_q[3]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s12_y_q[19]$_DFF_P_/D``
   * - Clipper 13, rotation
     - 111
     - 37.0
     - 30.7
     - ``u_iter2.u_clipper.s12_dir_q[4]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s13_x_q[19]$_DFF_P_/D``
   * - Clipper 14, rotation
     - 106
     - 29.9
     - 48.6
     - ``u_iter1.u_clipper.s13_x_q[6]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s14_x_q[17]$_DFF_P_/D``
   * - Clipper 15, rotation
     - 100
     - 37.5
     - 28.2
     - ``u_iter2.u_clipper.s14_dir_q[8]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s15_x_q[15]$_DFF_P_/D``
   * - Clipper 16, rotation
     - 96
     - 38.7
     - 35.0
     - ``u_iter2.u_clipper.s15_x_q[10]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s16_x_q[12]$_DFF_P_/D``
   * - Clipper 17, rotation
     - 92
     - 40.6
     - 36.0
     - ``u_iter2.u_clipper.s16_x_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s17_y_q[19]$_DFF_P_/D``
   * - Clipper 18, rotation
     - 86
     - 38.8
     - 42.2
     - ``u_iter1.u_clipper.s17_dir_q[14]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s18_y_q[19]$_DFF_P_/D``
   * - Clipper 19, gain products
     - 151
     - 33.4
     - 32.4
     - ``u_iter2.u_clipper.s18_x_q[2]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s19_prod_i_q[34]$_DFF_P_/D``
   * - Clipper 20, rounding and unfold
     - 50
     - 220.8
     - 219.1
     - ``u_iter2.u_clipper.s19_prod_q_q[9]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s20_noise_q_q[11]$_SDFF_PP0_/D``
   * - Pre-add
     - 416
     - 52.4
     - 53.7
     - ``u_iter1.u_tap_line.bcast_phase_q[2]$_SDFF_PP0_/QN``
     - ``u_iter1.u_tap_line.bcast_preadd_diff_i_q[1][11]$_DFF_P_/D``
   * - Coefficient register
     - 512
     - 570.7
     - 551.7
     - ``u_iter2.u_bank1.u_ram.u_macro/rdata_out[49]``
     - ``u_iter2.u_bank1.bcast_coef_q[49]$_DFF_P__clone1/D``
   * - Multiply
     - 1856
     - 155.9
     - 154.7
     - ``u_iter2.u_bank0.bcast_coef_q[20]$_DFF_P_/QN``
     - ``u_iter2.u_bank0.mac[0].mult_minus_b_diff_i_q[10]$_DFF_P_/D``
   * - Accumulate
     - 544
     - 33.8
     - 37.0
     - ``u_iter1.u_bank0.mac[0].mult_a_sum_q_q[1]$_DFF_P_/QN``
     - ``u_iter1.u_bank0.acc_q_q[0][33]$_DFF_P_/D``
   * - MAC sum
     - 272
     - 46.8
     - 50.0
     - ``u_iter1.u_bank0.acc_i_q[1][0]$_DFF_P_/QN``
     - ``u_iter1.u_bank0.sum_i_q[33]$_DFF_P_/D``
   * - Filter output
     - 272
     - 702.8
     - 681.1
     - ``u_iter2.u_bank0.sum_q_q[33]$_DFF_P_/QN``
     - ``u_iter2.u_bank0.out_q_q[33]$_DFF_P_/D``
   * - Subtractor 1, carrier sum
     - 208
     - 46.4
     - 34.4
     - ``u_iter2.u_bank1.out_q_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_subtract.sub1_sum_q_q[33]$_DFF_P_/D``
   * - Subtractor 2, rounding
     - 168
     - 138.5
     - 147.6
     - ``u_iter1.u_subtract.sub1_sum_i_q[10]$_DFF_P_/QN``
     - ``u_iter1.u_subtract.sub2_round_i_q[24]$_DFF_P_/D``
   * - Subtractor 3, subtraction and saturation
     - 69
     - 94.1
     - 75.7
     - ``u_iter2.u_subtract.sub2_data_q[16]$_DFF_P_/QN``
     - ``u_iter2.u_subtract.sub3_data_q[27]$_DFF_P_/D``

Release 1.1
-----------

The clip counter ECO of release 1.1 moved a few stages, so the table is
written again below from the ECO's routed design in run F6 (the release build
of 6ab52e2). The ECO added loads to the stage 10 excess registers, which the
counters read, and sinks to clock leaves. Clipper stage 11 lost 4.1 ps in
iteration 1 and 6.5 ps in iteration 2, the accumulate stage 6.6 ps in
iteration 1, the pre-add 2.4 ps and the fold 2.9 ps. Every other stage moved
by less than 1 ps, apart from the filter output register, which keeps over
690 ps. The least slack by the flow's timer is now iteration 1's accumulate
stage at +27.2 ps, against +28.2 ps in the clipper in 1.0. The sign-off
command reads +31.8 ps for both releases. The counters' own paths are not
pipeline stages and are left out. Their worst setup path at SS keeps +100.4 ps
(from the hold counter of the settings transfer into a running count), and
the held counts reach the readable copy with 672.9 ps left of their 889 ps
bound.

.. list-table:: Worst setup slack into each pipeline stage at SS, in ps, on build/clip_eco/final/belluno_cfr.odb with extracted wires (belluno_cfr.spef) and propagated clocks
   :header-rows: 1

   * - Stage
     - Registers
     - Iteration 1
     - Iteration 2
     - Worst path from
     - To
   * - Clipper 1, fold
     - 92
     - 153.8
     - 233.6
     - ``out_valid_q$_SDFF_PP0_/QN``
     - ``u_iter1.u_clipper.s01_y_q[17]$_SDFF_PP0_/D``
   * - Clipper 2, vectoring
     - 94
     - 39.1
     - 38.7
     - ``u_iter2.u_clipper.s01_y_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s02_y_q[18]$_DFF_P_/D``
   * - Clipper 3, vectoring
     - 97
     - 45.9
     - 30.0
     - ``u_iter2.u_clipper.s02_y_q[19]$_DFF_P__clone2/QN``
     - ``u_iter2.u_clipper.s03_x_q[19]$_DFF_P_/D``
   * - Clipper 4, vectoring
     - 100
     - 45.7
     - 37.2
     - ``u_iter2.u_clipper.s03_y_q[19]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s04_x_q[18]$_DFF_P_/D``
   * - Clipper 5, vectoring
     - 104
     - 35.4
     - 42.4
     - ``u_iter1.u_clipper.s04_y_q[0]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s05_y_q[18]$_DFF_P_/D``
   * - Clipper 6, vectoring
     - 108
     - 32.7
     - 33.1
     - ``u_iter1.u_clipper.s05_y_q[19]$_DFF_P__clone1/QN``
     - ``u_iter1.u_clipper.s06_y_q[17]$_DFF_P_/D``
   * - Clipper 7, vectoring
     - 112
     - 33.3
     - 35.4
     - ``u_iter1.u_clipper.s06_y_q[10]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s07_y_q[18]$_DFF_P_/D``
   * - Clipper 8, vectoring
     - 114
     - 58.1
     - 43.5
     - ``u_iter2.u_clipper.s07_y_q[19]$_DFF_P__clone1/QN``
     - ``u_iter2.u_clipper.s08_y_q[18]$_DFF_P_/D``
   * - Clipper 9, vectoring
     - 78
     - 40.4
     - 53.5
     - ``u_iter1.u_clipper.s08_y_q[19]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s09_x_q[9]$_DFF_P_/D``
   * - Clipper 10, compare and excess
     - 81
     - 76.0
     - 91.1
     - ``u_iter1.u_clipper.s09_x_q[1]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s10_excess_q[0]$_DFF_P_/D``
   * - Clipper 11, rotation
     - 122
     - 49.5
     - 29.0
     - ``u_iter2.u_clipper.s10_excess_q[1]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s11_x_q[19]$_DFF_P_/D``
   * - Clipper 12, rotation
     - 118
     - 38.8
     - 31.1
     - ``u_iter2.u_clipper.s11_y_q[3]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s12_y_q[19]$_DFF_P_/D``
   * - Clipper 13, rotation
     - 111
     - 37.0
     - 30.7
     - ``u_iter2.u_clipper.s12_dir_q[4]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s13_x_q[19]$_DFF_P_/D``
   * - Clipper 14, rotation
     - 106
     - 29.7
     - 48.6
     - ``u_iter1.u_clipper.s13_x_q[6]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s14_x_q[17]$_DFF_P_/D``
   * - Clipper 15, rotation
     - 100
     - 37.5
     - 28.2
     - ``u_iter2.u_clipper.s14_dir_q[8]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s15_x_q[15]$_DFF_P_/D``
   * - Clipper 16, rotation
     - 96
     - 38.7
     - 35.0
     - ``u_iter2.u_clipper.s15_x_q[10]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s16_x_q[12]$_DFF_P_/D``
   * - Clipper 17, rotation
     - 92
     - 40.6
     - 36.0
     - ``u_iter2.u_clipper.s16_x_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s17_y_q[19]$_DFF_P_/D``
   * - Clipper 18, rotation
     - 86
     - 38.8
     - 42.2
     - ``u_iter1.u_clipper.s17_dir_q[14]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s18_y_q[19]$_DFF_P_/D``
   * - Clipper 19, gain products
     - 151
     - 33.4
     - 32.4
     - ``u_iter2.u_clipper.s18_x_q[2]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s19_prod_i_q[34]$_DFF_P_/D``
   * - Clipper 20, rounding and unfold
     - 50
     - 220.7
     - 219.1
     - ``u_iter2.u_clipper.s19_prod_q_q[9]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s20_noise_q_q[11]$_SDFF_PP0_/D``
   * - Pre-add
     - 416
     - 50.0
     - 53.7
     - ``u_iter1.u_tap_line.bcast_phase_q[0]$_SDFF_PP0_/QN``
     - ``u_iter1.u_tap_line.bcast_preadd_diff_q_q[0][11]$_DFF_P__clone1/D``
   * - Coefficient register
     - 512
     - 570.5
     - 551.7
     - ``u_iter2.u_bank1.u_ram.u_macro/rdata_out[49]``
     - ``u_iter2.u_bank1.bcast_coef_q[49]$_DFF_P__clone1/D``
   * - Multiply
     - 1856
     - 155.8
     - 154.7
     - ``u_iter2.u_bank0.bcast_coef_q[20]$_DFF_P_/QN``
     - ``u_iter2.u_bank0.mac[0].mult_minus_b_diff_i_q[10]$_DFF_P_/D``
   * - Accumulate
     - 544
     - 27.2
     - 37.0
     - ``u_iter1.u_bank0.mac[1].mult_a_sum_i_q[6]$_DFF_P_/QN``
     - ``u_iter1.u_bank0.acc_i_q[1][33]$_DFF_P_/D``
   * - MAC sum
     - 272
     - 47.2
     - 50.0
     - ``u_iter1.u_bank0.acc_i_q[1][0]$_DFF_P_/QN``
     - ``u_iter1.u_bank0.sum_i_q[33]$_DFF_P_/D``
   * - Filter output
     - 272
     - 694.1
     - 681.1
     - ``u_iter2.u_bank0.sum_q_q[33]$_DFF_P_/QN``
     - ``u_iter2.u_bank0.out_q_q[33]$_DFF_P_/D``
   * - Subtractor 1, carrier sum
     - 208
     - 46.3
     - 34.4
     - ``u_iter2.u_bank1.out_q_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_subtract.sub1_sum_q_q[33]$_DFF_P_/D``
   * - Subtractor 2, rounding
     - 168
     - 138.5
     - 147.6
     - ``u_iter1.u_subtract.sub1_sum_i_q[10]$_DFF_P_/QN``
     - ``u_iter1.u_subtract.sub2_round_i_q[24]$_DFF_P_/D``
   * - Subtractor 3, subtraction and saturation
     - 69
     - 94.1
     - 75.8
     - ``u_iter2.u_subtract.sub2_data_q[16]$_DFF_P_/QN``
     - ``u_iter2.u_subtract.sub3_data_q[27]$_DFF_P_/D``

Release 1.2 at 833 ps
---------------------

The speed grade of release 1.2 is laid out again from a synthesis for
833 ps, so every stage moved. The table below is written from the grade's
routed design in run H3 (commit 53c2cbd). Synthesis for the shorter period
gave most stages more margin than 1.0 had at 889 ps: the CORDIC stages keep
31.9 to 71.1 ps, against 28.2 to 58.1 ps in 1.0. The least slack by the flow's
timer is iteration 1's accumulate stage at +26.2 ps, followed by the
rotations into clipper stages 13 (+31.9 ps) and 12 (+33.3 ps) and the carrier
sum (+34.4 ps). The stages that held the alignment with hundreds of ps to
spare at 889 ps keep 102 ps or more. The sign-off command reads +30.6 ps on
the same layout, on the accumulate path (run F7 built it again byte for
byte).

.. list-table:: Worst setup slack into each pipeline stage at SS, in ps, on build/grade_1200/final/belluno_cfr.odb with extracted wires (belluno_cfr.spef) and propagated clocks
   :header-rows: 1

   * - Stage
     - Registers
     - Iteration 1
     - Iteration 2
     - Worst path from
     - To
   * - Clipper 1, fold
     - 94
     - 102.8
     - 142.5
     - ``out_valid_q$_SDFF_PP0_/QN``
     - ``u_iter1.u_clipper.s01_x_q[16]$_SDFF_PP0_/D``
   * - Clipper 2, vectoring
     - 93
     - 48.3
     - 47.2
     - ``u_iter2.u_clipper.s01_x_q[4]$_SDFF_PP0_/QN``
     - ``u_iter2.u_clipper.s02_x_q[19]$_DFF_P_/D``
   * - Clipper 3, vectoring
     - 96
     - 41.9
     - 51.5
     - ``u_iter1.u_clipper.s02_y_q[19]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s03_y_q[15]$_DFF_P_/D``
   * - Clipper 4, vectoring
     - 100
     - 42.0
     - 51.4
     - ``u_iter1.u_clipper.s03_y_q[19]$_DFF_P__clone1/QN``
     - ``u_iter1.u_clipper.s04_x_q[19]$_DFF_P_/D``
   * - Clipper 5, vectoring
     - 104
     - 49.7
     - 36.6
     - ``u_iter2.u_clipper.s04_y_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s05_x_q[19]$_DFF_P_/D``
   * - Clipper 6, vectoring
     - 108
     - 48.5
     - 53.4
     - ``u_iter1.u_clipper.s05_y_q[0]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s06_x_q[17]$_DFF_P_/D``
   * - Clipper 7, vectoring
     - 111
     - 53.3
     - 40.4
     - ``u_iter2.u_clipper.s06_y_q[10]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s07_y_q[15]$_DFF_P_/D``
   * - Clipper 8, vectoring
     - 116
     - 53.6
     - 53.0
     - ``u_iter2.u_clipper.s07_y_q[12]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s08_y_q[18]$_DFF_P_/D``
   * - Clipper 9, vectoring
     - 78
     - 60.9
     - 64.8
     - ``u_iter1.u_clipper.s08_x_q[15]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s09_x_q[16]$_DFF_P_/D``
   * - Clipper 10, compare and excess
     - 80
     - 50.5
     - 51.8
     - ``u_iter1.u_clipper.s09_x_q[0]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s10_excess_q[9]$_DFF_P_/D``
   * - Clipper 11, rotation
     - 122
     - 53.2
     - 53.7
     - ``u_iter1.u_clipper.s10_dir_q[0]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s11_y_q[19]$_DFF_P_/D``
   * - Clipper 12, rotation
     - 117
     - 33.3
     - 71.1
     - ``u_iter1.u_clipper.s11_y_q[0]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s12_x_q[16]$_DFF_P_/D``
   * - Clipper 13, rotation
     - 111
     - 31.9
     - 40.9
     - ``u_iter1.u_clipper.s12_y_q[4]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s13_y_q[19]$_DFF_P_/D``
   * - Clipper 14, rotation
     - 106
     - 54.0
     - 55.2
     - ``u_iter1.u_clipper.s13_dir_q[6]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s14_y_q[19]$_DFF_P_/D``
   * - Clipper 15, rotation
     - 102
     - 40.4
     - 52.7
     - ``u_iter1.u_clipper.s14_dir_q[8]$_DFF_P__clone1/QN``
     - ``u_iter1.u_clipper.s15_x_q[13]$_DFF_P_/D``
   * - Clipper 16, rotation
     - 97
     - 55.7
     - 35.7
     - ``u_iter2.u_clipper.s15_y_q[10]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s16_y_q[19]$_DFF_P_/D``
   * - Clipper 17, rotation
     - 91
     - 55.9
     - 38.0
     - ``u_iter2.u_clipper.s16_dir_q[12]$_DFF_P__clone1/QN``
     - ``u_iter2.u_clipper.s17_y_q[14]$_DFF_P_/D``
   * - Clipper 18, rotation
     - 86
     - 51.8
     - 46.3
     - ``u_iter2.u_clipper.s17_x_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s18_y_q[18]$_DFF_P_/D``
   * - Clipper 19, gain products
     - 150
     - 45.2
     - 35.4
     - ``u_iter2.u_clipper.s18_x_q[5]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s19_prod_i_q[30]$_DFF_P_/D``
   * - Clipper 20, rounding and unfold
     - 50
     - 163.6
     - 233.1
     - ``u_iter1.u_clipper.s19_prod_q_q[24]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s20_noise_q_q[11]$_SDFF_PP0_/D``
   * - Pre-add
     - 416
     - 54.7
     - 46.8
     - ``u_iter2.u_tap_line.bcast_phase_q[1]$_SDFF_PP0_/QN``
     - ``u_iter2.u_tap_line.bcast_preadd_diff_i_q[0][12]$_DFF_P__clone1/D``
   * - Coefficient register
     - 512
     - 502.7
     - 517.2
     - ``u_iter1.u_bank0.u_ram.u_macro/rdata_out[6]``
     - ``u_iter1.u_bank0.bcast_coef_q[6]$_DFF_P__clone1/D``
   * - Multiply
     - 1856
     - 102.9
     - 113.2
     - ``u_iter1.u_tap_line.bcast_preadd_diff_i_q[1][0]$_DFF_P_/QN``
     - ``u_iter1.u_bank0.mac[1].mult_minus_b_diff_i_q[6]$_DFF_P_/D``
   * - Accumulate
     - 544
     - 26.2
     - 41.4
     - ``u_iter1.u_bank1.mac[1].mult_a_sum_q_q[30]$_DFF_P_/QN``
     - ``u_iter1.u_bank1.acc_q_q[1][26]$_DFF_P_/D``
   * - MAC sum
     - 272
     - 49.1
     - 38.9
     - ``u_iter2.u_bank0.acc_i_q[1][0]$_DFF_P_/QN``
     - ``u_iter2.u_bank0.sum_i_q[33]$_DFF_P_/D``
   * - Filter output
     - 272
     - 652.0
     - 635.8
     - ``u_iter2.u_bank0.sum_i_q[3]$_DFF_P_/QN``
     - ``u_iter2.u_bank0.out_i_q[3]$_DFF_P_/D``
   * - Subtractor 1, carrier sum
     - 208
     - 34.4
     - 54.2
     - ``u_iter1.u_bank0.out_i_q[0]$_DFF_P_/QN``
     - ``u_iter1.u_subtract.sub1_sum_i_q[33]$_DFF_P_/D``
   * - Subtractor 2, rounding
     - 168
     - 111.5
     - 112.9
     - ``u_iter1.u_subtract.sub1_sum_i_q[10]$_DFF_P_/QN``
     - ``u_iter1.u_subtract.sub2_round_i_q[24]$_DFF_P_/D``
   * - Subtractor 3, subtraction and saturation
     - 69
     - 49.5
     - 48.6
     - ``u_iter2.u_subtract.sub2_data_q[16]$_DFF_P_/QN``
     - ``u_iter2.u_subtract.sub3_data_q[22]$_DFF_P_/D``

Release 1.5, the compact derivative
-----------------------------------

The compact derivative is laid out again from a synthesis of 1.4's RTL in
the smaller outline, so every stage moved. The table below is written from
its routed design with spares in run D3 (commit 1909eb5). The least slack by
the flow's timer is iteration 2's carrier sum in the subtractor at +19.9 ps,
a chain of full adders from the filter's output register, followed by
iteration 2's accumulate stage (+26.1 ps) and the CORDIC stages at 29.2 to
54.0 ps. The sign-off command reads +24.4 ps on the same layout, on the same
carrier sum. The stages that hold the alignment keep 144 ps or more, as in
the block. The table is copied unchanged from ``make compact-checks``.

.. list-table:: Worst setup slack into each pipeline stage at SS, in ps, on build/compact/spare/final/belluno_cfr.odb with extracted wires (belluno_cfr.spef) and propagated clocks
   :header-rows: 1

   * - Stage
     - Registers
     - Iteration 1
     - Iteration 2
     - Worst path from
     - To
   * - Clipper 1, fold
     - 92
     - 148.2
     - 201.3
     - ``out_valid_q$_SDFF_PP0_/QN``
     - ``u_iter1.u_clipper.s01_y_q[17]$_SDFF_PP0_/D``
   * - Clipper 2, vectoring
     - 94
     - 30.3
     - 30.0
     - ``u_iter2.u_clipper.s01_y_q[5]$_SDFF_PP0_/QN``
     - ``u_iter2.u_clipper.s02_x_q[19]$_DFF_P_/D``
   * - Clipper 3, vectoring
     - 98
     - 33.2
     - 41.0
     - ``u_iter1.u_clipper.s02_y_q[0]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s03_y_q[19]$_DFF_P__clone2/D``
   * - Clipper 4, vectoring
     - 100
     - 43.9
     - 37.5
     - ``u_iter2.u_clipper.s03_y_q[19]$_DFF_P__clone2/QN``
     - ``u_iter2.u_clipper.s04_y_q[19]$_DFF_P__clone1/D``
   * - Clipper 5, vectoring
     - 104
     - 38.8
     - 46.6
     - ``u_iter1.u_clipper.s04_y_q[19]$_DFF_P__clone1/QN``
     - ``u_iter1.u_clipper.s05_x_q[13]$_DFF_P_/D``
   * - Clipper 6, vectoring
     - 108
     - 29.2
     - 33.2
     - ``u_iter1.u_clipper.s05_x_q[9]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s06_y_q[11]$_DFF_P_/D``
   * - Clipper 7, vectoring
     - 112
     - 43.4
     - 42.2
     - ``u_iter2.u_clipper.s06_x_q[11]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s07_x_q[17]$_DFF_P_/D``
   * - Clipper 8, vectoring
     - 114
     - 50.5
     - 41.4
     - ``u_iter2.u_clipper.s07_y_q[19]$_DFF_P__clone1/QN``
     - ``u_iter2.u_clipper.s08_y_q[8]$_DFF_P_/D``
   * - Clipper 9, vectoring
     - 78
     - 46.7
     - 54.0
     - ``u_iter1.u_clipper.s08_y_q[19]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s09_x_q[18]$_DFF_P_/D``
   * - Clipper 10, compare and excess
     - 81
     - 103.7
     - 112.4
     - ``u_iter1.u_clipper.s09_x_q[0]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s10_excess_q[0]$_DFF_P_/D``
   * - Clipper 11, rotation
     - 122
     - 48.9
     - 42.4
     - ``u_iter2.u_clipper.s10_excess_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s11_y_q[19]$_DFF_P_/D``
   * - Clipper 12, rotation
     - 117
     - 32.5
     - 38.1
     - ``u_iter1.u_clipper.s11_dir_q[2]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s12_x_q[16]$_DFF_P_/D``
   * - Clipper 13, rotation
     - 113
     - 44.6
     - 40.1
     - ``u_iter2.u_clipper.s12_x_q[4]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s13_x_q[19]$_DFF_P_/D``
   * - Clipper 14, rotation
     - 106
     - 39.2
     - 39.4
     - ``u_iter1.u_clipper.s13_x_q[0]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s14_y_q[19]$_DFF_P_/D``
   * - Clipper 15, rotation
     - 101
     - 43.3
     - 35.7
     - ``u_iter2.u_clipper.s14_x_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s15_y_q[12]$_DFF_P_/D``
   * - Clipper 16, rotation
     - 95
     - 45.9
     - 41.7
     - ``u_iter2.u_clipper.s15_y_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s16_x_q[19]$_DFF_P_/D``
   * - Clipper 17, rotation
     - 90
     - 42.5
     - 45.6
     - ``u_iter1.u_clipper.s16_dir_q[12]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s17_y_q[16]$_DFF_P_/D``
   * - Clipper 18, rotation
     - 86
     - 36.1
     - 37.5
     - ``u_iter1.u_clipper.s17_dir_q[14]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s18_x_q[17]$_DFF_P_/D``
   * - Clipper 19, gain products
     - 151
     - 30.9
     - 34.2
     - ``u_iter1.u_clipper.s18_y_q[0]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s19_prod_q_q[26]$_DFF_P_/D``
   * - Clipper 20, rounding and unfold
     - 50
     - 232.3
     - 199.3
     - ``u_iter2.u_clipper.s19_prod_i_q[24]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s20_noise_i_q[11]$_SDFF_PP0_/D``
   * - Pre-add
     - 416
     - 53.8
     - 51.1
     - ``u_iter2.u_tap_line.bcast_phase_q[1]$_SDFF_PP0_/QN``
     - ``u_iter2.u_tap_line.bcast_preadd_sum_q_q[1][11]$_DFF_P__clone1/D``
   * - Coefficient register
     - 512
     - 565.3
     - 571.9
     - ``u_iter1.u_bank0.u_ram.u_macro/rdata_out[50]``
     - ``u_iter1.u_bank0.bcast_coef_q[50]$_DFF_P__clone1/D``
   * - Multiply
     - 1856
     - 144.9
     - 145.3
     - ``u_iter1.u_bank0.bcast_coef_q[31]$_DFF_P_/QN``
     - ``u_iter1.u_bank0.mac[0].mult_minus_b_diff_i_q[15]$_DFF_P_/D``
   * - Accumulate
     - 544
     - 33.1
     - 26.1
     - ``u_iter2.u_bank0.mac[0].mult_minus_b_diff_i_q[6]$_DFF_P_/QN``
     - ``u_iter2.u_bank0.acc_q_q[0][32]$_DFF_P_/D``
   * - MAC sum
     - 272
     - 47.3
     - 38.8
     - ``u_iter2.u_bank1.acc_i_q[1][0]$_DFF_P_/QN``
     - ``u_iter2.u_bank1.sum_i_q[33]$_DFF_P_/D``
   * - Filter output
     - 272
     - 710.7
     - 695.2
     - ``u_iter2.u_bank1.sum_q_q[30]$_DFF_P_/QN``
     - ``u_iter2.u_bank1.out_q_q[30]$_DFF_P_/D``
   * - Subtractor 1, carrier sum
     - 208
     - 33.0
     - 19.9
     - ``u_iter2.u_bank0.out_q_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_subtract.sub1_sum_q_q[33]$_DFF_P_/D``
   * - Subtractor 2, rounding
     - 168
     - 193.4
     - 180.7
     - ``u_iter2.u_subtract.sub1_sum_i_q[10]$_DFF_P_/QN``
     - ``u_iter2.u_subtract.sub2_round_i_q[24]$_DFF_P_/D``
   * - Subtractor 3, subtraction and saturation
     - 69
     - 98.2
     - 87.3
     - ``u_iter2.u_subtract.sub2_data_q[16]$_DFF_P_/QN``
     - ``u_iter2.u_subtract.sub3_data_q[20]$_DFF_P_/D``

Release 1.6, the compact derivative at lower power
--------------------------------------------------

Release 1.6 is laid out again from a synthesis of 1.4's RTL with the product
registers of the filter banks behind clock gates, in 1.5's outline. The
table below is written from its routed design with spares in run L3 (code of
0566249). The least slack by the flow's timer is iteration 2's clipper stage
13 at +25.1 ps, followed by iteration 2's accumulate stage (+28.3 ps) and
iteration 1's gain products (+29.2 ps); the subtractor's carrier sum, 1.5's
worst, keeps +34.4 ps. The sign-off command reads +30.4 ps on the same layout,
on iteration 2's clipper stage 12 to 13. The multiply stage, whose registers
now sit behind the gates, keeps 155.6 ps or more. The table is copied
unchanged from ``make compact-lp-checks``.

.. list-table:: Worst setup slack into each pipeline stage at SS, in ps, on build/compact_lp/spare/final/belluno_cfr.odb with extracted wires (belluno_cfr.spef) and propagated clocks
   :header-rows: 1

   * - Stage
     - Registers
     - Iteration 1
     - Iteration 2
     - Worst path from
     - To
   * - Clipper 1, fold
     - 94
     - 173.1
     - 243.5
     - ``out_valid_q$_SDFF_PP0_/QN``
     - ``u_iter1.u_clipper.s01_x_q[16]$_SDFF_PP0_/D``
   * - Clipper 2, vectoring
     - 94
     - 48.9
     - 44.2
     - ``u_iter2.u_clipper.s01_x_q[2]$_SDFF_PP0_/QN``
     - ``u_iter2.u_clipper.s02_x_q[18]$_DFF_P_/D``
   * - Clipper 3, vectoring
     - 97
     - 35.6
     - 37.9
     - ``u_iter1.u_clipper.s02_y_q[0]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s03_y_q[18]$_DFF_P_/D``
   * - Clipper 4, vectoring
     - 101
     - 40.0
     - 37.5
     - ``u_iter2.u_clipper.s03_x_q[7]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s04_x_q[14]$_DFF_P_/D``
   * - Clipper 5, vectoring
     - 104
     - 46.2
     - 38.7
     - ``u_iter2.u_clipper.s04_x_q[7]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s05_x_q[16]$_DFF_P_/D``
   * - Clipper 6, vectoring
     - 108
     - 34.7
     - 36.8
     - ``u_iter1.u_clipper.s05_x_q[8]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s06_x_q[14]$_DFF_P_/D``
   * - Clipper 7, vectoring
     - 112
     - 42.4
     - 42.6
     - ``u_iter1.u_clipper.s06_y_q[10]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s07_y_q[15]$_DFF_P_/D``
   * - Clipper 8, vectoring
     - 115
     - 45.8
     - 42.5
     - ``u_iter2.u_clipper.s07_y_q[19]$_DFF_P__clone1/QN``
     - ``u_iter2.u_clipper.s08_x_q[14]$_DFF_P_/D``
   * - Clipper 9, vectoring
     - 78
     - 60.0
     - 50.7
     - ``u_iter2.u_clipper.s08_y_q[19]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s09_x_q[19]$_DFF_P_/D``
   * - Clipper 10, compare and excess
     - 83
     - 84.0
     - 155.2
     - ``u_settings_cdc.kt1_q[0]$_SDFF_PP1_/QN``
     - ``u_iter1.u_clipper.s10_excess_q[7]$_DFF_P_/D``
   * - Clipper 11, rotation
     - 122
     - 31.9
     - 45.7
     - ``u_iter1.u_clipper.s10_excess_q[1]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s11_y_q[19]$_DFF_P_/D``
   * - Clipper 12, rotation
     - 117
     - 43.0
     - 40.3
     - ``u_iter2.u_clipper.s11_y_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s12_x_q[19]$_DFF_P_/D``
   * - Clipper 13, rotation
     - 112
     - 41.1
     - 25.1
     - ``u_iter2.u_clipper.s12_x_q[7]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s13_x_q[19]$_DFF_P_/D``
   * - Clipper 14, rotation
     - 106
     - 32.4
     - 55.7
     - ``u_iter1.u_clipper.s13_x_q[7]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s14_x_q[15]$_DFF_P_/D``
   * - Clipper 15, rotation
     - 102
     - 39.9
     - 34.1
     - ``u_iter2.u_clipper.s14_x_q[0]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s15_y_q[16]$_DFF_P_/D``
   * - Clipper 16, rotation
     - 97
     - 32.5
     - 40.0
     - ``u_iter1.u_clipper.s15_x_q[10]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s16_x_q[16]$_DFF_P_/D``
   * - Clipper 17, rotation
     - 92
     - 40.6
     - 38.3
     - ``u_iter2.u_clipper.s16_y_q[12]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s17_y_q[18]$_DFF_P_/D``
   * - Clipper 18, rotation
     - 86
     - 54.7
     - 48.3
     - ``u_iter2.u_clipper.s17_y_q[15]$_DFF_P_/QN``
     - ``u_iter2.u_clipper.s18_y_q[19]$_DFF_P_/D``
   * - Clipper 19, gain products
     - 152
     - 29.2
     - 40.4
     - ``u_iter1.u_clipper.s18_x_q[2]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s19_prod_i_q[35]$_DFF_P_/D``
   * - Clipper 20, rounding and unfold
     - 50
     - 192.0
     - 214.2
     - ``u_iter1.u_clipper.s19_prod_i_q[24]$_DFF_P_/QN``
     - ``u_iter1.u_clipper.s20_noise_i_q[11]$_SDFF_PP0_/D``
   * - Pre-add
     - 416
     - 66.3
     - 55.9
     - ``u_iter2.u_tap_line.bcast_phase_q[2]$_SDFF_PP0_/QN``
     - ``u_iter2.u_tap_line.bcast_preadd_diff_i_q[0][11]$_DFF_P__clone1/D``
   * - Coefficient register
     - 512
     - 568.7
     - 570.3
     - ``u_iter1.u_bank0.u_ram.u_macro/rdata_out[46]``
     - ``u_iter1.u_bank0.bcast_coef_q[46]$_DFF_P__clone1/D``
   * - Multiply
     - 1856
     - 155.6
     - 164.7
     - ``u_iter1.u_bank1.bcast_coef_q[62]$_DFF_P_/QN``
     - ``u_iter1.u_bank1.mac[1].mult_b_diff_q_q[15]$_DFF_P_/D``
   * - Accumulate
     - 544
     - 33.2
     - 28.3
     - ``u_iter2.u_bank1.mac[1].mult_a_sum_q_q[5]$_DFF_P_/QN``
     - ``u_iter2.u_bank1.acc_q_q[1][32]$_DFF_P_/D``
   * - MAC sum
     - 272
     - 50.2
     - 36.8
     - ``u_iter2.u_bank1.acc_q_q[0][0]$_DFF_P_/QN``
     - ``u_iter2.u_bank1.sum_q_q[33]$_DFF_P_/D``
   * - Filter output
     - 272
     - 697.6
     - 696.4
     - ``u_iter2.u_bank0.sum_i_q[11]$_DFF_P_/QN``
     - ``u_iter2.u_bank0.out_i_q[11]$_DFF_P_/D``
   * - Subtractor 1, carrier sum
     - 208
     - 34.4
     - 41.5
     - ``u_iter1.u_bank1.out_q_q[0]$_DFF_P_/QN``
     - ``u_iter1.u_subtract.sub1_sum_q_q[33]$_DFF_P_/D``
   * - Subtractor 2, rounding
     - 168
     - 137.6
     - 139.1
     - ``u_iter1.u_subtract.sub1_sum_i_q[9]$_DFF_P_/QN``
     - ``u_iter1.u_subtract.sub2_round_i_q[24]$_DFF_P_/D``
   * - Subtractor 3, subtraction and saturation
     - 69
     - 60.9
     - 80.1
     - ``u_iter1.u_subtract.sub2_data_q[16]$_DFF_P_/QN``
     - ``u_iter1.u_subtract.sub3_data_q[16]$_DFF_P_/D``
