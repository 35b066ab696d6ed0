// A two-flop block between two flops of its parent: the smallest hierarchy whose worst
// setup and hold paths through the block's pins are known by hand. The parent's flop t1
// feeds the block's input a through a buffer, and the block's flop r2 feeds the parent's
// flop t2 directly, so the worst input crossing ends at u_b/r1 and the output crossing
// starts at u_b/r2.
module blk (input clk, input a, output y);
  wire q, n1;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(a), .QN(q));
  INVx1_ASAP7_75t_R i1 (.A(q), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(n1), .QN(y));
endmodule

module parent (input clk, input d, output o);
  wire w1, w2, w3;
  DFFHQNx1_ASAP7_75t_R t1 (.CLK(clk), .D(d), .QN(w1));
  BUFx2_ASAP7_75t_R b1 (.A(w1), .Y(w2));
  blk u_b (.clk(clk), .a(w2), .y(w3));
  DFFHQNx1_ASAP7_75t_R t2 (.CLK(clk), .D(w3), .QN(o));
endmodule
