// Syndrome bank of 32 block rows of 32 flops, each row behind its own clock gate
module ldpc_engine_bank
  import ldpc_code_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              load_start,
  input  logic              update_enable,
  input  logic [127:0]      head,
  input  logic [31:0][31:0] row_update,
  input  logic [31:0]       row_touched,
  output logic [31:0][31:0] rows,
  output logic              zero
);

  // column of group 0 in a bank row, or -1 when group 0 doesn't touch it
  function automatic int first_column(logic [1:0] bank, logic [2:0] row);
    for (int column = 0; column < GROUP_COLUMNS; column++) begin
      if (CODE_ROW[column][bank] == row) begin
        return column;
      end
    end
    return -1;
  endfunction

  function automatic int first_shift(logic [1:0] bank, logic [8:0] column);
    return int'(CODE_SHIFT[column][bank]);
  endfunction

  for (genvar block = 0; block < 32; block++) begin : g_row
    localparam int BANK = block / BANK_ROWS;
    localparam int COLUMN = first_column(2'(BANK), 3'(block % BANK_ROWS));

    logic [31:0] first;
    logic [31:0] value;
    logic        row_clk;

    // load group 0 row update, fixed wiring from the head beat
    if (COLUMN >= 0) begin : g_first
      localparam int SHIFT = first_shift(2'(BANK), 9'(COLUMN));

      logic [31:0] word;

      assign word = head[32*COLUMN +: 32];
      assign first = (word >> SHIFT) | (word << (32 - SHIFT));
    end else begin : g_clear
      assign first = '0;
    end

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_start | (update_enable & row_touched[block]) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // Load group 0 writes every row, so a frame never inherits the syndrome
    // of the frame before it. The end-of-frame select is the last gate here.
    always_ff @(posedge row_clk) begin
      value <= load_start ? first : value ^ row_update[block];
    end

    assign rows[block] = value;
  end

  assign zero = ~|rows;

endmodule
