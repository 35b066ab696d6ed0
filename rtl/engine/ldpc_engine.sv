// Decoding engine, one hardened partition for each flash channel.
// A frame is loaded from 72 ingress beats, which also builds its syndrome in
// the bank, then decoded by bit flipping in passes of 72 groups of four
// columns, and sent from the SRAMs as 64 egress beats while the next frame
// loads. One clock gate at the clock pin stops the whole engine when it has
// no frame, no ingress beat and no egress left.
module ldpc_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [127:0] ing_data,
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [127:0] egr_data,
  output logic         egr_last,
  output logic [8:0]   egr_status,
  output logic [6:0]   mem_raddr,
  output logic         mem_ren,
  input  logic [255:0] mem_rdata,
  output logic [6:0]   mem_waddr,
  output logic         mem_wen,
  output logic [127:0] mem_wdata,
  output logic         mem_wch,
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_iteration_limit,
  input  logic [2:0]   cfg_first_threshold,
  input  logic [111:0] cfg_threshold_table,
  output logic         sts_busy,
  output logic         sts_frame_done,
  output logic         sts_frame_failed
);

  logic              engine_clk;

  logic              advance;
  logic [6:0]        group;
  logic              loading;
  logic              load_start;
  logic              update_valid;
  logic              head_load;
  logic              read_enable;
  logic              align_enable;
  logic              weight_start;
  logic              sample;
  logic              switch_next;
  logic              load_next;
  logic              zero;
  logic [8:0]        status;
  logic              egress_start;
  logic              egress_issue;
  logic [5:0]        egress_row;
  logic              egress_row_clear;
  logic              egress_port_free;
  logic              egress_room;
  logic              egress_pending;
  logic [6:0]        load_row;
  logic              writeback_pending;

  logic [15:0][2:0]  align_row;
  logic [15:0][4:0]  align_shift;
  logic [15:0][3:0]  bypass_select;
  logic [15:0][4:0]  bypass_shift;
  logic [15:0][2:0]  update_row;
  logic [15:0][4:0]  update_shift;

  logic [31:0][31:0] rows;
  logic [31:0][31:0] row_update;
  logic [31:0]       row_touched;
  logic [15:0][31:0] aligned;
  logic [15:0][31:0] correction;
  logic [127:0]      decisions;
  logic [127:0]      mismatch;
  logic [127:0]      flip;
  logic [127:0]      head;
  logic [127:0]      sram_beat;
  logic [3:0][6:0]   lane_threshold;
  logic [7:0]        iteration_limit;
  logic [100:0]      threshold_table;

  assign scan_out = 1'b0;

  // hard decisions of the four SRAM words, in beat order
  for (genvar column = 0; column < 4; column++) begin : g_beat
    assign sram_beat[32*column +: 32] = mem_rdata[64*column +: 32];
  end

  // Root clock gate. rst_n comes from the top's reset tree and is used as it
  // arrives, so the engine enters and leaves reset with its stream buffers.
  ldpc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (~rst_n | sts_busy | ing_valid),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  ldpc_engine_sequencer u_sequencer (
    .clk               (clk),
    .gated_clk         (engine_clk),
    .reset_n           (rst_n),
    .scan_en           (scan_en),
    .ing_valid         (ing_valid),
    .ing_ready         (ing_ready),
    .cfg_enable        (cfg_enable),
    .iteration_limit   (iteration_limit),
    .zero              (zero),
    .egress_issue      (egress_issue),
    .egress_row        (egress_row),
    .egress_row_clear  (egress_row_clear),
    .egress_port_free  (egress_port_free),
    .egress_room       (egress_room),
    .egress_pending    (egress_pending),
    .load_row          (load_row),
    .egress_start      (egress_start),
    .status            (status),
    .writeback_pending (writeback_pending),
    .advance           (advance),
    .group             (group),
    .loading           (loading),
    .load_start        (load_start),
    .update_valid      (update_valid),
    .head_load         (head_load),
    .read_enable       (read_enable),
    .align_enable      (align_enable),
    .weight_start      (weight_start),
    .sample            (sample),
    .switch_next       (switch_next),
    .load_next         (load_next),
    .mem_raddr         (mem_raddr),
    .mem_ren           (mem_ren),
    .sts_busy          (sts_busy),
    .sts_frame_done    (sts_frame_done),
    .sts_frame_failed  (sts_frame_failed)
  );

  ldpc_engine_schedule u_schedule (
    .clk           (engine_clk),
    .reset_n       (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .group         (group),
    .align_row     (align_row),
    .align_shift   (align_shift),
    .bypass_select (bypass_select),
    .bypass_shift  (bypass_shift),
    .update_row    (update_row),
    .update_shift  (update_shift)
  );

  ldpc_engine_config u_config (
    .clk                 (engine_clk),
    .reset_n             (rst_n),
    .scan_en             (scan_en),
    .sample              (sample),
    .cfg_iteration_limit (cfg_iteration_limit),
    .cfg_threshold_table (cfg_threshold_table),
    .iteration_limit     (iteration_limit),
    .threshold_table     (threshold_table)
  );

  ldpc_engine_head_register u_head (
    .clk      (engine_clk),
    .reset_n  (rst_n),
    .scan_en  (scan_en),
    .load     (head_load),
    .ing_data (ing_data),
    .head     (head)
  );

  ldpc_engine_bank u_bank (
    .clk           (engine_clk),
    .reset_n       (rst_n),
    .scan_en       (scan_en),
    .load_start    (load_start),
    .update_enable (update_valid),
    .head          (head),
    .row_update    (row_update),
    .row_touched   (row_touched),
    .rows          (rows),
    .zero          (zero)
  );

  ldpc_engine_read_register u_read_register (
    .clk       (engine_clk),
    .reset_n   (rst_n),
    .scan_en   (scan_en),
    .enable    (read_enable),
    .mem_rdata (mem_rdata),
    .decisions (decisions),
    .mismatch  (mismatch)
  );

  ldpc_engine_aligner u_aligner (
    .clk        (engine_clk),
    .reset_n    (rst_n),
    .scan_en    (scan_en),
    .enable     (align_enable),
    .rows       (rows),
    .row        (align_row),
    .shift      (align_shift),
    .correction (correction),
    .aligned    (aligned)
  );

  ldpc_engine_lanes u_lanes (
    .aligned   (aligned),
    .mismatch  (mismatch),
    .channel   (ing_data),
    .threshold (lane_threshold),
    .flip      (flip)
  );

  ldpc_engine_bypass u_bypass (
    .flip       (flip),
    .select     (bypass_select),
    .shift      (bypass_shift),
    .correction (correction)
  );

  ldpc_engine_update u_update (
    .flip        (flip),
    .row         (update_row),
    .shift       (update_shift),
    .row_update  (row_update),
    .row_touched (row_touched)
  );

  ldpc_engine_threshold u_threshold (
    .clk             (engine_clk),
    .reset_n         (rst_n),
    .scan_en         (scan_en),
    .rows            (rows),
    .start           (weight_start),
    .threshold_table (threshold_table),
    .sample          (sample),
    .first_threshold (cfg_first_threshold),
    .switch_next     (switch_next),
    .load_next       (load_next),
    .lane_threshold  (lane_threshold)
  );

  ldpc_engine_writeback u_writeback (
    .clk          (engine_clk),
    .reset_n      (rst_n),
    .scan_en      (scan_en),
    .load_start   (load_start),
    .update_valid (update_valid),
    .loading      (loading),
    .group        (group),
    .head         (head),
    .decisions    (decisions),
    .flip         (flip),
    .pending      (writeback_pending),
    .mem_waddr    (mem_waddr),
    .mem_wen      (mem_wen),
    .mem_wdata    (mem_wdata),
    .mem_wch      (mem_wch)
  );

  ldpc_engine_egress u_egress (
    .clk        (engine_clk),
    .reset_n    (rst_n),
    .scan_en    (scan_en),
    .start      (egress_start),
    .status     (status),
    .sram_beat  (sram_beat),
    .egr_ready  (egr_ready),
    .load_row   (load_row),
    .issue      (egress_issue),
    .issue_row  (egress_row),
    .row_clear  (egress_row_clear),
    .port_free  (egress_port_free),
    .room       (egress_room),
    .pending    (egress_pending),
    .egr_valid  (egr_valid),
    .egr_data   (egr_data),
    .egr_last   (egr_last),
    .egr_status (egr_status)
  );

endmodule
