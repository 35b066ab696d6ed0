// Self-checking top-level testbench of the decoder array
module ldpc_top_tb;

  // Sizes
  localparam int CHANNELS = 16;
  localparam int INGRESS_BEATS = 72;
  localparam int EGRESS_BEATS = 64;
  localparam int CONFIG_WORDS = 10;
  localparam int SUSTAINED_FRAMES = 64;
  localparam int MIXED_FRAMES = 64;
  localparam int FAILING_FRAMES = 32;
  localparam int EXTRA_FRAMES = 48;

  // cfg0 to cfg2 come from configs.hex and go with the sustained, mixed and
  // failing sets. cfg3 to cfg5 come from extra_configs.hex and go with the
  // extra set. A record holds the results of its own set's configurations.
  localparam int BASE_CONFIGS = 3;
  localparam int EXTRA_CONFIGS = 3;
  localparam int CONFIGS = BASE_CONFIGS + EXTRA_CONFIGS;
  localparam int RECORD_LINES = INGRESS_BEATS + BASE_CONFIGS * (EGRESS_BEATS + 1);
  localparam int EXTRA_RECORD_LINES = INGRESS_BEATS + EXTRA_CONFIGS * (EGRESS_BEATS + 1);

  localparam int SET_SUSTAINED = 0;
  localparam int SET_MIXED = 1;
  localparam int SET_FAILING = 2;
  localparam int SET_EXTRA = 3;

  typedef logic [CONFIGS-1:0] config_mask;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_ENGINE_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_ITERATION_LIMIT = 8'h08;
  localparam logic [7:0] ADDR_FIRST_THRESHOLD = 8'h0C;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h10;
  localparam logic [7:0] ADDR_COMMIT = 8'h30;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h34;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h38;
  localparam logic [7:0] ADDR_FRAMES_DECODED = 8'h3C;
  localparam logic [7:0] ADDR_FRAMES_FAILED = 8'h40;
  localparam int REGISTERS = 17;

  localparam int KIND_RO = 0;
  localparam int KIND_RW = 1;
  localparam int KIND_COMMIT = 2;
  localparam int KIND_W1C = 3;
  localparam int KIND_COUNTER = 4;

  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Reset timing
  localparam int CORE_RESET_MIN = 8;
  localparam int AXI_RESET_MIN = 4;
  // Register stages between a reset port and the logic behind it. The logic
  // is in reset at an edge when the port was low that many edges before, and
  // no ready or valid output may be high for a transfer at such an edge.
  localparam int CORE_RESET_DEPTH = 3;
  localparam int AXI_RESET_DEPTH = 3;

  // A frame whose beat 0 is offered this many cycles after bvalid of a
  // COMMIT write uses the new set.
  localparam int COMMIT_LATENCY = 16;
  // An engine samples its configuration before beat 71 of the frame has
  // passed the port, so a frame whose beat 71 went this many cycles before a
  // change was requested uses the old set.
  localparam int LOAD_MARGIN = 4;
  // Cycles for a register write to reach the core domain, used as settling
  // time between steps
  localparam int SETTLE_CYCLES = 32;

  localparam int AXI_TIMEOUT = 200;
  localparam int ERROR_LIMIT = 20;

  localparam int WRITE_TOGETHER = 0;
  localparam int WRITE_ADDRESS_FIRST = 1;
  localparam int WRITE_DATA_FIRST = 2;

  // Design ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;
  logic [15:0] ing_valid;
  logic [15:0] ing_ready;
  logic [2047:0] ing_data;
  logic [15:0] egr_valid;
  logic [15:0] egr_ready;
  logic [2047:0] egr_data;
  logic [15:0] egr_last;
  logic [143:0] egr_status;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run control and error count
  string test_name = "";
  string cases = "tests/cases";
  int seed = 1;
  int error_count = 0;
  int error_limit = ERROR_LIMIT;
  int watchdog_cycles = 50000;
  bit finished = 1'b0;
  bit verbose = 1'b0;

  // The verdict is printed last, after the simulator's own $finish line.
  task automatic finish_run();
    finished = 1'b1;
    $finish;
  endtask

  final begin
    if (!finished) begin
      fail("simulation ended before the test finished");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endfunction

  // Pseudo-random numbers
  // Our own generator keeps a run repeatable whatever seeds the simulator
  // gives $urandom.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(next_random() % limit);
  endfunction

  function automatic bit chance(int permille);
    return random_below(1000) < permille;
  endfunction

  // Clocks
  real period_ns = 1.176;
  realtime half_period = 0.588;
  realtime first_edge_time = 0.0;
  realtime second_edge_time = 0.0;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    half_period = period_ns / 2.0;
    forever begin
      #(half_period);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half_period);
      clk = 1'b0;
    end
  end

  // Number of the last rising clk edge at or before a moment
  function automatic int edge_of(realtime moment);
    return int'($floor((moment - half_period) / period_ns + 0.001)) + 1;
  endfunction

  initial begin
    @(posedge clk);
    first_edge_time = $realtime;
    @(posedge clk);
    second_edge_time = $realtime;
    if (second_edge_time - first_edge_time < period_ns * 0.999 ||
        second_edge_time - first_edge_time > period_ns * 1.001) begin
      fail($sformatf("clk period is %0.4f, expected %0.4f (time unit must be 1 ns)",
                     second_edge_time - first_edge_time, period_ns));
    end
  end

  // Vectors
  localparam logic [127:0] SENTINEL = {4{32'hDEAD_BEEF}};

  logic [127:0] sustained_words [SUSTAINED_FRAMES * RECORD_LINES];
  logic [127:0] mixed_words [MIXED_FRAMES * RECORD_LINES];
  logic [127:0] failing_words [FAILING_FRAMES * RECORD_LINES];
  logic [127:0] extra_words [EXTRA_FRAMES * EXTRA_RECORD_LINES];
  logic [31:0] config_words [CONFIGS * CONFIG_WORDS];

  function automatic logic [127:0] vector_word(int set, int frame, int line);
    case (set)
      SET_SUSTAINED: return sustained_words[frame * RECORD_LINES + line];
      SET_MIXED: return mixed_words[frame * RECORD_LINES + line];
      SET_FAILING: return failing_words[frame * RECORD_LINES + line];
      default: return extra_words[frame * EXTRA_RECORD_LINES + line];
    endcase
  endfunction

  function automatic int first_config(int set);
    return (set == SET_EXTRA) ? BASE_CONFIGS : 0;
  endfunction

  function automatic int configs_in_set(int set);
    return (set == SET_EXTRA) ? EXTRA_CONFIGS : BASE_CONFIGS;
  endfunction

  function automatic int record_lines(int set);
    return (set == SET_EXTRA) ? EXTRA_RECORD_LINES : RECORD_LINES;
  endfunction

  function automatic bit has_result(int set, int config_index);
    return config_index >= first_config(set) && config_index < first_config(set) + configs_in_set(set);
  endfunction

  function automatic int result_line(int set, int config_index);
    return INGRESS_BEATS + (config_index - first_config(set)) * (EGRESS_BEATS + 1);
  endfunction

  function automatic logic [127:0] ingress_word(int set, int frame, int beat);
    return vector_word(set, frame, beat);
  endfunction

  function automatic logic [127:0] egress_word(int set, int frame, int config_index, int beat);
    return vector_word(set, frame, result_line(set, config_index) + beat);
  endfunction

  function automatic logic [8:0] expected_status(int set, int frame, int config_index);
    logic [127:0] word;
    word = vector_word(set, frame, result_line(set, config_index) + EGRESS_BEATS);
    return word[8:0];
  endfunction

  function automatic int frames_in_set(int set);
    case (set)
      SET_SUSTAINED: return SUSTAINED_FRAMES;
      SET_MIXED: return MIXED_FRAMES;
      SET_FAILING: return FAILING_FRAMES;
      default: return EXTRA_FRAMES;
    endcase
  endfunction

  function automatic string set_name(int set);
    case (set)
      SET_SUSTAINED: return "sustained";
      SET_MIXED: return "mixed";
      SET_FAILING: return "failing";
      default: return "extra";
    endcase
  endfunction

  function automatic bit results_differ(int set, int frame, int first, int second);
    if (expected_status(set, frame, first) != expected_status(set, frame, second)) return 1'b1;
    for (int beat = 0; beat < EGRESS_BEATS; beat++) begin
      if (egress_word(set, frame, first, beat) != egress_word(set, frame, second, beat)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A short file leaves sentinel words, and a status line must be a 9-bit value.
  task automatic check_set(int set);
    logic [127:0] word;
    for (int frame = 0; frame < frames_in_set(set); frame++) begin
      for (int line = 0; line < record_lines(set); line++) begin
        word = vector_word(set, frame, line);
        if (word === SENTINEL) begin
          fail($sformatf("%s/%s.hex is short: frame %0d line %0d missing",
                         cases, set_name(set), frame, line));
          return;
        end
      end
      for (int config_index = first_config(set); config_index < first_config(set) + configs_in_set(set); config_index++) begin
        word = vector_word(set, frame, result_line(set, config_index) + EGRESS_BEATS);
        if (word[127:9] != '0) begin
          fail($sformatf("%s/%s.hex frame %0d: status line for cfg%0d is not a 9-bit value",
                         cases, set_name(set), frame, config_index));
        end
      end
    end
  endtask

  task automatic load_vectors();
    foreach (sustained_words[i]) sustained_words[i] = SENTINEL;
    foreach (mixed_words[i]) mixed_words[i] = SENTINEL;
    foreach (failing_words[i]) failing_words[i] = SENTINEL;
    foreach (extra_words[i]) extra_words[i] = SENTINEL;
    foreach (config_words[i]) config_words[i] = 32'hDEAD_BEEF;
    $readmemh({cases, "/sustained.hex"}, sustained_words);
    $readmemh({cases, "/mixed.hex"}, mixed_words);
    $readmemh({cases, "/failing.hex"}, failing_words);
    $readmemh({cases, "/extra.hex"}, extra_words);
    $readmemh({cases, "/configs.hex"}, config_words, 0, BASE_CONFIGS * CONFIG_WORDS - 1);
    $readmemh({cases, "/extra_configs.hex"}, config_words, BASE_CONFIGS * CONFIG_WORDS);
    check_set(SET_SUSTAINED);
    check_set(SET_MIXED);
    check_set(SET_FAILING);
    check_set(SET_EXTRA);
    foreach (config_words[i]) begin
      if (config_words[i] === 32'hDEAD_BEEF) begin
        fail($sformatf("%s/%s is short", cases, i < BASE_CONFIGS * CONFIG_WORDS ? "configs.hex" : "extra_configs.hex"));
        break;
      end
    end
  endtask

  // Register model
  logic [7:0] register_addresses [REGISTERS] = '{
    8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20,
    8'h24, 8'h28, 8'h2C, 8'h30, 8'h34, 8'h38, 8'h3C, 8'h40
  };

  function automatic int register_kind(logic [7:0] address);
    case (address)
      ADDR_ID: return KIND_RO;
      ADDR_COMMIT: return KIND_COMMIT;
      ADDR_IRQ_STATUS: return KIND_W1C;
      ADDR_FRAMES_DECODED, ADDR_FRAMES_FAILED: return KIND_COUNTER;
      default: return KIND_RW;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      ADDR_ID: return 32'hFFFF_FFFF;
      ADDR_ENGINE_ENABLE: return 32'h0000_FFFF;
      ADDR_ITERATION_LIMIT: return 32'h0000_00FF;
      ADDR_FIRST_THRESHOLD: return 32'h0000_0007;
      ADDR_COMMIT: return 32'h0000_0000;
      ADDR_IRQ_STATUS: return 32'h0000_0003;
      ADDR_IRQ_ENABLE: return 32'h0000_0003;
      ADDR_FRAMES_DECODED, ADDR_FRAMES_FAILED: return 32'hFFFF_FFFF;
      default: return 32'h0007_07FF;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(logic [7:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_ENGINE_ENABLE: return 32'h0000_FFFF;
      ADDR_ITERATION_LIMIT: return 32'd8;
      ADDR_FIRST_THRESHOLD: return 32'd4;
      ADDR_THRESHOLD: return 32'h0003_0020;
      ADDR_COMMIT, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE: return 32'h0;
      ADDR_FRAMES_DECODED, ADDR_FRAMES_FAILED: return 32'h0;
      default: return 32'h0004_07FF;
    endcase
  endfunction

  function automatic logic [7:0] config_address(int word);
    return 8'h08 + 8'(4 * word);
  endfunction

  // Stream bookkeeping
  typedef struct {
    int set;
    int frame;
    int gap;
    int stall_permille;
    int stall_max;
    int pause_beat;
    int pause_cycles;
  } frame_request;

  typedef struct {
    int set;
    int frame;
    int offer_cycle;
    int first_cycle;
    int last_cycle;
  } sent_frame;

  typedef struct {
    int channel;
    int set;
    int frame;
    int offer_cycle;
    int first_ingress_cycle;
    int last_ingress_cycle;
    int first_egress_cycle;
    int last_egress_cycle;
    bit converged;
    int config_index;
  } delivered_frame;

  // A change is requested at issue_cycle, and frames offered from
  // effective_cycle on use the new set.
  typedef struct {
    int issue_cycle;
    int effective_cycle;
    int config_index;
  } config_event;

  localparam int NEVER = 32'h3FFF_FFFF;

  frame_request ingress_queue [CHANNELS][$];
  sent_frame expected_queue [CHANNELS][$];
  delivered_frame delivered [$];
  config_event config_events [$];
  int last_cycles [CHANNELS][$];
  int ingress_last_cycles [CHANNELS][$];
  realtime last_times [CHANNELS][$];
  int egress_burst_cycles [$];
  int ingress_burst_cycles [$];

  int cycle = 0;
  int axi_cycle = 0;
  bit checks_enabled = 1'b0;
  bit expect_quiet = 1'b0;
  bit offer_in_reset [CHANNELS];
  bit core_reset_ending = 1'b0;
  int core_resets = 0;

  // Ingress driver state
  bit ingress_busy [CHANNELS];
  frame_request ingress_current [CHANNELS];
  int ingress_beat [CHANNELS];
  int ingress_wait [CHANNELS];
  int ingress_first_cycle [CHANNELS];
  int ingress_offer_cycle [CHANNELS];
  int ingress_tail_cycle [CHANNELS];
  bit ingress_take [CHANNELS];
  logic [15:0] ingress_valid_next;
  logic [2047:0] ingress_data_next;

  // Egress monitor state
  int egress_beat [CHANNELS];
  config_mask egress_match [CHANNELS];
  int egress_mismatch_beat [CHANNELS][CONFIGS];
  logic [127:0] egress_mismatch_data [CHANNELS][CONFIGS];
  logic [8:0] egress_status_first [CHANNELS];
  int egress_first_cycle [CHANNELS];
  bit egress_sent_any [CHANNELS];
  logic [127:0] egress_held_data [CHANNELS];
  logic egress_held_last [CHANNELS];
  logic [8:0] egress_held_status [CHANNELS];
  bit egress_stalled [CHANNELS];
  logic [127:0] egress_offered_data [CHANNELS];
  logic egress_offered_last [CHANNELS];
  logic [8:0] egress_offered_status [CHANNELS];
  bit egress_offered_valid [CHANNELS];
  int ready_permille [CHANNELS];
  bit ready_low [CHANNELS];
  int ready_burst_permille [CHANNELS];
  int ready_burst_left [CHANNELS];
  int ready_hold_beat [CHANNELS];
  int ready_hold_cycles [CHANNELS];
  logic [15:0] egress_ready_next;

  // Counts of delivered frames since the counters were last cleared
  int converged_since_clear = 0;
  int failed_since_clear = 0;
  int frames_delivered = 0;

  logic [31:0] core_reset_history = '1;
  int core_reset_edges = 0;
  bit core_reset_at_edge;
  bit core_in_reset;

  // Configurations a frame may use, from the cycle its beat 0 was offered and
  // the cycle its beat 71 was taken
  function automatic config_mask allowed_configs(int offer_cycle, int last_cycle);
    int in_force;
    config_mask mask;
    in_force = 0;
    mask = '0;
    foreach (config_events[i]) begin
      if (config_events[i].effective_cycle <= offer_cycle) begin
        in_force = config_events[i].config_index;
      end else if (config_events[i].issue_cycle > last_cycle + LOAD_MARGIN) begin
        break;
      end else begin
        mask[in_force] = 1'b1;
        in_force = config_events[i].config_index;
      end
    end
    mask[in_force] = 1'b1;
    return mask;
  endfunction

  // Stream agents
  // Every input is driven on the falling clk edge, and every output is
  // sampled a quarter period later, so the bench never changes an input at
  // an edge where the design samples it. The sample decides what the coming
  // rising edge transfers and what to drive at the next falling edge.
  task automatic stream_sample();
    int edge_index;
    logic [127:0] data;
    logic last;
    logic [8:0] status;

    edge_index = cycle + 1;
    core_reset_at_edge = !rst_n;
    core_in_reset = !core_reset_history[CORE_RESET_DEPTH - 1];
`ifdef GATE_CHECK
    gate_expect(edge_index);
`endif

    for (int k = 0; k < CHANNELS; k++) begin
      data = egr_data[128 * k +: 128];
      last = egr_last[k];
      status = egr_status[9 * k +: 9];

      // Output checks
      if (checks_enabled) begin
        if ($isunknown(ing_ready[k]) || $isunknown(egr_valid[k])) begin
          fail($sformatf("channel %0d: ing_ready or egr_valid unknown", k));
        end
        if (core_in_reset && ing_ready[k]) begin
          fail($sformatf("channel %0d: ing_ready high for a transfer at an edge where the core is in reset (rst_n %0b, %0d edges low so far)",
                         k, rst_n, core_reset_edges));
        end
        if (core_in_reset && egr_valid[k]) begin
          fail($sformatf("channel %0d: egr_valid high for a transfer at an edge where the core is in reset (rst_n %0b, %0d edges low so far)",
                         k, rst_n, core_reset_edges));
        end
        if (expect_quiet && egr_valid[k]) begin
          fail($sformatf("channel %0d: egr_valid high while no frame is outstanding", k));
        end
        if (egress_stalled[k]) begin
          if (!egr_valid[k]) begin
            fail($sformatf("channel %0d: egr_valid withdrawn before the beat was taken", k));
          end else if (data !== egress_offered_data[k] || last !== egress_offered_last[k] ||
                       status !== egress_offered_status[k]) begin
            fail($sformatf("channel %0d: egress beat changed while waiting for egr_ready", k));
          end
        end
        // Reported once, then the new values are held to the same rule
        if (!egr_valid[k] && egress_sent_any[k] &&
            (data !== egress_held_data[k] || last !== egress_held_last[k] ||
             status !== egress_held_status[k])) begin
          fail($sformatf("channel %0d: egress outputs changed while egr_valid is low (%0d core resets so far, rst_n %0b, valid %0b before): last beat sent %032h last %0b status %03h, now %032h last %0b status %03h",
                         k, core_resets, rst_n, egress_offered_valid[k], egress_held_data[k], egress_held_last[k],
                         egress_held_status[k], data, last, status));
          egress_held_data[k] = data;
          egress_held_last[k] = last;
          egress_held_status[k] = status;
        end
      end

      ingress_take[k] = ing_valid[k] && ing_ready[k] && !core_reset_at_edge;

      // Egress beat
      // A beat taken at an edge where rst_n is low belongs to an aborted
      // frame, but it still counts as the last beat sent.
      if (egr_valid[k] && egr_ready[k] && checks_enabled) begin
        if (!core_reset_at_edge) begin
          egress_beat_taken(k, edge_index, data, last, status);
        end else begin
          egress_sent_any[k] = 1'b1;
          egress_held_data[k] = data;
          egress_held_last[k] = last;
          egress_held_status[k] = status;
        end
      end
      egress_stalled[k] = egr_valid[k] && !egr_ready[k] && !core_reset_at_edge;
      egress_offered_data[k] = data;
      egress_offered_last[k] = last;
      egress_offered_status[k] = status;
      egress_offered_valid[k] = egr_valid[k];

      // Ingress driver
      ingress_drive(k, edge_index);

      // Egress receiver
      if (ready_burst_left[k] > 0) begin
        ready_burst_left[k]--;
        egress_ready_next[k] = 1'b0;
      end else if (ready_low[k]) begin
        egress_ready_next[k] = 1'b0;
      end else if (ready_burst_permille[k] > 0 && chance(ready_burst_permille[k])) begin
        ready_burst_left[k] = 10 + random_below(120);
        egress_ready_next[k] = 1'b0;
      end else begin
        egress_ready_next[k] = chance(ready_permille[k]);
      end
    end

    // Reset aborts frames in progress
    if (core_reset_at_edge) begin
      for (int k = 0; k < CHANNELS; k++) begin
        expected_queue[k].delete();
        egress_beat[k] = 0;
        egress_stalled[k] = 1'b0;
      end
      converged_since_clear = 0;
      failed_since_clear = 0;
    end
    core_reset_history = {core_reset_history[30:0], !core_reset_at_edge};
    core_reset_edges = core_reset_at_edge ? core_reset_edges + 1 : 0;
  endtask

  task automatic egress_beat_taken(int k, int edge_index, logic [127:0] data, logic last, logic [8:0] status);
    sent_frame head;
    config_mask allowed;
    int beat;
    delivered_frame record;

    egress_sent_any[k] = 1'b1;
    egress_held_data[k] = data;
    egress_held_last[k] = last;
    egress_held_status[k] = status;

    if (expected_queue[k].size() == 0) begin
      fail($sformatf("channel %0d: egress beat with no frame outstanding", k));
      return;
    end
    head = expected_queue[k][0];
    beat = egress_beat[k];

    if (beat == 0) begin
      egress_match[k] = '1;
      egress_status_first[k] = status;
      egress_first_cycle[k] = edge_index;
    end
    if (status !== egress_status_first[k]) begin
      fail($sformatf("channel %0d frame %s[%0d]: egr_status changed within the frame at beat %0d (%03h then %03h)",
                     k, set_name(head.set), head.frame, beat, egress_status_first[k], status));
    end
    if (last !== (beat == EGRESS_BEATS - 1)) begin
      fail($sformatf("channel %0d frame %s[%0d]: egr_last is %0b on beat %0d",
                     k, set_name(head.set), head.frame, last, beat));
    end
    for (int c = 0; c < CONFIGS; c++) begin
      if (egress_match[k][c] &&
          (!has_result(head.set, c) ||
           data !== egress_word(head.set, head.frame, c, beat) ||
           status !== expected_status(head.set, head.frame, c))) begin
        egress_match[k][c] = 1'b0;
        egress_mismatch_beat[k][c] = beat;
        egress_mismatch_data[k][c] = data;
      end
    end

    egress_beat[k] = beat + 1;
    if (egress_beat[k] == ready_hold_beat[k]) begin
      ready_burst_left[k] = ready_hold_cycles[k];
      ready_hold_beat[k] = -1;
    end
    if (beat == EGRESS_BEATS - 1) begin
      allowed = allowed_configs(head.offer_cycle, head.last_cycle);
      if ((allowed & egress_match[k]) == '0) begin
        for (int c = 0; c < CONFIGS; c++) begin
          if (allowed[c] && !has_result(head.set, c)) begin
            fail($sformatf("channel %0d frame %s[%0d] (offered %0d, sent %0d to %0d, configurations %06b): %s.hex holds no result for cfg%0d",
                           k, set_name(head.set), head.frame, head.offer_cycle, head.first_cycle, head.last_cycle, allowed,
                           set_name(head.set), c));
            break;
          end
          if (allowed[c]) begin
            fail($sformatf("channel %0d frame %s[%0d] (offered %0d, sent %0d to %0d, configurations %06b): cfg%0d mismatch at beat %0d, got %032h status %03h, expected %032h status %03h",
                           k, set_name(head.set), head.frame, head.offer_cycle, head.first_cycle, head.last_cycle, allowed, c,
                           egress_mismatch_beat[k][c], egress_mismatch_data[k][c], status,
                           egress_word(head.set, head.frame, c, egress_mismatch_beat[k][c]),
                           expected_status(head.set, head.frame, c)));
            break;
          end
        end
      end
      record.channel = k;
      record.set = head.set;
      record.frame = head.frame;
      record.offer_cycle = head.offer_cycle;
      record.first_ingress_cycle = head.first_cycle;
      record.last_ingress_cycle = head.last_cycle;
      record.first_egress_cycle = egress_first_cycle[k];
      record.last_egress_cycle = edge_index;
      record.converged = status[8];
      record.config_index = -1;
      for (int c = 0; c < CONFIGS; c++) begin
        if ((allowed[c] & egress_match[k][c]) && record.config_index < 0) record.config_index = c;
      end
      delivered.push_back(record);
      if (verbose) begin
        $display("%0t channel %0d frame %s[%0d] offered %0d, sent %0d to %0d, left %0d to %0d, status %03h, configurations %06b, matched %06b",
                 $realtime, k, set_name(head.set), head.frame, head.offer_cycle, head.first_cycle, head.last_cycle,
                 egress_first_cycle[k], edge_index, status, allowed, egress_match[k]);
      end
      frames_delivered++;
      if (status[8]) converged_since_clear++;
      else failed_since_clear++;
      last_cycles[k].push_back(edge_index);
      last_times[k].push_back($realtime + half_period);
      egress_burst_cycles.push_back(edge_index - egress_first_cycle[k] + 1);
      void'(expected_queue[k].pop_front());
      egress_beat[k] = 0;
    end
  endtask

  task automatic ingress_drive(int k, int edge_index);
    sent_frame record;
    bit hold;

    hold = 1'b0;
    if (core_reset_at_edge) begin
      // The sender drops its pending beat and starts the frame again.
      ingress_beat[k] = 0;
      ingress_wait[k] = 0;
      if (!ingress_busy[k] && ingress_queue[k].size() > 0) begin
        ingress_current[k] = ingress_queue[k].pop_front();
        ingress_busy[k] = 1'b1;
      end
      ingress_valid_next[k] = ingress_busy[k] && (offer_in_reset[k] || core_reset_ending);
      if (ingress_valid_next[k] && !ing_valid[k]) ingress_offer_cycle[k] = edge_index;
      ingress_data_next[128 * k +: 128] = ingress_busy[k] ?
          ingress_word(ingress_current[k].set, ingress_current[k].frame, 0) : ~ing_data[128 * k +: 128];
      return;
    end

    if (ingress_take[k]) begin
      if (ingress_beat[k] == 0) ingress_first_cycle[k] = edge_index;
      if (ingress_beat[k] == 8) ingress_tail_cycle[k] = edge_index;
      ingress_beat[k]++;
      if (ingress_beat[k] == INGRESS_BEATS) begin
        record.set = ingress_current[k].set;
        record.frame = ingress_current[k].frame;
        record.offer_cycle = ingress_offer_cycle[k];
        record.first_cycle = ingress_first_cycle[k];
        record.last_cycle = edge_index;
        expected_queue[k].push_back(record);
        ingress_last_cycles[k].push_back(edge_index);
        ingress_burst_cycles.push_back(edge_index - ingress_tail_cycle[k] + 1);
        ingress_busy[k] = 1'b0;
        ingress_beat[k] = 0;
      end else if (ingress_beat[k] == ingress_current[k].pause_beat) begin
        ingress_wait[k] = ingress_current[k].pause_cycles;
      end else if (ingress_current[k].stall_permille > 0 && chance(ingress_current[k].stall_permille)) begin
        ingress_wait[k] = 1 + random_below(ingress_current[k].stall_max);
      end
    end else if (ing_valid[k]) begin
      hold = 1'b1;
    end

    if (!ingress_busy[k] && ingress_queue[k].size() > 0) begin
      ingress_current[k] = ingress_queue[k].pop_front();
      ingress_busy[k] = 1'b1;
      ingress_beat[k] = 0;
      ingress_wait[k] = ingress_current[k].gap;
    end

    if (hold) begin
      ingress_valid_next[k] = 1'b1;
    end else if (ingress_busy[k] && ingress_wait[k] == 0) begin
      if (ingress_beat[k] == 0) ingress_offer_cycle[k] = edge_index;
      ingress_valid_next[k] = 1'b1;
      ingress_data_next[128 * k +: 128] = ingress_word(ingress_current[k].set, ingress_current[k].frame, ingress_beat[k]);
    end else begin
      if (ingress_wait[k] > 0) ingress_wait[k]--;
      ingress_valid_next[k] = 1'b0;
      for (int word = 0; word < 4; word++) ingress_data_next[128 * k + 32 * word +: 32] = next_random();
    end
  endtask

  // The stream outputs come from registers, so the inputs driven at the
  // falling edge must leave them where they were.
  logic [2239:0] stream_outputs_before;

  function automatic logic [2239:0] stream_outputs();
    return {ing_ready, egr_valid, egr_data, egr_last, egr_status};
  endfunction

  // A four-state simulator may see a falling edge at time 0, which must not
  // draw random numbers ahead of the first rising edge.
  always begin
    do @(negedge clk); while (cycle == 0);
    stream_outputs_before = stream_outputs();
    ing_valid = ingress_valid_next;
    ing_data = ingress_data_next;
    egr_ready = egress_ready_next;
    #(half_period / 2.0);
    if (checks_enabled && stream_outputs() !== stream_outputs_before) begin
      fail("a stream output changed with the stream inputs between clk edges");
    end
    stream_sample();
  end

  always begin
    @(posedge clk);
    cycle++;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
    if (error_count >= error_limit) begin
      finish_run();
    end
  end

`ifdef GATE_CHECK
  // Clock gates
  // The gated clocks are read inside the design, whose netlists have other names, so this part
  // is built for RTL runs alone, with +define+GATE_CHECK.
  // A gate closes at the first edge after the last work, since its enable terms are ports and
  // registers. After a reset the flops behind the gate need one edge more to leave it.
  localparam int GATE_CLOSE_EDGES = 1;

  logic [CHANNELS-1:0] root_clock;
  logic [CHANNELS-1:0] branch_clock;
  bit root_must_open [CHANNELS];
  bit branch_must_open [CHANNELS];
  int gate_work_edge [CHANNELS];
  int gate_edge = 0;
  int gate_late_edges = 0;

  for (genvar k = 0; k < CHANNELS; k++) begin : g_gate_probe
    assign root_clock[k] = dut.g_channel[k].u_engine.engine_clk;
    assign branch_clock[k] = dut.g_channel[k].branch_clk;
  end

  // What the coming edge must do, from the ports alone. The engine holds a frame from the edge
  // after its first beat was taken at the port until its egress has begun at the port, since
  // the egress buffer has two entries.
  task automatic gate_expect(int edge_index);
    bit held;
    for (int k = 0; k < CHANNELS; k++) begin
      held = ingress_beat[k] > 0 || expected_queue[k].size() > 1 ||
             (expected_queue[k].size() == 1 && egress_beat[k] == 0);
      root_must_open[k] = core_in_reset || held;
      branch_must_open[k] = root_must_open[k] || ing_valid[k] || egr_valid[k];
      if (core_reset_at_edge || branch_must_open[k] || expected_queue[k].size() > 0 || !checks_enabled) begin
        gate_work_edge[k] = edge_index;
      end
    end
    gate_edge = edge_index;
  endtask

  // A gated clock is high in the high phase exactly when the gate passed the edge.
  always begin
    int late;
    @(posedge clk);
    #(half_period / 2.0);
    if (checks_enabled && gate_edge == cycle) begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (root_must_open[k] && root_clock[k] !== 1'b1) begin
          fail($sformatf("channel %0d: engine's root clock gate closed at edge %0d while the engine holds a frame or is in reset",
                         k, cycle));
        end
        if (branch_must_open[k] && branch_clock[k] !== 1'b1) begin
          fail($sformatf("channel %0d: branch clock gate closed at edge %0d with work on the channel or in reset", k, cycle));
        end
        if (root_clock[k] !== 1'b0 || branch_clock[k] !== 1'b0) begin
          late = cycle - gate_work_edge[k];
          if (late > gate_late_edges) gate_late_edges = late;
          if (late > GATE_CLOSE_EDGES) begin
            fail($sformatf("channel %0d: %s clock gate open at edge %0d, %0d edges after the channel's last work (at most %0d)",
                           k, root_clock[k] !== 1'b0 ? "engine's root" : "branch", cycle, late, GATE_CLOSE_EDGES));
          end
        end
      end
    end
  end
`endif

  // AXI monitor
  logic [31:0] axi_reset_history = '1;
  int axi_reset_edges = 0;
  int axi_reset_first_edge = 0;
  bit axi_in_reset;
  bit axi_response_reset;
  int writes_open = 0;
  int addresses_taken = 0;
  int data_taken = 0;
  int reads_open = 0;
  bit b_stalled = 1'b0;
  logic [1:0] b_offered;
  bit r_stalled = 1'b0;
  logic [31:0] r_offered_data;
  logic [1:0] r_offered_resp;
  bit irq_seen = 1'b0;
  logic [41:0] axi_outputs_early;
  bit axi_outputs_early_valid = 1'b0;

  function automatic logic [41:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
            s_axi_rvalid, s_axi_rdata, s_axi_rresp, irq};
  endfunction

  // AXI inputs change at the falling clk edge in the first half of an
  // axi_clk cycle, and outputs are sampled at the one in the second half.
  task automatic axi_settle();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic axi_drive_point();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  // AXI outputs in the first half of each axi_clk cycle, to show they keep
  // still across the clk edge in the middle
  always begin
    @(negedge clk);
    #(half_period / 2.0);
    if (axi_clk === 1'b1) begin
      axi_outputs_early = axi_outputs();
      axi_outputs_early_valid = 1'b1;
    end
  end

  always begin
    bit reset_at_edge;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;

    axi_settle();
    reset_at_edge = !axi_rst_n;
    axi_in_reset = !axi_reset_history[AXI_RESET_DEPTH - 1];
    axi_response_reset = !(&axi_reset_history[AXI_RESET_DEPTH - 1:0]);
    if (reset_at_edge && axi_reset_edges == 0) axi_reset_first_edge = axi_cycle + 1;

    if (checks_enabled) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq})) begin
        fail("AXI ready, valid or irq output unknown");
      end
      if (axi_in_reset && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail($sformatf("AXI ready high for a transfer at an edge where the AXI logic is in reset (awready %0b wready %0b arready %0b, axi_rst_n %0b, %0d edges low so far)",
                       s_axi_awready, s_axi_wready, s_axi_arready, axi_rst_n, axi_reset_edges));
      end
      // The valids must already be low at the edge after the one that first
      // samples axi_rst_n low, because the AXI protocol wants them low in
      // reset. The readies follow the reset tree and fall later.
      if (axi_response_reset && (s_axi_bvalid || s_axi_rvalid)) begin
        fail($sformatf("s_axi_bvalid %0b s_axi_rvalid %0b at axi_clk edge n+%0d, where edge n first sampled axi_rst_n low (axi_rst_n %0b)",
                       s_axi_bvalid, s_axi_rvalid, axi_cycle + 1 - axi_reset_first_edge, axi_rst_n));
      end
      if (b_stalled && (!s_axi_bvalid || s_axi_bresp !== b_offered)) begin
        fail("bvalid or bresp changed before the response was taken");
      end
      if (r_stalled &&
          (!s_axi_rvalid || s_axi_rdata !== r_offered_data || s_axi_rresp !== r_offered_resp)) begin
        fail("rvalid, rdata or rresp changed before the response was taken");
      end
      if (s_axi_bvalid && !axi_in_reset) begin
        if (writes_open == 0) fail("write response before both address and data were taken");
        if (s_axi_bresp != RESP_OKAY && s_axi_bresp != RESP_SLVERR) fail($sformatf("bresp %02b is not OKAY or SLVERR", s_axi_bresp));
      end
      if (s_axi_rvalid && !axi_in_reset) begin
        if (reads_open == 0) fail("read response before the address was taken");
        if (s_axi_rresp != RESP_OKAY && s_axi_rresp != RESP_SLVERR) fail($sformatf("rresp %02b is not OKAY or SLVERR", s_axi_rresp));
      end
      if (irq) irq_seen = 1'b1;
      if (axi_outputs_early_valid && axi_outputs() !== axi_outputs_early) begin
        fail("an AXI output or irq changed at a clk edge between two axi_clk edges");
      end
    end

    aw_fire = s_axi_awvalid && s_axi_awready;
    w_fire = s_axi_wvalid && s_axi_wready;
    b_fire = s_axi_bvalid && s_axi_bready;
    ar_fire = s_axi_arvalid && s_axi_arready;
    r_fire = s_axi_rvalid && s_axi_rready;
    b_stalled = s_axi_bvalid && !s_axi_bready && !reset_at_edge;
    b_offered = s_axi_bresp;
    r_stalled = s_axi_rvalid && !s_axi_rready && !reset_at_edge;
    r_offered_data = s_axi_rdata;
    r_offered_resp = s_axi_rresp;

    if (axi_in_reset) begin
      writes_open = 0;
      addresses_taken = 0;
      data_taken = 0;
      reads_open = 0;
    end else begin
      if (aw_fire) addresses_taken++;
      if (w_fire) data_taken++;
      if (addresses_taken > 0 && data_taken > 0) begin
        addresses_taken--;
        data_taken--;
        writes_open++;
      end
      if (b_fire && writes_open > 0) writes_open--;
      if (ar_fire) reads_open++;
      if (r_fire && reads_open > 0) reads_open--;
    end
    axi_reset_history = {axi_reset_history[30:0], !reset_at_edge};
    axi_reset_edges = reset_at_edge ? axi_reset_edges + 1 : 0;

    @(posedge axi_clk);
    axi_cycle++;
  end

  // AXI master
  // With now set the caller stands at a drive point and the request is
  // presented at once, otherwise at the next one.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int response_delay, input bit now,
                           output logic [1:0] response, output bit completed, output realtime accepted_time);
    bit address_done;
    bit data_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit reset_at_edge;
    logic [1:0] sampled_response;
    int waited;
    int delay_left;

    address_done = 1'b0;
    data_done = 1'b0;
    completed = 1'b0;
    response = 2'b11;
    accepted_time = -1.0;
    waited = 0;
    delay_left = response_delay;
    if (!now) axi_drive_point();
    if (order != WRITE_DATA_FIRST) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
    end
    if (order != WRITE_ADDRESS_FIRST) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
    end
    s_axi_bready = (response_delay == 0);

    forever begin
      axi_settle();
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      b_fire = s_axi_bvalid && s_axi_bready;
      sampled_response = s_axi_bresp;
      reset_at_edge = !axi_rst_n;
      axi_drive_point();
      waited++;

      if (reset_at_edge) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      if (b_fire) begin
        if (!(address_done || aw_fire) || !(data_done || w_fire)) begin
          fail("write response taken before address and data");
        end
        response = sampled_response;
        completed = 1'b1;
        s_axi_bready = 1'b0;
        if (aw_fire) s_axi_awvalid = 1'b0;
        if (w_fire) s_axi_wvalid = 1'b0;
        return;
      end
      if (aw_fire) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = ~address;
      end
      if (w_fire) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = ~data;
      end
      if ((aw_fire || w_fire) && address_done && data_done) accepted_time = $realtime;
      if (order == WRITE_ADDRESS_FIRST && waited == 3) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      if (order == WRITE_DATA_FIRST && waited == 3) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (address_done && data_done) begin
        if (delay_left > 0) delay_left--;
        else s_axi_bready = 1'b1;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %02h did not complete", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [7:0] address, input int response_delay, input bit now,
                          output logic [31:0] data, output logic [1:0] response, output bit completed,
                          output realtime taken_time);
    bit address_done;
    bit ar_fire;
    bit r_fire;
    bit reset_at_edge;
    logic [31:0] sampled_data;
    logic [1:0] sampled_response;
    int waited;
    int delay_left;

    address_done = 1'b0;
    completed = 1'b0;
    data = '0;
    response = 2'b11;
    taken_time = -1.0;
    waited = 0;
    delay_left = response_delay;
    if (!now) axi_drive_point();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = (response_delay == 0);

    forever begin
      axi_settle();
      ar_fire = s_axi_arvalid && s_axi_arready;
      r_fire = s_axi_rvalid && s_axi_rready;
      sampled_data = s_axi_rdata;
      sampled_response = s_axi_rresp;
      reset_at_edge = !axi_rst_n;
      axi_drive_point();
      waited++;

      if (reset_at_edge) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (r_fire) begin
        if (!(address_done || ar_fire)) fail("read response taken before the address");
        data = sampled_data;
        response = sampled_response;
        completed = 1'b1;
        s_axi_rready = 1'b0;
        if (ar_fire) s_axi_arvalid = 1'b0;
        return;
      end
      if (ar_fire) begin
        address_done = 1'b1;
        taken_time = $realtime;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = ~address;
      end
      if (address_done) begin
        if (delay_left > 0) delay_left--;
        else s_axi_rready = 1'b1;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %02h did not complete", address));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
    end
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [1:0] response;
    bit completed;
    realtime accepted;
    axi_write(address, data, 4'hF, WRITE_TOGETHER, 0, 1'b0, response, completed, accepted);
    if (completed && response != RESP_OKAY) begin
      fail($sformatf("write of %08h to %02h: response %02b, expected OKAY", data, address, response));
    end
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    realtime taken;
    axi_read(address, 0, 1'b0, data, response, completed, taken);
    if (completed && response != RESP_OKAY) begin
      fail($sformatf("read of %02h: response %02b, expected OKAY", address, response));
    end
  endtask

  task automatic reg_check(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic check_reset_values(string what, bit with_status = 1'b1);
    foreach (register_addresses[i]) begin
      if (register_kind(register_addresses[i]) != KIND_COUNTER &&
          (with_status || register_addresses[i] != ADDR_IRQ_STATUS)) begin
        reg_check(register_addresses[i], register_reset(register_addresses[i]), what);
      end
    end
  endtask

  // Configuration
  task automatic write_config(int config_index);
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      reg_write(config_address(word), config_words[config_index * CONFIG_WORDS + word]);
    end
  endtask

  // bvalid rose one axi_clk cycle before the edge that took it.
  task automatic commit(int config_index);
    config_event change;
    int index;
    change.issue_cycle = cycle;
    change.effective_cycle = NEVER;
    change.config_index = config_index;
    config_events.push_back(change);
    index = config_events.size() - 1;
    reg_write(ADDR_COMMIT, 32'h1);
    config_events[index].effective_cycle = cycle - 2 + COMMIT_LATENCY;
  endtask

  task automatic configure(int config_index);
    write_config(config_index);
    commit(config_index);
  endtask

  // Resets
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length - 1) @(negedge clk);
    core_reset_ending = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_ending = 1'b0;
    core_resets++;
  endtask

  // Starts and ends at a drive point. The reset values reach the engines
  // within the minimum reset length, so a frame offered once the reset has
  // ended uses them.
  task automatic axi_reset(int length);
    config_event change;
    int index;
    axi_drive_point();
    change.issue_cycle = cycle;
    change.effective_cycle = NEVER;
    change.config_index = 0;
    config_events.push_back(change);
    index = config_events.size() - 1;
    axi_rst_n = 1'b0;
    repeat (length) axi_drive_point();
    axi_rst_n = 1'b1;
    config_events[index].effective_cycle = cycle;
  endtask

  task automatic both_resets();
    config_event change;
    int index;
    axi_drive_point();
    change.issue_cycle = cycle;
    change.effective_cycle = NEVER;
    change.config_index = 0;
    config_events.push_back(change);
    index = config_events.size() - 1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (AXI_RESET_MIN - 1) axi_drive_point();
    @(negedge clk);
    core_reset_ending = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_reset_ending = 1'b0;
    core_resets++;
    config_events[index].effective_cycle = cycle;
  endtask

  // Traffic helpers
  task automatic send(int k, int set, int frame, int gap = 0, int stall_permille = 0, int stall_max = 4,
                      int pause_beat = -1, int pause_cycles = 0);
    frame_request request;
    request.set = set;
    request.frame = frame;
    request.gap = gap;
    request.stall_permille = stall_permille;
    request.stall_max = stall_max;
    request.pause_beat = pause_beat;
    request.pause_cycles = pause_cycles;
    ingress_queue[k].push_back(request);
  endtask

  function automatic bit traffic_done();
    for (int k = 0; k < CHANNELS; k++) begin
      if (ingress_queue[k].size() != 0 || ingress_busy[k] || expected_queue[k].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_drained(int limit, string what);
    int waited;
    waited = 0;
    while (!traffic_done()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int k = 0; k < CHANNELS; k++) begin
          if (ingress_queue[k].size() != 0 || ingress_busy[k] || expected_queue[k].size() != 0) begin
            fail($sformatf("%s: channel %0d not drained after %0d cycles (%0d to send, beat %0d, %0d awaiting egress, egress beat %0d)",
                           what, k, limit, ingress_queue[k].size(), ingress_beat[k], expected_queue[k].size(), egress_beat[k]));
          end
        end
        return;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic quiet_period(int count);
    expect_quiet = 1'b1;
    wait_cycles(count);
    expect_quiet = 1'b0;
  endtask

  task automatic set_ready(int permille, int burst_permille = 0);
    for (int k = 0; k < CHANNELS; k++) begin
      ready_permille[k] = permille;
      ready_burst_permille[k] = burst_permille;
    end
  endtask

  task automatic check_counters(string what);
    reg_check(ADDR_FRAMES_DECODED, converged_since_clear, {what, ": FRAMES_DECODED"});
    reg_check(ADDR_FRAMES_FAILED, failed_since_clear, {what, ": FRAMES_FAILED"});
  endtask

  task automatic clear_counters();
    reg_write(ADDR_FRAMES_DECODED, 32'h0);
    reg_write(ADDR_FRAMES_FAILED, 32'h0);
    converged_since_clear = 0;
    failed_since_clear = 0;
  endtask

  // Frames of a set whose cfg0 and cfg1 results differ
  function automatic void differing_frames(int set, ref int list [$]);
    list.delete();
    for (int frame = 0; frame < frames_in_set(set); frame++) begin
      if (results_differ(set, frame, 0, 1)) list.push_back(frame);
    end
  endfunction

  // Start of every run
  task automatic start_run();
    ing_valid = '0;
    ing_data = '0;
    egr_ready = '0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ingress_valid_next = '0;
    ingress_data_next = '0;
    egress_ready_next = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      ingress_busy[k] = 1'b0;
      ingress_beat[k] = 0;
      ingress_wait[k] = 0;
      ingress_first_cycle[k] = 0;
      ingress_offer_cycle[k] = 0;
      ingress_tail_cycle[k] = 0;
      ingress_take[k] = 1'b0;
      offer_in_reset[k] = 1'b0;
      egress_beat[k] = 0;
      egress_match[k] = '0;
      egress_status_first[k] = '0;
      egress_first_cycle[k] = 0;
      egress_sent_any[k] = 1'b0;
      egress_held_data[k] = '0;
      egress_held_last[k] = 1'b0;
      egress_held_status[k] = '0;
      egress_stalled[k] = 1'b0;
      egress_offered_data[k] = '0;
      egress_offered_last[k] = 1'b0;
      egress_offered_status[k] = '0;
      egress_offered_valid[k] = 1'b0;
      ready_permille[k] = 1000;
      ready_low[k] = 1'b0;
      ready_burst_permille[k] = 0;
      ready_burst_left[k] = 0;
      ready_hold_beat[k] = -1;
      ready_hold_cycles[k] = 0;
      for (int c = 0; c < CONFIGS; c++) begin
        egress_mismatch_beat[k][c] = 0;
        egress_mismatch_data[k][c] = '0;
      end
    end

    load_vectors();
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      if (config_words[word] !== register_reset(config_address(word))) begin
        fail($sformatf("configs.hex cfg0 word %0d is %08h, the register resets to %08h",
                       word, config_words[word], register_reset(config_address(word))));
      end
    end

    // Both resets well beyond their minimum, from whatever state the design starts in
    repeat (4) axi_drive_point();
    checks_enabled = 1'b1;
    repeat (12) axi_drive_point();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) axi_drive_point();
  endtask

  `include "ldpc_top_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = ERROR_LIMIT;
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    void'(next_random());
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    start_run();

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "single": test_single();
      "failing": test_failing();
      "random": test_random();
      "all_frames": test_all_frames();
      "axi": test_axi();
      "commit": test_commit();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    $display("%0d frames delivered in %0d cycles", frames_delivered, cycle);
`ifdef GATE_CHECK
    $display("clock gates open at most %0d edges after a channel's last work", gate_late_edges);
`endif
    finish_run();
  end

endmodule
