// Egress reads rows 0 to 63 into a queue of three registers, with the SRAM
// output as a fourth place, since a word stays on mem_rdata until the next
// read. A read is presented only when at most three beats will be held in the
// next cycle, so every word finds room before it is overwritten. The load asks
// this unit whether its row is certain to be read before the load writes it.
module ldpc_engine_egress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [8:0]   status,
  input  logic [127:0] sram_beat,
  input  logic         egr_ready,
  input  logic [6:0]   load_row,
  output logic         issue,
  output logic [5:0]   issue_row,
  output logic         row_clear,
  output logic         port_free,
  output logic         room,
  output logic         pending,
  output logic         egr_valid,
  output logic [127:0] egr_data,
  output logic         egr_last,
  output logic [8:0]   egr_status
);

  logic [6:0]   rows_read;
  logic [6:0]   rows_base;
  logic [6:0]   rows_read_next;
  logic         reading;
  logic         reading_first;
  logic         reading_last;
  logic         sram_valid;
  logic         sram_first;
  logic         sram_last;
  logic         valid_1;
  logic         valid_2;
  logic [127:0] data_1;
  logic [127:0] data_2;
  logic         first_1;
  logic         first_2;
  logic         last_1;
  logic         last_2;
  logic [8:0]   status_pending;
  logic         pop;
  logic [1:0]   held;
  logic [1:0]   after_pop;
  logic         take_sram;
  logic [2:0]   kept;
  logic         valid_0_next;
  logic         valid_1_next;
  logic         valid_2_next;
  logic         sram_valid_next;
  logic [2:0]   occupancy_next;
  logic         load_0;
  logic         load_1;
  logic         load_2;
  logic         from_1;
  logic         from_2;
  logic         first_0_next;
  logic         rows_clk;
  logic         tag_clk;
  logic         sram_tag_clk;
  logic         status_clk;
  logic         output_clk;
  logic         beat_0_clk;
  logic         beat_1_clk;
  logic         beat_2_clk;

  // queue order is the output, place 1, place 2, then the SRAM word
  assign pop = egr_valid & egr_ready;
  assign held = 2'(egr_valid) + 2'(valid_1) + 2'(valid_2);
  assign after_pop = held - 2'(pop);
  assign take_sram = sram_valid & (after_pop != 2'd3);
  assign kept = 3'(after_pop) + 3'(take_sram);

  assign valid_0_next = kept >= 3'd1;
  assign valid_1_next = kept >= 3'd2;
  assign valid_2_next = kept >= 3'd3;
  assign sram_valid_next = reading | (sram_valid & ~take_sram);
  assign occupancy_next = kept + 3'(sram_valid_next);

  assign from_1 = pop & valid_1;
  assign from_2 = pop & valid_2;
  assign load_0 = (pop | ~egr_valid) & valid_0_next;
  assign load_1 = (pop | ~valid_1) & valid_1_next;
  assign load_2 = (pop | ~valid_2) & valid_2_next;
  assign first_0_next = from_1 ? first_1 : sram_first;

  // reads
  assign rows_base = start ? 7'd0 : rows_read;
  assign issue = (rows_base < 7'd64) & (occupancy_next <= 3'd3);
  assign issue_row = rows_base[5:0];
  assign rows_read_next = rows_base + 7'(issue);

  // A load row below rows_read_next has been read by then. The next row is
  // certain only if the queue can take it whatever egr_ready does.
  assign row_clear = (load_row >= 7'd64)
                   | (load_row < rows_read_next)
                   | ((load_row == rows_read_next) & ((occupancy_next + 3'(issue)) <= 3'd3));

  assign port_free = (rows_read_next == 7'd64) & ~issue & (occupancy_next <= 3'd3);
  assign room = ~(egr_valid & valid_1 & valid_2 & sram_valid);
  assign pending = (rows_read_next != 7'd64) | issue | sram_valid_next | valid_0_next;

  ldpc_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (start | issue | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    if (!reset_n) begin
      rows_read <= 7'd64;
    end else begin
      rows_read <= rows_read_next;
    end
  end

  // tags of the read in flight, then of the word on mem_rdata
  ldpc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (issue | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    reading_first <= rows_base == 7'd0;
    reading_last <= rows_base == 7'd63;
  end

  ldpc_clock_gate u_sram_tag_gate (
    .clk         (clk),
    .enable      (reading | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (sram_tag_clk)
  );

  always_ff @(posedge sram_tag_clk) begin
    sram_first <= reading_first;
    sram_last <= reading_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      sram_valid <= 1'b0;
      egr_valid <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      reading <= issue;
      sram_valid <= sram_valid_next;
      egr_valid <= valid_0_next;
      valid_1 <= valid_1_next;
      valid_2 <= valid_2_next;
    end
  end

  // places
  ldpc_clock_gate u_beat_0_gate (
    .clk         (clk),
    .enable      (load_0 | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (beat_0_clk)
  );

  always_ff @(posedge beat_0_clk) begin
    egr_data <= from_1 ? data_1 : sram_beat;
    egr_last <= from_1 ? last_1 : sram_last;
  end

  ldpc_clock_gate u_beat_1_gate (
    .clk         (clk),
    .enable      (load_1 | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (beat_1_clk)
  );

  always_ff @(posedge beat_1_clk) begin
    data_1 <= from_2 ? data_2 : sram_beat;
    first_1 <= from_2 ? first_2 : sram_first;
    last_1 <= from_2 ? last_2 : sram_last;
  end

  ldpc_clock_gate u_beat_2_gate (
    .clk         (clk),
    .enable      (load_2 | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (beat_2_clk)
  );

  always_ff @(posedge beat_2_clk) begin
    data_2 <= sram_beat;
    first_2 <= sram_first;
    last_2 <= sram_last;
  end

  // status of the frame being read, and of the beat on the port
  ldpc_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (start | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_pending <= status;
  end

  ldpc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((load_0 & first_0_next) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    egr_status <= status_pending;
  end

endmodule
