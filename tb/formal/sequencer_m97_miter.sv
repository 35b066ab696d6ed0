// Mutant 97 of the engine's draw (active_next stuck at 1 in align_group's next value) against the
// sequencer: both copies from one reset with the same inputs. The mutated copy is made from
// the RTL by mk/formal.mk.
module sequencer_m97_miter
  import ldpc_code_pkg::*;
(
  input  logic        clk,
  input  logic [23:0] inputs
);
  // Every input comes from a register on clk, as in the engine, so that it changes only
  // at a rising edge.
  logic [23:0] held;
  always_ff @(posedge clk) held <= inputs;
  logic       reset_n, ing_valid, cfg_enable, zero, egress_issue, egress_row_clear;
  logic       egress_port_free, egress_room, egress_pending, writeback_pending;
  logic [7:0] iteration_limit;
  logic [5:0] egress_row;
  assign {reset_n, ing_valid, cfg_enable, zero, egress_issue, egress_row_clear, egress_port_free,
          egress_room, egress_pending, writeback_pending, iteration_limit, egress_row} = held;

  logic  a_ing_ready, b_ing_ready;
  logic [6:0] a_load_row, b_load_row;
  logic  a_egress_start, b_egress_start;
  logic [8:0] a_status, b_status;
  logic  a_advance, b_advance;
  logic [6:0] a_group, b_group;
  logic  a_loading, b_loading;
  logic  a_load_start, b_load_start;
  logic  a_update_valid, b_update_valid;
  logic  a_head_load, b_head_load;
  logic  a_read_enable, b_read_enable;
  logic  a_align_enable, b_align_enable;
  logic  a_weight_start, b_weight_start;
  logic  a_sample, b_sample;
  logic  a_switch_next, b_switch_next;
  logic  a_load_next, b_load_next;
  logic [6:0] a_mem_raddr, b_mem_raddr;
  logic  a_mem_ren, b_mem_ren;
  logic  a_sts_busy, b_sts_busy;
  logic  a_sts_frame_done, b_sts_frame_done;
  logic  a_sts_frame_failed, b_sts_frame_failed;

  // The engine's root gate is held open (gated_clk is clk): a closed root gate only holds
  // every gated register of both copies alike. scan_en is 0, as in mode func.
  ldpc_engine_sequencer u_a (
    .clk (clk),
    .gated_clk (clk),
    .reset_n (reset_n),
    .scan_en (1'b0),
    .ing_valid (ing_valid),
    .cfg_enable (cfg_enable),
    .iteration_limit (iteration_limit),
    .zero (zero),
    .egress_issue (egress_issue),
    .egress_row (egress_row),
    .egress_row_clear (egress_row_clear),
    .egress_port_free (egress_port_free),
    .egress_room (egress_room),
    .egress_pending (egress_pending),
    .writeback_pending (writeback_pending),
    .ing_ready (a_ing_ready),
    .load_row (a_load_row),
    .egress_start (a_egress_start),
    .status (a_status),
    .advance (a_advance),
    .group (a_group),
    .loading (a_loading),
    .load_start (a_load_start),
    .update_valid (a_update_valid),
    .head_load (a_head_load),
    .read_enable (a_read_enable),
    .align_enable (a_align_enable),
    .weight_start (a_weight_start),
    .sample (a_sample),
    .switch_next (a_switch_next),
    .load_next (a_load_next),
    .mem_raddr (a_mem_raddr),
    .mem_ren (a_mem_ren),
    .sts_busy (a_sts_busy),
    .sts_frame_done (a_sts_frame_done),
    .sts_frame_failed (a_sts_frame_failed)
  );
  ldpc_engine_sequencer_m97 u_b (
    .clk (clk),
    .gated_clk (clk),
    .reset_n (reset_n),
    .scan_en (1'b0),
    .ing_valid (ing_valid),
    .cfg_enable (cfg_enable),
    .iteration_limit (iteration_limit),
    .zero (zero),
    .egress_issue (egress_issue),
    .egress_row (egress_row),
    .egress_row_clear (egress_row_clear),
    .egress_port_free (egress_port_free),
    .egress_room (egress_room),
    .egress_pending (egress_pending),
    .writeback_pending (writeback_pending),
    .ing_ready (b_ing_ready),
    .load_row (b_load_row),
    .egress_start (b_egress_start),
    .status (b_status),
    .advance (b_advance),
    .group (b_group),
    .loading (b_loading),
    .load_start (b_load_start),
    .update_valid (b_update_valid),
    .head_load (b_head_load),
    .read_enable (b_read_enable),
    .align_enable (b_align_enable),
    .weight_start (b_weight_start),
    .sample (b_sample),
    .switch_next (b_switch_next),
    .load_next (b_load_next),
    .mem_raddr (b_mem_raddr),
    .mem_ren (b_mem_ren),
    .sts_busy (b_sts_busy),
    .sts_frame_done (b_sts_frame_done),
    .sts_frame_failed (b_sts_frame_failed)
  );

  // Two rising edges with reset low put every register of both copies in its reset state.
  logic [1:0] reset_edges = 2'd0;
  always_ff @(posedge clk) begin
    if (!reset_n && reset_edges != 2'd2) reset_edges <= reset_edges + 2'd1;
  end

  always_comb begin
    if (reset_edges == 2'd2) begin
      assert (!(a_ing_ready != b_ing_ready ||
          a_load_row != b_load_row ||
          a_egress_start != b_egress_start ||
          a_status != b_status ||
          a_advance != b_advance ||
          a_group != b_group ||
          a_loading != b_loading ||
          a_load_start != b_load_start ||
          a_update_valid != b_update_valid ||
          a_head_load != b_head_load ||
          a_read_enable != b_read_enable ||
          a_align_enable != b_align_enable ||
          a_weight_start != b_weight_start ||
          a_sample != b_sample ||
          a_switch_next != b_switch_next ||
          a_load_next != b_load_next ||
          a_mem_raddr != b_mem_raddr ||
          a_mem_ren != b_mem_ren ||
          a_sts_busy != b_sts_busy ||
          a_sts_frame_done != b_sts_frame_done ||
          a_sts_frame_failed != b_sts_frame_failed));
      // Invariants that make the proof inductive: the copies' registers agree, and while the
      // engine is idle it is loading at group 0, and the decision cycle is group 0 of an iteration.
      assert (u_a.active == u_b.active);
      assert (u_a.loading == u_b.loading);
      assert (u_a.decide == u_b.decide);
      assert (u_a.head_valid == u_b.head_valid);
      assert (u_a.load_safe == u_b.load_safe);
      assert (u_a.align_group == u_b.align_group);
      assert (u_a.align_new == u_b.align_new);
      assert (u_a.started == u_b.started);
      assert (u_a.mem_ren == u_b.mem_ren);
      assert (u_a.sts_busy == u_b.sts_busy);
      assert (u_a.sts_frame_done == u_b.sts_frame_done);
      assert (u_a.sts_frame_failed == u_b.sts_frame_failed);
      assert (u_a.ing_ready == u_b.ing_ready);
      assert (u_a.group == u_b.group);
      assert (u_a.read_group == u_b.read_group);
      assert (u_a.iterations == u_b.iterations);
      assert (u_a.mem_raddr == u_b.mem_raddr);
      assert (u_a.active || (u_a.loading && u_a.group == 7'd0));
      assert (!u_a.decide || (u_a.active && !u_a.loading && u_a.group == 7'd0));
    end
  end
endmodule
