// Row select and left rotation of the bank into the 512-bit aligned register, with the bypass
module ldpc_engine_aligner (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic [31:0][31:0] rows,
  input  logic [15:0][2:0]  row,
  input  logic [15:0][4:0]  shift,
  input  logic [15:0][31:0] correction,
  output logic [15:0][31:0] aligned
);

  logic [15:0][31:0] rotated;
  logic              aligned_clk;

  for (genvar k = 0; k < 16; k++) begin : g_column
    localparam int BANK = k / 4;

    logic [7:0][31:0] bank_rows;
    logic [31:0]      selected;

    assign bank_rows = rows[8*BANK +: 8];
    assign selected = bank_rows[row[k]];

    ldpc_engine_rotator #(.RIGHT(1'b0)) u_rotate (
      .word    (selected),
      .amount  (shift[k]),
      .rotated (rotated[k])
    );
  end

  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  // The correction arrives last, through the lanes and the bypass. Keep it
  // on the final XOR and away from any hold or reset logic.
  always_ff @(posedge aligned_clk) begin
    aligned <= rotated ^ correction;
  end

endmodule
