// Two-entry ingress buffer between the port and the engine. The head register
// drives the engine and the spare register catches a beat that arrives while
// the head is held. Valid, data and both ready signals leave from registers,
// and the port reaches them through one mux or gate enable.
//
// in_ready is computed from the push and the pop of the same edge, so the
// flow-control loop is one cycle long: with the head popped and refilled at
// every edge the buffer holds one beat and in_ready stays high. Two entries are
// therefore the smallest depth that moves one beat per cycle. A third entry
// would only be needed if in_ready ignored the pop of the same edge.
module ldpc_ingress_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             early_rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             head_free;
  logic             head_load;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;

  // handshakes
  assign push       = in_valid & in_ready;
  assign head_free  = ~out_valid | out_ready;
  assign head_load  = head_free & (spare_valid | push);
  assign spare_load = push & ~head_free;

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= ~head_free & (spare_valid | push);
    end
  end

  // The handshake registers clear one cycle before the rest, so that no
  // transfer is offered at the first edge where the buffer is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !early_rst_n) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      out_valid <= ~head_free | spare_valid | push;
      in_ready  <= head_free | ~(spare_valid | push);
    end
  end

  // data registers, no reset
  ldpc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  ldpc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  // head and spare data
  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
