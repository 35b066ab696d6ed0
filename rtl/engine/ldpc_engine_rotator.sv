// 32-bit barrel rotation, left (toward bit 31) or right (toward bit 0)
module ldpc_engine_rotator #(
  parameter bit RIGHT = 1'b0
) (
  input  logic [31:0] word,
  input  logic [4:0]  amount,
  output logic [31:0] rotated
);

  logic [5:0][31:0] stage;

  assign stage[0] = word;

  for (genvar level = 0; level < 5; level++) begin : g_level
    localparam int STEP = 1 << level;

    logic [31:0] moved;

    if (RIGHT) begin : g_right
      assign moved = {stage[level][STEP-1:0], stage[level][31:STEP]};
    end else begin : g_left
      assign moved = {stage[level][31-STEP:0], stage[level][31:32-STEP]};
    end

    assign stage[level+1] = amount[level] ? moved : stage[level];
  end

  assign rotated = stage[5];

endmodule
