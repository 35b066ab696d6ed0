// Two-entry egress buffer between the engine and the port, with the same
// head, spare and one-cycle ready loop as the ingress buffer, so it also moves
// one beat per cycle with two entries. The head drives egr_valid, egr_data,
// egr_last and egr_status.
//
// While egr_valid is low the port must show the last beat sent, also after a
// reset has withdrawn a beat that was offered but not taken. A third register
// keeps the beat of every transfer, and the head takes it back at the edge
// where the reset clears egr_valid. During reset the head loads nothing else.
module ldpc_egress_buffer #(
  parameter int WIDTH = 138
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

  logic             resetting;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic [WIDTH-1:0] sent_data;
  logic             push;
  logic             pop;
  logic             head_free;
  logic             head_fill;
  logic             head_restore;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;
  logic             sent_clk;

  assign resetting = ~rst_n | ~early_rst_n;

  // handshakes
  assign push         = in_valid & in_ready;
  assign pop          = out_valid & out_ready;
  assign head_free    = ~out_valid | out_ready;
  assign head_fill    = ~resetting & head_free & (spare_valid | push);
  assign head_restore = resetting & out_valid & ~out_ready;
  assign spare_load   = push & ~head_free;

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
    if (resetting) begin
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
    .enable      (head_fill | head_restore),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  ldpc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  ldpc_clock_gate u_sent_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (sent_clk)
  );

  always_ff @(posedge head_clk) begin
    if (resetting) begin
      out_data <= sent_data;
    end else if (spare_valid) begin
      out_data <= spare_data;
    end else begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  always_ff @(posedge sent_clk) begin
    sent_data <= out_data;
  end

endmodule
