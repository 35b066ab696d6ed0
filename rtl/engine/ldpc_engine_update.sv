// Incremental update, the flips rotated back into block-row order and merged per row
module ldpc_engine_update (
  input  logic [3:0][31:0]  flip,
  input  logic [15:0][2:0]  row,
  input  logic [15:0][4:0]  shift,
  output logic [31:0][31:0] row_update,
  output logic [31:0]       row_touched
);

  logic [15:0][31:0] moved;

  for (genvar k = 0; k < 16; k++) begin : g_column
    ldpc_engine_rotator #(.RIGHT(1'b1)) u_rotate (
      .word    (flip[k % 4]),
      .amount  (shift[k]),
      .rotated (moved[k])
    );
  end

  // The four columns of a group sit in four different rows of each bank, so
  // a row takes at most one vector and the merge is an AND-OR select.
  for (genvar block = 0; block < 32; block++) begin : g_row
    localparam int BANK = block / 8;
    localparam logic [2:0] ROW = 3'(block % 8);

    always_comb begin
      row_update[block] = '0;
      row_touched[block] = 1'b0;
      for (int column = 0; column < 4; column++) begin
        if (row[4*BANK + column] == ROW) begin
          row_update[block] |= moved[4*BANK + column];
          row_touched[block] = 1'b1;
        end
      end
    end
  end

endmodule
