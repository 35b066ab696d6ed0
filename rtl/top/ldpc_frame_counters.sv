// Frame-end events of the sixteen engines: the two frame counters and the
// interrupt events for the register file. The engines' one-cycle pulses are
// registered at the west end, counted in the next cycle and added in the third.
// The events are held for two clk cycles so that the next axi_clk edge always
// sees them. A clear request from the register file lasts one axi_clk cycle,
// and the counter clears on its second clk cycle only.
module ldpc_frame_counters #(
  parameter int ENGINES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [ENGINES-1:0] frame_done,
  input  logic [ENGINES-1:0] frame_failed,

  input  logic               clear_decoded,
  input  logic               clear_failed,
  output logic [31:0]        frames_decoded,
  output logic [31:0]        frames_failed,

  output logic               event_done,
  output logic               event_failed
);

  logic [ENGINES-1:0] converged_pulse;
  logic [ENGINES-1:0] failed_pulse;
  logic [4:0]         converged_count;
  logic [4:0]         failed_count;
  logic               done_event;
  logic               failed_event;
  logic               done_event_held;
  logic               failed_event_held;
  logic               clear_decoded_seen;
  logic               clear_failed_seen;
  logic               clear_decoded_now;
  logic               clear_failed_now;
  logic               decoded_enable;
  logic               failed_enable;
  logic               decoded_clk;
  logic               failed_clk;

  function automatic logic [4:0] count_ones(input logic [ENGINES-1:0] pulses);
    count_ones = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      count_ones = count_ones + 5'(pulses[engine]);
    end
  endfunction

  // frame-end pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      converged_pulse <= '0;
      failed_pulse    <= '0;
    end else begin
      converged_pulse <= frame_done & ~frame_failed;
      failed_pulse    <= frame_done & frame_failed;
    end
  end

  // counts and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      converged_count   <= '0;
      failed_count      <= '0;
      done_event        <= 1'b0;
      failed_event      <= 1'b0;
      done_event_held   <= 1'b0;
      failed_event_held <= 1'b0;
    end else begin
      converged_count   <= count_ones(converged_pulse);
      failed_count      <= count_ones(failed_pulse);
      done_event        <= |(converged_pulse | failed_pulse);
      failed_event      <= |failed_pulse;
      done_event_held   <= done_event;
      failed_event_held <= failed_event;
    end
  end

  assign event_done   = done_event | done_event_held;
  assign event_failed = failed_event | failed_event_held;

  // clear requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_decoded_seen <= 1'b0;
      clear_failed_seen  <= 1'b0;
    end else begin
      clear_decoded_seen <= clear_decoded;
      clear_failed_seen  <= clear_failed;
    end
  end

  // The clear lands on the axi_clk edge where the write acts, which is the
  // edge where a read in the same cycle samples the counter. Every frame is
  // then counted once, either in that read or after the clear.
  assign clear_decoded_now = clear_decoded & clear_decoded_seen;
  assign clear_failed_now  = clear_failed & clear_failed_seen;

  // counters
  assign decoded_enable = ~rst_n | clear_decoded_now | (converged_count != '0);
  assign failed_enable  = ~rst_n | clear_failed_now | (failed_count != '0);

  ldpc_clock_gate u_decoded_gate (
    .clk         (clk),
    .enable      (decoded_enable),
    .test_enable (scan_en),
    .gated_clk   (decoded_clk)
  );

  ldpc_clock_gate u_failed_gate (
    .clk         (clk),
    .enable      (failed_enable),
    .test_enable (scan_en),
    .gated_clk   (failed_clk)
  );

  // A clear in the cycle of an increment keeps that increment.
  always_ff @(posedge decoded_clk) begin
    if (!rst_n) begin
      frames_decoded <= '0;
    end else if (clear_decoded_now) begin
      frames_decoded <= 32'(converged_count);
    end else begin
      frames_decoded <= frames_decoded + 32'(converged_count);
    end
  end

  always_ff @(posedge failed_clk) begin
    if (!rst_n) begin
      frames_failed <= '0;
    end else if (clear_failed_now) begin
      frames_failed <= 32'(failed_count);
    end else begin
      frames_failed <= frames_failed + 32'(failed_count);
    end
  end

endmodule
