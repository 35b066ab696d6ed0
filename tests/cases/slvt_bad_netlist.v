// Bad input for the SLVT count: two of its four logic cells are SLVT, and the RVT fill must not count
module ldpc_engine (a,
    b,
    y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;

 NAND2x1_ASAP7_75t_SL g1 (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL g2 (.A(n1),
    .Y(n2));
 INVx1_ASAP7_75t_L g3 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_R g4 (.A(n3),
    .Y(y));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLER_ASAP7_75t_R FILLER_0_0 ();
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_2 ();
 DECAPx1_ASAP7_75t_R DECAP_0 ();
endmodule
