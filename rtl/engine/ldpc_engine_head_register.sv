// Beat 0 of the next frame, taken from the ingress stream ahead of its load
module ldpc_engine_head_register (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [127:0] ing_data,
  output logic [127:0] head
);

  logic head_clk;

  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= ing_data;
  end

endmodule
