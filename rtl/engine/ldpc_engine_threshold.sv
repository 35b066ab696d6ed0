// Threshold unit with the pipelined syndrome weight, the table lookup and the lane threshold
module ldpc_engine_threshold (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [31:0][31:0] rows,
  input  logic              start,
  input  logic [100:0]      threshold_table,
  input  logic              sample,
  input  logic [2:0]        first_threshold,
  input  logic              switch_next,
  input  logic              load_next,
  output logic [3:0][6:0]   lane_threshold
);

  // Weight after the load or an iteration, taken from the bank in the cycle
  // after the last group. Three adder stages and the lookup take four cycles,
  // inside the six groups that run on the previous threshold.
  logic [31:0][5:0]  row_count;
  logic [31:0][5:0]  row_count_q;
  logic [3:0][8:0]   bank_count;
  logic [3:0][8:0]   bank_count_q;
  logic [10:0]       weight;
  logic [10:0]       weight_q;
  logic [2:0]        next_threshold;
  logic [2:0]        next_threshold_q;
  logic [2:0]        active_threshold;
  logic [2:0]        effective;
  logic              counted;
  logic              summed;
  logic              weighed;
  logic              row_clk;
  logic              bank_clk;
  logic              weight_clk;
  logic              next_clk;
  logic              active_clk;

  // population count of each block row, as a tree of small adders
  for (genvar block = 0; block < 32; block++) begin : g_row_count
    logic [15:0][1:0] pairs;
    logic [7:0][2:0]  quads;
    logic [3:0][3:0]  octets;
    logic [1:0][4:0]  halves;

    for (genvar index = 0; index < 16; index++) begin : g_pair
      assign pairs[index] = {1'b0, rows[block][2*index]} + {1'b0, rows[block][2*index+1]};
    end
    for (genvar index = 0; index < 8; index++) begin : g_quad
      assign quads[index] = {1'b0, pairs[2*index]} + {1'b0, pairs[2*index+1]};
    end
    for (genvar index = 0; index < 4; index++) begin : g_octet
      assign octets[index] = {1'b0, quads[2*index]} + {1'b0, quads[2*index+1]};
    end
    for (genvar index = 0; index < 2; index++) begin : g_half
      assign halves[index] = {1'b0, octets[2*index]} + {1'b0, octets[2*index+1]};
    end
    assign row_count[block] = {1'b0, halves[0]} + {1'b0, halves[1]};
  end

  // stage 1, row counts
  ldpc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (start | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_count_q <= row_count;
  end

  // stage 2, bank counts
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_count
    logic [3:0][6:0] pairs;
    logic [1:0][7:0] quads;

    for (genvar index = 0; index < 4; index++) begin : g_pair
      assign pairs[index] = {1'b0, row_count_q[8*bank + 2*index]} + {1'b0, row_count_q[8*bank + 2*index + 1]};
    end
    for (genvar index = 0; index < 2; index++) begin : g_quad
      assign quads[index] = {1'b0, pairs[2*index]} + {1'b0, pairs[2*index+1]};
    end
    assign bank_count[bank] = {1'b0, quads[0]} + {1'b0, quads[1]};
  end

  ldpc_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (counted | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_count_q <= bank_count;
  end

  // stage 3, weight
  assign weight = ({2'b0, bank_count_q[0]} + {2'b0, bank_count_q[1]})
                + ({2'b0, bank_count_q[2]} + {2'b0, bank_count_q[3]});

  ldpc_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (summed | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_q <= weight;
  end

  // stage 4, the first entry whose limit is at least the weight, else entry 7
  always_comb begin
    next_threshold = threshold_table[98 +: 3];
    for (int entry = 6; entry >= 0; entry--) begin
      if (threshold_table[14*entry +: 11] >= weight_q) begin
        next_threshold = threshold_table[14*entry + 11 +: 3];
      end
    end
  end

  ldpc_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (weighed | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_threshold_q <= next_threshold;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counted <= 1'b0;
      summed <= 1'b0;
      weighed <= 1'b0;
    end else begin
      counted <= start;
      summed <= counted;
      weighed <= summed;
    end
  end

  // threshold in force, the frame's first threshold until the table's value
  // takes over at group 6
  ldpc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (sample | switch_next | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_threshold <= sample ? first_threshold : next_threshold_q;
  end

  // Lane threshold of the group in stage D next cycle, one copy for each
  // column of 32 lanes. It starts the bypass loop, so its fan-out is kept low.
  assign effective = switch_next ? next_threshold_q : active_threshold;

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      if (load_next) begin
        lane_threshold[column] <= 7'b100_0000;
      end else begin
        for (int value = 0; value < 6; value++) begin
          lane_threshold[column][value] <= (effective == 3'(value));
        end
        lane_threshold[column][6] <= 1'b0;
      end
    end
  end

endmodule
