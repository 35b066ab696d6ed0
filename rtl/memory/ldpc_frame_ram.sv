// Frame SRAM of one column slot: hard decisions in bits 31:0, channel bits in 63:32
module ldpc_frame_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [31:0] write_decisions,
  input  logic        write_channel
);

  logic [63:0] write_data;
  logic [63:0] write_mask;

  // The load writes the channel bits into both halves, because the hard
  // decisions of a new frame start equal to them. Iterations leave the
  // channel half alone.
  assign write_data = {write_decisions, write_decisions};
  assign write_mask = {{32{write_channel}}, 32'hFFFF_FFFF};

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
