// Per-frame copy of the iteration limit and threshold table
module ldpc_engine_config (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         sample,
  input  logic [7:0]   cfg_iteration_limit,
  input  logic [111:0] cfg_threshold_table,
  output logic [7:0]   iteration_limit,
  output logic [100:0] threshold_table
);

  logic config_clk;

  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (sample | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Entry 7's limit is not kept, because entry 7 gives its threshold whether
  // its limit matches or not.
  always_ff @(posedge config_clk) begin
    iteration_limit <= cfg_iteration_limit;
    threshold_table <= {cfg_threshold_table[111:109], cfg_threshold_table[97:0]};
  end

endmodule
