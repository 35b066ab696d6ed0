// Schedule table and the registered selects and shifts of stages A and D
module ldpc_engine_schedule
  import ldpc_code_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              advance,
  input  logic [6:0]        group,
  output logic [15:0][2:0]  align_row,
  output logic [15:0][4:0]  align_shift,
  output logic [15:0][3:0]  bypass_select,
  output logic [15:0][4:0]  bypass_shift,
  output logic [15:0][2:0]  update_row,
  output logic [15:0][4:0]  update_shift
);

  // Entry g describes group g+2, the group that enters stage A when group g
  // leaves stage D. Per bank and column (k = 4 bank + column) it holds the row
  // and shift for the aligner, then the one-hot column of the preceding group
  // that shares the row and the shift difference for the bypass.
  localparam int ALIGN_BITS = 16 * 8;
  localparam int ENTRY_BITS = ALIGN_BITS + 16 * 9;

  // Entries past group 71 are never read and are left at zero.
  typedef logic [127:0][ENTRY_BITS-1:0] table_t;

  function automatic table_t schedule_table();
    table_t entries;
    int target;
    int source;
    int k;

    for (int index = 0; index < 128; index++) begin
      entries[index] = '0;
    end
    for (int index = 0; index < GROUPS; index++) begin
      target = GROUP_COLUMNS * ((index + 2) % GROUPS);
      source = GROUP_COLUMNS * ((index + 1) % GROUPS);
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int lane = 0; lane < GROUP_COLUMNS; lane++) begin
          k = bank * GROUP_COLUMNS + lane;
          entries[index][8*k +: 3] = CODE_ROW[target + lane][bank];
          entries[index][8*k+3 +: 5] = CODE_SHIFT[target + lane][bank];
          for (int other = 0; other < GROUP_COLUMNS; other++) begin
            if (CODE_ROW[source + other][bank] == CODE_ROW[target + lane][bank]) begin
              entries[index][ALIGN_BITS + 9*k + other] = 1'b1;
              entries[index][ALIGN_BITS + 9*k + 4 +: 5] = CODE_SHIFT[target + lane][bank] - CODE_SHIFT[source + other][bank];
            end
          end
        end
      end
    end
    return entries;
  endfunction

  localparam table_t TABLE = schedule_table();

  logic [6:0]            index;
  logic [ENTRY_BITS-1:0] entry;
  logic                  fields_clk;

  // During reset the table is read at the last entry, so that stage A holds
  // group 1 when the engine parks at load group 0.
  assign index = reset_n ? group : 7'(GROUPS - 1);
  assign entry = TABLE[index];

  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    for (int k = 0; k < 16; k++) begin
      update_row[k] <= align_row[k];
      update_shift[k] <= align_shift[k];
      align_row[k] <= entry[8*k +: 3];
      align_shift[k] <= entry[8*k+3 +: 5];
      bypass_select[k] <= entry[ALIGN_BITS + 9*k +: 4];
      bypass_shift[k] <= entry[ALIGN_BITS + 9*k + 4 +: 5];
    end
  end

endmodule
