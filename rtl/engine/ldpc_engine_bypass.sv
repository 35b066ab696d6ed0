// Bypass that turns the flips of the group in stage D into corrections of the group in stage A
module ldpc_engine_bypass (
  input  logic [3:0][31:0]  flip,
  input  logic [15:0][3:0]  select,
  input  logic [15:0][4:0]  shift,
  output logic [15:0][31:0] correction
);

  // Entry k is bank k/4, column k%4 of the group in stage A. The select is
  // one-hot (or zero) over the four columns of the group in stage D.
  for (genvar k = 0; k < 16; k++) begin : g_target
    logic [31:0] chosen;

    always_comb begin
      chosen = '0;
      for (int column = 0; column < 4; column++) begin
        chosen |= flip[column] & {32{select[k][column]}};
      end
    end

    ldpc_engine_rotator #(.RIGHT(1'b0)) u_rotate (
      .word    (chosen),
      .amount  (shift[k]),
      .rotated (correction[k])
    );
  end

endmodule
