// Scan shift through the chain of a routed ldpc_engine
`timescale 1ns/1ps

module scan_shift_tb;

  logic         clk;
  logic         scan_en;
  logic         scan_in;
  logic         scan_out;
  logic         ing_ready;
  logic         egr_valid;
  logic [127:0] egr_data;
  logic         egr_last;
  logic [8:0]   egr_status;
  logic [6:0]   mem_raddr;
  logic         mem_ren;
  logic [6:0]   mem_waddr;
  logic         mem_wen;
  logic [127:0] mem_wdata;
  logic         mem_wch;
  logic         sts_busy;
  logic         sts_frame_done;
  logic         sts_frame_failed;

  scan_shift_checker #(
    .CHAINS   (1)
  ) u_checker (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Every functional input is left unknown, because shift must not depend on any of them.
  ldpc_engine dut (
    .clk                 (clk),
    .rst_n               (1'bx),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .ing_valid           (1'bx),
    .ing_ready           (ing_ready),
    .ing_data            ('x),
    .egr_valid           (egr_valid),
    .egr_ready           (1'bx),
    .egr_data            (egr_data),
    .egr_last            (egr_last),
    .egr_status          (egr_status),
    .mem_raddr           (mem_raddr),
    .mem_ren             (mem_ren),
    .mem_rdata           ('x),
    .mem_waddr           (mem_waddr),
    .mem_wen             (mem_wen),
    .mem_wdata           (mem_wdata),
    .mem_wch             (mem_wch),
    .cfg_enable          (1'bx),
    .cfg_iteration_limit ('x),
    .cfg_first_threshold ('x),
    .cfg_threshold_table ('x),
    .sts_busy            (sts_busy),
    .sts_frame_done      (sts_frame_done),
    .sts_frame_failed    (sts_frame_failed)
  );

endmodule
