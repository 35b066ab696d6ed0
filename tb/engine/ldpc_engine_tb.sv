// Port-level testbench of one ldpc_engine with its four frame SRAMs
module ldpc_engine_tb;

  localparam int INGRESS_BEATS = 72;
  localparam int EGRESS_BEATS = 64;
  localparam int RECORD_LINES = INGRESS_BEATS + 3 * (EGRESS_BEATS + 1);
  localparam int SUSTAINED_FRAMES = 64;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 48;
  localparam int FRAME_TIMEOUT = 2000;
  localparam int ERROR_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 8000;

  // sts_busy falls at the edge that takes the last egress beat of the last
  // frame held, so it is checked from the first sample after that edge.
  localparam int BUSY_GRACE = 1;

  // Egress beats taken before egr_ready is held low in the reset test. With
  // three queue registers and the SRAM word full behind beat 58, egress
  // stands at row 63 with that read not yet issued.
  localparam int STALL_BEATS = 59;
  localparam int STALL_CYCLES = 24;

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

  // Clock
  real period_ns = 1.176;
  realtime half_period = 0.588;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    half_period = period_ns / 2.0;
    forever begin
      #(half_period);
      clk = 1'b1;
      #(half_period);
      clk = 1'b0;
    end
  end

  // Verdict
  string test_name = "";
  int error_count = 0;
  bit finished = 1'b0;
  int cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR %0t (cycle %0d): %s", $realtime, cycle, message);
    end
  endfunction

  always begin
    @(posedge clk);
    cycle++;
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finished = 1'b1;
      $finish;
    end
    if (error_count >= ERROR_LIMIT) begin
      finished = 1'b1;
      $finish;
    end
  end

  final begin
    if (!finished) fail("simulation ended before the test finished");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
  end

  // Vectors
  string cases = "tests/cases";
  logic [127:0] record [SUSTAINED_FRAMES * RECORD_LINES];

  function automatic logic [127:0] ingress_word(int frame, int beat);
    return record[frame * RECORD_LINES + beat];
  endfunction

  function automatic logic [127:0] egress_word(int frame, int beat);
    return record[frame * RECORD_LINES + INGRESS_BEATS + beat];
  endfunction

  function automatic logic [8:0] expected_status(int frame);
    logic [127:0] word;
    word = record[frame * RECORD_LINES + INGRESS_BEATS + EGRESS_BEATS];
    return word[8:0];
  endfunction

  // Stream agents
  // Inputs change at the falling edge and outputs are sampled a quarter period
  // later, so a sample tells what the coming rising edge transfers.
  bit checking = 1'b0;
  bit sending = 1'b0;
  int send_frame_index = 0;
  int send_beat = 0;
  int receive_frame_index = 0;
  int egress_beats = 0;
  int frames_received = 0;
  int frames_done = 0;
  bit ready_random = 1'b0;
  int ready_stop_at = -1;
  int unsigned random_state = 32'h2545_F491;

  // A frame is held from its first accepted beat until its last egress beat
  // is taken, and the engine is idle once BUSY_GRACE cycles have passed since.
  int frames_held = 0;
  int idle_cycles = 0;

  // After a reset the write port shows row 0 and no channel write until the
  // first write, and egr_last stays low until the first egress beat.
  bit write_port_at_reset = 1'b0;
  bit egress_at_reset = 1'b0;

  logic ing_valid_next = 1'b0;
  logic [127:0] ing_data_next = '0;
  logic egr_ready_next = 1'b0;

  function automatic bit next_ready();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (random_state % 10) < 7;
  endfunction

  task automatic sample();
    bit ingress_take;
    bit egress_take;

    ingress_take = ing_valid && ing_ready && rst_n;
    egress_take = egr_valid && egr_ready && rst_n;

    if (checking && rst_n) begin
      if (frames_held > 0 && !sts_busy) begin
        fail($sformatf("sts_busy low while the engine holds %0d frame(s)", frames_held));
      end
      if (frames_held == 0 && idle_cycles >= BUSY_GRACE && sts_busy) begin
        fail($sformatf("sts_busy high with no frame held, %0d cycles after the last egress beat", idle_cycles));
      end
      if (frames_held == 0 && (egr_valid || mem_wen)) begin
        fail($sformatf("egr_valid %0b or mem_wen %0b high with no frame held", egr_valid, mem_wen));
      end
      if (write_port_at_reset) begin
        if (mem_wen) begin
          write_port_at_reset = 1'b0;
        end else if (mem_waddr !== 7'd0 || mem_wch !== 1'b0) begin
          fail($sformatf("write port left its reset values before the first write: mem_waddr %0d mem_wch %0b",
                         mem_waddr, mem_wch));
          write_port_at_reset = 1'b0;
        end
      end
      if (egress_at_reset) begin
        if (egr_valid) begin
          egress_at_reset = 1'b0;
        end else if (egr_last !== 1'b0) begin
          fail("egr_last high after a reset, before the first egress beat");
          egress_at_reset = 1'b0;
        end
      end
      if (sts_frame_done) frames_done++;
    end

    // Ingress
    if (ingress_take) begin
      if (send_beat == 0) frames_held++;
      send_beat++;
      if (send_beat == INGRESS_BEATS) begin
        sending = 1'b0;
        send_beat = 0;
      end
    end
    ing_valid_next = sending;
    if (sending) ing_data_next = ingress_word(send_frame_index, send_beat);

    // Egress
    if (egress_take) begin
      if (egr_data !== egress_word(receive_frame_index, egress_beats)) begin
        fail($sformatf("frame %0d beat %0d: egr_data %032h, expected %032h", receive_frame_index, egress_beats,
                       egr_data, egress_word(receive_frame_index, egress_beats)));
      end
      if (egr_status !== expected_status(receive_frame_index)) begin
        fail($sformatf("frame %0d beat %0d: egr_status %03h, expected %03h", receive_frame_index, egress_beats,
                       egr_status, expected_status(receive_frame_index)));
      end
      if (egr_last !== (egress_beats == EGRESS_BEATS - 1)) begin
        fail($sformatf("frame %0d: egr_last %0b on beat %0d", receive_frame_index, egr_last, egress_beats));
      end
      egress_beats++;
      if (egress_beats == EGRESS_BEATS) begin
        egress_beats = 0;
        frames_received++;
        frames_held--;
      end
    end
    if (ready_stop_at >= 0 && egress_beats >= ready_stop_at) begin
      egr_ready_next = 1'b0;
    end else begin
      egr_ready_next = ready_random ? next_ready() : 1'b1;
    end

    if (frames_held == 0 && !sending) idle_cycles++;
    else idle_cycles = 0;
  endtask

  always begin
    do @(negedge clk); while (cycle == 0);
    ing_valid = ing_valid_next;
    ing_data = ing_data_next;
    egr_ready = egr_ready_next;
    #(half_period / 2.0);
    sample();
  end

  // Sequences
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // rst_n changes at a falling edge, like every other input.
  task automatic engine_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    sending = 1'b0;
    send_beat = 0;
    egress_beats = 0;
    frames_held = 0;
    idle_cycles = BUSY_GRACE;
    write_port_at_reset = 1'b1;
    egress_at_reset = 1'b1;
  endtask

  task automatic send(int frame);
    send_frame_index = frame;
    receive_frame_index = frame;
    send_beat = 0;
    sending = 1'b1;
  endtask

  task automatic wait_received(int count, string what);
    int waited;
    waited = 0;
    while (frames_received < count) begin
      @(posedge clk);
      waited++;
      if (waited > FRAME_TIMEOUT) begin
        fail($sformatf("%s: frame not delivered within %0d cycles (%0d egress beats)", what, FRAME_TIMEOUT, egress_beats));
        return;
      end
    end
  endtask

  task automatic check_idle(string what);
    wait_cycles(IDLE_CYCLES);
    if (idle_cycles < IDLE_CYCLES) fail($sformatf("%s: engine not idle", what));
  endtask

  // A frame on an idle engine, then one whose egress is held at row 63 when a
  // reset comes, then one more after the reset.
  task automatic test_ports();
    int done_before;

    check_idle("after the first reset");

    send(0);
    wait_received(1, "first frame");
    check_idle("after the first frame");

    send(1);
    ready_stop_at = STALL_BEATS;
    while (egress_beats < STALL_BEATS && cycle < WATCHDOG_CYCLES) @(posedge clk);
    wait_cycles(STALL_CYCLES);
    if (egress_beats != STALL_BEATS || !egr_valid) begin
      fail($sformatf("egress not held at beat %0d (%0d beats taken, egr_valid %0b)", STALL_BEATS, egress_beats, egr_valid));
    end
    engine_reset();
    ready_stop_at = -1;
    check_idle("after a reset during egress");

    done_before = frames_done;
    frames_received = 0;
    ready_random = 1'b1;
    send(2);
    wait_received(1, "frame after the reset");
    if (frames_done != done_before + 1) fail($sformatf("sts_frame_done pulsed %0d times for one frame", frames_done - done_before));
    ready_random = 1'b0;
    check_idle("at the end");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    $display("test %s period %0.3f ns", test_name, period_ns);
    foreach (record[line]) record[line] = '1;
    $readmemh({cases, "/sustained.hex"}, record);
    if (record[SUSTAINED_FRAMES * RECORD_LINES - 1] === '1) fail({cases, "/sustained.hex is short"});

    // Minimum reset, from whatever state the engine starts in
    rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_data = '0;
    egr_ready = 1'b0;
    repeat (RESET_CYCLES + 1) @(negedge clk);
    rst_n = 1'b1;
    idle_cycles = BUSY_GRACE;
    write_port_at_reset = 1'b1;
    egress_at_reset = 1'b1;
    checking = 1'b1;

    case (test_name)
      "ports": test_ports();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    $display("%0d frames delivered in %0d cycles", frames_received, cycle);
    finished = 1'b1;
    $finish;
  end

endmodule
