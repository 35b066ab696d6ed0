// Behavioural model of the kit's clock gate for proofs: a latch open while the clock is low, ANDed
// with the clock. It stands in for the cell, which has no model that a proof reads.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
