module slvt_heavy (a, y);
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;

 INVx1_ASAP7_75t_SL u_inv1 (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_inv2 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_L u_buf1 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_L u_buf2 (.A(n3),
    .Y(y));
 TAPCELL_ASAP7_75t_L u_tap1 ();
 TAPCELL_ASAP7_75t_L u_tap2 ();
 DECAPx2_ASAP7_75t_L u_decap1 ();
 FILLERxp5_ASAP7_75t_L u_fill1 ();
endmodule
