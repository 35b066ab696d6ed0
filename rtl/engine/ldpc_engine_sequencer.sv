// The sequencer moves one group slot through the 72 groups of the load and of
// every iteration, with stages A and R two groups ahead of stage D. It never
// waits for the end-of-frame decision. In the cycle after group 71 the zero
// test and the iteration count let the next iteration go on, or squash it and
// start the next frame's load from the head register. Load groups hold only
// for a missing beat or for a row that egress has not read.
module ldpc_engine_sequencer
  import ldpc_code_pkg::*;
(
  input  logic       clk,
  input  logic       gated_clk,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic       ing_valid,
  output logic       ing_ready,
  input  logic       cfg_enable,
  input  logic [7:0] iteration_limit,
  input  logic       zero,
  input  logic       egress_issue,
  input  logic [5:0] egress_row,
  input  logic       egress_row_clear,
  input  logic       egress_port_free,
  input  logic       egress_room,
  input  logic       egress_pending,
  output logic [6:0] load_row,
  output logic       egress_start,
  output logic [8:0] status,
  input  logic       writeback_pending,
  output logic       advance,
  output logic [6:0] group,
  output logic       loading,
  output logic       load_start,
  output logic       update_valid,
  output logic       head_load,
  output logic       read_enable,
  output logic       align_enable,
  output logic       weight_start,
  output logic       sample,
  output logic       switch_next,
  output logic       load_next,
  output logic [6:0] mem_raddr,
  output logic       mem_ren,
  output logic       sts_busy,
  output logic       sts_frame_done,
  output logic       sts_frame_failed
);

  localparam logic [6:0] LAST_GROUP = 7'(GROUPS - 1);

  logic       active;
  logic       decide;
  logic       head_valid;
  logic       load_safe;
  logic       align_group;
  logic       align_new;
  logic       started;
  logic [6:0] read_group;
  logic [7:0] iterations;

  logic       pop;
  logic       in_load;
  logic       iterating;
  logic       at_limit;
  logic       frame_end;
  logic       start_decide;
  logic       start_idle;
  logic       load_fire;
  logic       active_next;
  logic       loading_next;
  logic       head_valid_next;
  logic       load_safe_next;
  logic       load_plan_next;
  logic [6:0] group_next;
  logic [6:0] read_group_next;
  logic       iteration_read_next;
  logic       mem_ren_next;
  logic       busy_next;
  logic       count_clk;
  logic       iteration_clk;
  logic       address_clk;

  // this cycle
  assign pop = ing_valid & ing_ready;
  assign in_load = active & loading;
  assign iterating = active & ~loading;
  assign at_limit = iterations == iteration_limit;
  assign frame_end = decide & (zero | at_limit);

  assign start_decide = frame_end & head_valid & egress_room;
  assign start_idle = ~active & head_valid & load_safe;
  assign load_start = start_decide | start_idle;
  assign load_fire = in_load & pop;
  assign head_load = pop & ~in_load;

  assign update_valid = (iterating & ~frame_end) | load_fire;
  assign advance = (iterating & ~(frame_end & ~start_decide)) | load_fire | start_idle;

  // next cycle
  assign group_next = !advance ? group : (group == LAST_GROUP) ? 7'd0 : group + 7'd1;
  assign read_group_next = !advance ? read_group : (read_group == LAST_GROUP) ? 7'd0 : read_group + 7'd1;
  assign active_next = load_start | (active & ~frame_end);
  assign loading_next = load_start | frame_end | (loading & ~(load_fire & (group == LAST_GROUP)));
  assign head_valid_next = head_load | (head_valid & ~load_start);

  // Load group 70 needs the read port for group 0 of iteration 1, so it also
  // waits for the last egress word to leave mem_rdata.
  assign load_row = group_next;
  assign load_safe_next = (group_next == 7'(GROUPS - 2)) ? egress_port_free : egress_row_clear;
  assign load_plan_next = active_next & loading_next & load_safe_next;

  assign iteration_read_next = active_next & (~loading_next | ((group_next >= 7'(GROUPS - 2)) & load_safe_next));
  assign mem_ren_next = iteration_read_next | egress_issue;

  assign busy_next = head_valid_next | active_next | update_valid | load_start | writeback_pending | egress_pending;

  // controls
  assign read_enable = align_group & align_new;
  assign align_enable = align_group;
  assign weight_start = decide;
  assign sample = started;
  assign switch_next = advance & iterating & (group == 7'(THRESHOLD_DELAY - 1));
  assign load_next = active_next & loading_next;
  assign egress_start = frame_end;
  assign status = {zero, iterations};

  // ing_ready watches cfg_enable, so it runs on the free clock.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= (~head_valid_next & ~(active_next & loading_next) & cfg_enable) | load_plan_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      loading <= 1'b1;
      decide <= 1'b0;
      head_valid <= 1'b0;
      load_safe <= 1'b0;
      align_group <= 1'b0;
      align_new <= 1'b0;
      started <= 1'b0;
      mem_ren <= 1'b0;
      sts_busy <= 1'b0;
      sts_frame_done <= 1'b0;
      sts_frame_failed <= 1'b0;
    end else begin
      active <= active_next;
      loading <= loading_next;
      decide <= advance & active & (group == LAST_GROUP);
      head_valid <= head_valid_next;
      load_safe <= load_safe_next;
      align_group <= active_next & (~loading_next | (group_next == LAST_GROUP));
      align_new <= advance;
      started <= load_start;
      mem_ren <= mem_ren_next;
      sts_busy <= busy_next;
      sts_frame_done <= frame_end;
      sts_frame_failed <= frame_end & ~zero;
    end
  end

  // group slot
  ldpc_clock_gate u_count_gate (
    .clk         (gated_clk),
    .enable      (advance | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!reset_n) begin
      group <= 7'd0;
      read_group <= 7'd2;
    end else begin
      group <= group_next;
      read_group <= read_group_next;
    end
  end

  // iterations
  ldpc_clock_gate u_iteration_gate (
    .clk         (gated_clk),
    .enable      (load_start | (decide & ~frame_end) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (iteration_clk)
  );

  always_ff @(posedge iteration_clk) begin
    if (!reset_n || load_start) begin
      iterations <= 8'd0;
    end else begin
      iterations <= iterations + 8'd1;
    end
  end

  // read address
  ldpc_clock_gate u_address_gate (
    .clk         (gated_clk),
    .enable      (mem_ren_next | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!reset_n) begin
      mem_raddr <= 7'd0;
    end else begin
      mem_raddr <= egress_issue ? {1'b0, egress_row} : read_group_next;
    end
  end

endmodule
