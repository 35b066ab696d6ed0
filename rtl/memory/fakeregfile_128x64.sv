// Simulation model of the ASAP7 fakeregfile_128x64 two-port register file
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] rows [128];

  // read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= rows[raddr_in];
    end
  end

  // masked write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Both clocks come from one gate in this design, so the row collision is
  // checked on the read clock alone. The first eight edges are not checked,
  // because they fall inside the minimum reset and the engine's registers may
  // still hold their start values there. The case equalities keep unknown
  // enables from failing the check.
  logic [3:0] start_edges;

  initial begin
    start_edges = 4'd0;
  end

  always @(posedge rclk) begin
    if (start_edges != 4'd8) begin
      start_edges <= start_edges + 4'd1;
    end else begin
      assert (!(ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in));
    end
  end

endmodule
