// Four-state reset check of ldpc_top: both resets at their minimum lengths from X
`timescale 1ns/1ps

module reset_x_tb;

  localparam int CHANNELS = 16;
  localparam int INGRESS_BEATS = 72;
  localparam int EGRESS_BEATS = 64;
  localparam int RECORD_LINES = INGRESS_BEATS + 3 * (EGRESS_BEATS + 1);
  localparam int SUSTAINED_FRAMES = 64;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 24;
  localparam int FRAME_TIMEOUT = 1500;
  localparam int AXI_TIMEOUT = 100;
  localparam int ERROR_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam realtime HALF_PERIOD = 0.588;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h34;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h38;
  localparam logic [7:0] ADDR_FRAMES_DECODED = 8'h3C;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;

  logic          clk = 1'b0;
  logic          axi_clk = 1'b0;
  logic          rst_n;
  logic          axi_rst_n;
  logic [15:0]   ing_valid;
  logic [15:0]   ing_ready;
  logic [2047:0] ing_data;
  logic [15:0]   egr_valid;
  logic [15:0]   egr_ready;
  logic [2047:0] egr_data;
  logic [15:0]   egr_last;
  logic [143:0]  egr_status;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [7:0]    s_axi_awaddr;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [7:0]    s_axi_araddr;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          irq;
  logic [16:0]   scan_out;

  ldpc_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .egr_last      (egr_last),
    .egr_status    (egr_status),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  // Both edges are set in one step, so every rising edge of axi_clk meets one of clk.
  initial begin
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      axi_clk = ~axi_clk;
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
  // Every output comes from a register, so each is checked once a clk cycle, at the falling
  // edge. egr_last and egr_status are payload of the egress buffer, undefined before the
  // first beat, so they count only while egr_valid is high, as the responses do with theirs.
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
      check_known(s_axi_awready, $bits(s_axi_awready), "s_axi_awready");
      check_known(s_axi_wready, $bits(s_axi_wready), "s_axi_wready");
      check_known(s_axi_bvalid, $bits(s_axi_bvalid), "s_axi_bvalid");
      check_known(s_axi_arready, $bits(s_axi_arready), "s_axi_arready");
      check_known(s_axi_rvalid, $bits(s_axi_rvalid), "s_axi_rvalid");
      check_known(irq, $bits(irq), "irq");
      for (int k = 0; k < CHANNELS; k++) begin
        if (egr_valid[k] === 1'b1) begin
          check_known(egr_last[k], 1, $sformatf("egr_last[%0d]", k));
          check_known(egr_status[9 * k +: 9], 9, $sformatf("egr_status[%0d +: 9]", 9 * k));
        end
      end
      if (s_axi_bvalid === 1'b1) check_known(s_axi_bresp, $bits(s_axi_bresp), "s_axi_bresp");
      if (s_axi_rvalid === 1'b1) check_known(s_axi_rresp, $bits(s_axi_rresp), "s_axi_rresp");
    end
  end

  // Test frames
  // Frame k of the sustained set goes to channel k. Each converges in three iterations under
  // the reset configuration.
  string cases = "tests/cases";
  logic [127:0] record [SUSTAINED_FRAMES * RECORD_LINES];

  function automatic logic [127:0] frame_line(int frame, int line);
    return record[frame * RECORD_LINES + line];
  endfunction

  function automatic logic [8:0] expected_status(int frame);
    logic [127:0] line;
    line = frame_line(frame, INGRESS_BEATS + EGRESS_BEATS);
    return line[8:0];
  endfunction

  int egress_beats [CHANNELS];
  int frames_done = 0;

  always @(negedge clk) begin
    if (checking) begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (egr_valid[k] === 1'b1 && egr_ready[k] === 1'b1) begin
          egress_beats[k]++;
          if ((egress_beats[k] == EGRESS_BEATS) !== egr_last[k]) begin
            fail($sformatf("egr_last[%0d] is %b on egress beat %0d", k, egr_last[k], egress_beats[k]));
          end
          if (egress_beats[k] == EGRESS_BEATS) begin
            frames_done++;
            if (egr_status[9 * k +: 9] !== expected_status(k)) begin
              fail($sformatf("channel %0d status %03h, expected %03h", k, egr_status[9 * k +: 9],
                             expected_status(k)));
            end
          end
        end
      end
    end
  end

  // Data is left unknown while its valid is low.
  task automatic send_frame(int channel);
    int beat;
    bit taken;
    beat = 0;
    @(negedge clk);
    ing_valid[channel] = 1'b1;
    ing_data[128 * channel +: 128] = frame_line(channel, 0);
    while (beat < INGRESS_BEATS) begin
      taken = ing_ready[channel] === 1'b1;
      @(negedge clk);
      if (taken) begin
        beat++;
        if (beat < INGRESS_BEATS) begin
          ing_data[128 * channel +: 128] = frame_line(channel, beat);
        end else begin
          ing_valid[channel] = 1'b0;
          ing_data[128 * channel +: 128] = 'x;
        end
      end
    end
  endtask

  // AXI4-Lite master
  // Requests change at falling edges of axi_clk, where every handshake output is stable.
  task automatic axi_write(logic [7:0] address, logic [31:0] data);
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    logic [1:0] response;
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    for (int waited = 0; ; waited++) begin
      aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      b_taken = s_axi_bvalid === 1'b1;
      response = s_axi_bresp;
      @(negedge axi_clk);
      if (aw_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
      end
      if (w_taken) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
      if (b_taken) begin
        if (response !== 2'b00) fail($sformatf("write of %02h answered %b", address, response));
        break;
      end
      if (waited == AXI_TIMEOUT) begin
        fail($sformatf("write of %02h not answered within %0d cycles", address, AXI_TIMEOUT));
        break;
      end
    end
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data);
    bit ar_taken;
    bit r_taken;
    logic [1:0] response;
    data = 'x;
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    for (int waited = 0; ; waited++) begin
      ar_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      r_taken = s_axi_rvalid === 1'b1;
      response = s_axi_rresp;
      data = s_axi_rdata;
      @(negedge axi_clk);
      if (ar_taken) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 'x;
      end
      if (r_taken) begin
        if (response !== 2'b00) fail($sformatf("read of %02h answered %b", address, response));
        break;
      end
      if (waited == AXI_TIMEOUT) begin
        fail($sformatf("read of %02h not answered within %0d cycles", address, AXI_TIMEOUT));
        break;
      end
    end
  endtask

  task automatic register_check(logic [7:0] address, logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) fail($sformatf("register %02h reads %h, expected %h", address, data, expected));
  endtask

  initial begin
    void'($value$plusargs("cases=%s", cases));
    foreach (record[line]) record[line] = 'x;
    $readmemh({cases, "/sustained.hex"}, record);
    if ($isunknown(record[SUSTAINED_FRAMES * RECORD_LINES - 1])) fail({cases, "/sustained.hex is short"});
    foreach (egress_beats[k]) egress_beats[k] = 0;

    // Both resets at their minimum lengths, from X
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ing_valid = '0;
    ing_data = 'x;
    egr_ready = '1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_rready = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        @(negedge clk);
        axi_rst_n = 1'b1;
      end
    join
    checking = 1'b1;

    // Idle, registers, one frame on every channel
    repeat (IDLE_CYCLES) @(negedge clk);
    register_check(ADDR_ID, ID_VALUE);
    axi_write(ADDR_IRQ_ENABLE, 32'h3);
    for (int k = 0; k < CHANNELS; k++) begin
      fork
        automatic int channel = k;
        send_frame(channel);
      join_none
    end
    wait fork;

    for (int wait_cycles = 0; frames_done < CHANNELS; wait_cycles++) begin
      if (wait_cycles == FRAME_TIMEOUT) begin
        fail($sformatf("%0d of %0d frames delivered within %0d cycles", frames_done, CHANNELS, FRAME_TIMEOUT));
        break;
      end
      @(negedge clk);
    end

    // Interrupt and counters
    repeat (4) @(negedge axi_clk);
    if (irq !== 1'b1) fail("irq is not high after the frames");
    register_check(ADDR_IRQ_STATUS, 32'h1);
    register_check(ADDR_FRAMES_DECODED, CHANNELS);
    axi_write(ADDR_IRQ_STATUS, 32'h3);
    repeat (2) @(negedge axi_clk);
    if (irq !== 1'b0) fail("irq is still high after IRQ_STATUS was cleared");
    repeat (IDLE_CYCLES) @(negedge clk);

    $display("top reset check: %0d clk cycles after reset, %0d frames delivered", cycle, frames_done);
    finished = 1'b1;
    $finish;
  end

endmodule
