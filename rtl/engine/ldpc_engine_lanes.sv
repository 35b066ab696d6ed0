// 128 bit lanes that compare unsatisfied checks plus channel mismatch with the threshold
module ldpc_engine_lanes (
  input  logic [15:0][31:0] aligned,
  input  logic [127:0]      mismatch,
  input  logic [127:0]      channel,
  input  logic [3:0][6:0]   threshold,
  output logic [127:0]      flip
);

  // The threshold of each column is one-hot: bit k (0 to 5) for T = k, bit 6
  // for a load group, whose flips are its channel bits. T = 6 or 7 sets no
  // bit and flips nothing.
  for (genvar lane = 0; lane < 128; lane++) begin : g_lane
    localparam int COLUMN = lane / 32;
    localparam int BIT = lane % 32;

    logic [6:0] level;
    logic [3:0] check;
    logic       at_least_1;
    logic       at_least_2;
    logic       at_least_3;
    logic       at_least_4;
    logic       changed;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign check[bank] = aligned[4*bank + COLUMN][BIT];
    end

    // counts of the four checks alone
    assign at_least_1 = |check;
    assign at_least_2 = (check[0] & check[1]) | (check[2] & check[3]) | ((check[0] | check[1]) & (check[2] | check[3]));
    assign at_least_3 = (check[0] & check[1] & (check[2] | check[3])) | (check[2] & check[3] & (check[0] | check[1]));
    assign at_least_4 = &check;

    assign changed = mismatch[lane];
    assign level = threshold[COLUMN];

    // count >= T, with the mismatch adding one
    assign flip[lane] = (level[6] & channel[lane])
                      | level[0]
                      | (level[1] & (at_least_1 | changed))
                      | (level[2] & (at_least_2 | (changed & at_least_1)))
                      | (level[3] & (at_least_3 | (changed & at_least_2)))
                      | (level[4] & (at_least_4 | (changed & at_least_3)))
                      | (level[5] & changed & at_least_4);
  end

endmodule
