// Four-state reset check of one ldpc_engine with its four frame SRAMs
`timescale 1ns/1ps

module engine_reset_x_tb;

  localparam int INGRESS_BEATS = 72;
  localparam int EGRESS_BEATS = 64;
  localparam int RECORD_LINES = INGRESS_BEATS + 3 * (EGRESS_BEATS + 1);
  localparam int SUSTAINED_FRAMES = 64;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 24;
  localparam int FRAME_TIMEOUT = 1500;
  localparam int ERROR_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam realtime HALF_PERIOD = 0.588;

  // Reset configuration of the register file, as the top's pipeline delivers it
  localparam logic [13:0] FIRST_ENTRY = {3'd3, 11'd32};
  localparam logic [13:0] OTHER_ENTRY = {3'd4, 11'd2047};
  localparam logic [111:0] RESET_TABLE = {{7{OTHER_ENTRY}}, FIRST_ENTRY};

  logic         clk = 1'b0;
  logic         rst_n;
  logic         ing_valid;
  logic         ing_ready;
  logic [127:0] ing_data;
  logic         egr_valid;
  logic         egr_ready;
  logic [127:0] egr_data;
  logic         egr_last;
  logic [8:0]   egr_status;
  logic [6:0]   mem_raddr;
  logic         mem_ren;
  logic [255:0] mem_rdata;
  logic [6:0]   mem_waddr;
  logic         mem_wen;
  logic [127:0] mem_wdata;
  logic         mem_wch;
  logic         sts_busy;
  logic         sts_frame_done;
  logic         sts_frame_failed;
  logic         scan_out;

  ldpc_engine dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .scan_in             (1'b0),
    .scan_out            (scan_out),
    .ing_valid           (ing_valid),
    .ing_ready           (ing_ready),
    .ing_data            (ing_data),
    .egr_valid           (egr_valid),
    .egr_ready           (egr_ready),
    .egr_data            (egr_data),
    .egr_last            (egr_last),
    .egr_status          (egr_status),
    .mem_raddr           (mem_raddr),
    .mem_ren             (mem_ren),
    .mem_rdata           (mem_rdata),
    .mem_waddr           (mem_waddr),
    .mem_wen             (mem_wen),
    .mem_wdata           (mem_wdata),
    .mem_wch             (mem_wch),
    .cfg_enable          (1'b1),
    .cfg_iteration_limit (8'd8),
    .cfg_first_threshold (3'd4),
    .cfg_threshold_table (RESET_TABLE),
    .sts_busy            (sts_busy),
    .sts_frame_done      (sts_frame_done),
    .sts_frame_failed    (sts_frame_failed)
  );

  // Frame SRAMs on the free clock
  for (genvar j = 0; j < 4; j++) begin : g_ram
    ldpc_frame_ram u_ram (
      .clk             (clk),
      .read_enable     (mem_ren),
      .read_address    (mem_raddr),
      .read_data       (mem_rdata[64 * j +: 64]),
      .write_enable    (mem_wen),
      .write_address   (mem_waddr),
      .write_decisions (mem_wdata[32 * j +: 32]),
      .write_channel   (mem_wch)
    );
  end

  initial begin
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  // Verdict
  int error_count = 0;
  int unknown_cycles [string];
  bit finished = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // The check fails, rather than hangs, when a handshake never completes.
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: the test did not finish within %0d cycles", WATCHDOG_CYCLES));
    $finish;
  end

  final begin
    if (!finished) fail("simulation ended before the test finished");
    foreach (unknown_cycles[name]) $display("%s unknown in %0d checked cycles", name, unknown_cycles[name]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
  end

  // Control outputs
  // Every output comes from a register, so each is checked once a cycle, at the falling
  // edge. The status and the SRAM addresses count only while the strobe that qualifies them
  // is high, because the converged bit is unknown until the first frame ends.
  bit checking = 1'b0;
  int cycle = 0;

  task automatic check_known(logic [15:0] value, int width, string name);
    string text;
    if (!$isunknown(value)) return;
    if (!unknown_cycles.exists(name)) begin
      text = $sformatf("%b", value);
      fail($sformatf("%s is %s in cycle %0d after reset", name, text.substr(16 - width, 15), cycle));
      unknown_cycles[name] = 0;
    end
    unknown_cycles[name]++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      check_known(ing_ready, $bits(ing_ready), "ing_ready");
      check_known(egr_valid, $bits(egr_valid), "egr_valid");
      check_known(mem_ren, $bits(mem_ren), "mem_ren");
      check_known(mem_wen, $bits(mem_wen), "mem_wen");
      check_known(mem_wch, $bits(mem_wch), "mem_wch");
      check_known(sts_busy, $bits(sts_busy), "sts_busy");
      check_known(sts_frame_done, $bits(sts_frame_done), "sts_frame_done");
      check_known(sts_frame_failed, $bits(sts_frame_failed), "sts_frame_failed");
      check_known(egr_last, $bits(egr_last), "egr_last");
      if (egr_valid === 1'b1) check_known(egr_status, $bits(egr_status), "egr_status");
      if (mem_ren === 1'b1) check_known(mem_raddr, $bits(mem_raddr), "mem_raddr");
      if (mem_wen === 1'b1) check_known(mem_waddr, $bits(mem_waddr), "mem_waddr");
    end
  end

  // Test frame
  // Frame 0 of the sustained set converges in three iterations under the reset configuration.
  string cases = "tests/cases";
  logic [127:0] record [SUSTAINED_FRAMES * RECORD_LINES];

  int egress_beats = 0;
  int frames_done = 0;
  logic [8:0] last_status;

  always @(negedge clk) begin
    if (checking) begin
      if (egr_valid === 1'b1 && egr_ready === 1'b1) begin
        egress_beats++;
        if ((egress_beats == EGRESS_BEATS) !== egr_last) begin
          fail($sformatf("egr_last is %b on egress beat %0d", egr_last, egress_beats));
        end
        last_status = egr_status;
      end
      if (sts_frame_done === 1'b1) frames_done++;
    end
  end

  // Data is left unknown while ing_valid is low.
  task automatic send_frame();
    int beat;
    bit taken;
    beat = 0;
    @(negedge clk);
    ing_valid = 1'b1;
    ing_data = record[0];
    while (beat < INGRESS_BEATS) begin
      taken = ing_ready === 1'b1;
      @(negedge clk);
      if (taken) begin
        beat++;
        if (beat < INGRESS_BEATS) begin
          ing_data = record[beat];
        end else begin
          ing_valid = 1'b0;
          ing_data = 'x;
        end
      end
    end
  endtask

  initial begin
    void'($value$plusargs("cases=%s", cases));
    foreach (record[line]) record[line] = 'x;
    $readmemh({cases, "/sustained.hex"}, record);
    if ($isunknown(record[SUSTAINED_FRAMES * RECORD_LINES - 1])) fail({cases, "/sustained.hex is short"});

    // Minimum reset, from X
    rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_data = 'x;
    egr_ready = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);
    send_frame();
    for (int wait_cycles = 0; egress_beats < EGRESS_BEATS; wait_cycles++) begin
      if (wait_cycles == FRAME_TIMEOUT) begin
        fail($sformatf("frame not delivered within %0d cycles (%0d egress beats)", FRAME_TIMEOUT, egress_beats));
        break;
      end
      @(negedge clk);
    end
    if (egress_beats == EGRESS_BEATS && last_status !== record[INGRESS_BEATS + EGRESS_BEATS][8:0]) begin
      fail($sformatf("status %03h, expected %03h", last_status, record[INGRESS_BEATS + EGRESS_BEATS][8:0]));
    end
    if (frames_done != 1) fail($sformatf("sts_frame_done pulsed %0d times for one frame", frames_done));
    repeat (IDLE_CYCLES) @(negedge clk);

    $display("engine reset check: %0d cycles after reset, %0d egress beats, status %03h",
             cycle, egress_beats, last_status);
    finished = 1'b1;
    $finish;
  end

endmodule
