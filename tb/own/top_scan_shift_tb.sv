// Scan shift through the 17 chains of a routed ldpc_top with its routed engines
`timescale 1ns/1ps

module top_scan_shift_tb;

  logic          clk;
  logic          scan_en;
  logic [16:0]   scan_in;
  logic [16:0]   scan_out;
  logic [15:0]   ing_ready;
  logic [15:0]   egr_valid;
  logic [2047:0] egr_data;
  logic [15:0]   egr_last;
  logic [143:0]  egr_status;
  logic          s_axi_awready;
  logic          s_axi_wready;
  logic          s_axi_bvalid;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arready;
  logic          s_axi_rvalid;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          irq;

  scan_shift_checker #(
    .CHAINS   (17)
  ) u_checker (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clock ports take the shift clock. Every functional input is left unknown.
  ldpc_top dut (
    .clk           (clk),
    .axi_clk       (clk),
    .rst_n         (1'bx),
    .axi_rst_n     (1'bx),
    .ing_valid     ('x),
    .ing_ready     (ing_ready),
    .ing_data      ('x),
    .egr_valid     (egr_valid),
    .egr_ready     ('x),
    .egr_data      (egr_data),
    .egr_last      (egr_last),
    .egr_status    (egr_status),
    .s_axi_awvalid (1'bx),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  ('x),
    .s_axi_wvalid  (1'bx),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   ('x),
    .s_axi_wstrb   ('x),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'bx),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'bx),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  ('x),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'bx),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
