// Stage A operand register with the hard decisions and their mismatch with the channel bits
module ldpc_engine_read_register (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [255:0] mem_rdata,
  output logic [127:0] decisions,
  output logic [127:0] mismatch
);

  logic read_clk;

  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // SRAM j holds hard decisions in bits 31:0 and channel bits in 63:32
  always_ff @(posedge read_clk) begin
    for (int column = 0; column < 4; column++) begin
      decisions[32*column +: 32] <= mem_rdata[64*column +: 32];
      mismatch[32*column +: 32] <= mem_rdata[64*column +: 32] ^ mem_rdata[64*column + 32 +: 32];
    end
  end

endmodule
