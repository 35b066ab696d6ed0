// New hard decisions wait one cycle in stage W, then drive the SRAM write port
module ldpc_engine_writeback (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         load_start,
  input  logic         update_valid,
  input  logic         loading,
  input  logic [6:0]   group,
  input  logic [127:0] head,
  input  logic [127:0] decisions,
  input  logic [127:0] flip,
  output logic         pending,
  output logic [6:0]   mem_waddr,
  output logic         mem_wen,
  output logic [127:0] mem_wdata,
  output logic         mem_wch
);

  logic         wait_valid;
  logic [6:0]   wait_row;
  logic         wait_channel;
  logic [127:0] wait_data;
  logic         wait_clk;
  logic         write_clk;

  // stage W
  ldpc_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (load_start | update_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  // A load group starts from zero hard decisions, so its new decisions are
  // its flips, which are its channel bits.
  always_ff @(posedge wait_clk) begin
    wait_row <= group;
    wait_channel <= load_start | loading;
    if (load_start) begin
      wait_data <= head;
    end else begin
      wait_data <= (decisions & {128{~loading}}) ^ flip;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_valid <= 1'b0;
      mem_wen <= 1'b0;
    end else begin
      wait_valid <= load_start | update_valid;
      mem_wen <= wait_valid;
    end
  end

  // write port
  ldpc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wait_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!reset_n) begin
      mem_waddr <= '0;
      mem_wch <= 1'b0;
    end else begin
      mem_waddr <= wait_row;
      mem_wch <= wait_channel;
    end
  end

  always_ff @(posedge write_clk) begin
    mem_wdata <= wait_data;
  end

  assign pending = wait_valid;

endmodule
