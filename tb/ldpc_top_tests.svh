// Test sequences of ldpc_top_tb, included inside the module

  localparam int WORKLOAD_FRAMES = 8;
  localparam int STEADY_FRAME_CYCLES = 288;
  localparam int LOAD_END_FRAMES = 8;
  localparam int LOAD_END_CYCLES = 73;
  localparam int LONG_LIMIT = 240;
  localparam int LONG_CONFIG = 5;
  localparam int LONG_FRAMES = 4;
  localparam int EXTRA_WEIGHT = 4;
  localparam int EXTRA_CLEAN = 46;

  // The random draws are made one statement at a time, because the order in
  // which a simulator evaluates the arguments of one call is not defined.
  task automatic send_random(int k, int set, int frame, int gap_limit, int stall_limit, int stall_max);
    int gap;
    int stall_permille;
    gap = random_below(gap_limit);
    stall_permille = random_below(stall_limit);
    send(k, set, frame, gap, stall_permille, stall_max);
  endtask
  localparam logic [8:0] STATUS_THREE_ITERATIONS = 9'h103;

  // Sustained workload and throughput
  task automatic test_workload();
    real average;
    real worst_average;
    int worst_channel;
    int worst_interval;
    int interval_channel;
    int count;
    real ingress_rate [2];
    real egress_rate [2];
    real burst_rate [2];
    real rate;
    realtime window_from;
    realtime window_to;

    watchdog_cycles = 6000;
    for (int frame = 0; frame < SUSTAINED_FRAMES; frame++) begin
      if (expected_status(SET_SUSTAINED, frame, 0) != STATUS_THREE_ITERATIONS) begin
        fail($sformatf("sustained frame %0d does not converge in 3 iterations under cfg0 (status %03h)",
                       frame, expected_status(SET_SUSTAINED, frame, 0)));
      end
    end

    for (int k = 0; k < CHANNELS; k++) begin
      for (int index = 0; index < WORKLOAD_FRAMES; index++) begin
        send(k, SET_SUSTAINED, (k * WORKLOAD_FRAMES + index) % SUSTAINED_FRAMES);
      end
    end
    wait_drained(5500, "workload");

    // Steady state from the third frame on
    worst_average = 0.0;
    worst_channel = 0;
    worst_interval = 0;
    interval_channel = 0;
    ingress_rate = '{1.0e9, 0.0};
    egress_rate = '{1.0e9, 0.0};
    window_from = 0.0;
    window_to = 1.0e12;
    for (int k = 0; k < CHANNELS; k++) begin
      count = last_cycles[k].size();
      if (count != WORKLOAD_FRAMES || ingress_last_cycles[k].size() != WORKLOAD_FRAMES) begin
        fail($sformatf("channel %0d delivered %0d frames, expected %0d", k, count, WORKLOAD_FRAMES));
        continue;
      end
      average = real'(last_cycles[k][count - 1] - last_cycles[k][2]) / real'(count - 3);
      if (average > worst_average) begin
        worst_average = average;
        worst_channel = k;
      end
      for (int index = 3; index < count; index++) begin
        if (last_cycles[k][index] - last_cycles[k][index - 1] > worst_interval) begin
          worst_interval = last_cycles[k][index] - last_cycles[k][index - 1];
          interval_channel = k;
        end
      end
      rate = real'(INGRESS_BEATS * (count - 3)) / real'(ingress_last_cycles[k][count - 1] - ingress_last_cycles[k][2]);
      if (rate < ingress_rate[0]) ingress_rate[0] = rate;
      if (rate > ingress_rate[1]) ingress_rate[1] = rate;
      rate = real'(EGRESS_BEATS * (count - 3)) / real'(last_cycles[k][count - 1] - last_cycles[k][2]);
      if (rate < egress_rate[0]) egress_rate[0] = rate;
      if (rate > egress_rate[1]) egress_rate[1] = rate;
      if (last_times[k][2] > window_from) window_from = last_times[k][2];
      if (last_times[k][count - 1] < window_to) window_to = last_times[k][count - 1];
    end

    $display("steady state: worst channel %0d averages %0.2f cycles a frame, longest spacing %0d cycles",
             worst_channel, worst_average, worst_interval);
    $display("ingress stream: %0.4f to %0.4f beats per cycle per channel", ingress_rate[0], ingress_rate[1]);
    $display("egress stream: %0.4f to %0.4f beats per cycle per channel", egress_rate[0], egress_rate[1]);
    burst_rate = '{1.0e9, 0.0};
    foreach (ingress_burst_cycles[i]) begin
      rate = 64.0 / real'(ingress_burst_cycles[i]);
      if (rate < burst_rate[0]) burst_rate[0] = rate;
      if (rate > burst_rate[1]) burst_rate[1] = rate;
    end
    $display("ingress within a frame (beats 8 to 71): %0.4f to %0.4f beats per cycle", burst_rate[0], burst_rate[1]);
    burst_rate = '{1.0e9, 0.0};
    foreach (egress_burst_cycles[i]) begin
      rate = 64.0 / real'(egress_burst_cycles[i]);
      if (rate < burst_rate[0]) burst_rate[0] = rate;
      if (rate > burst_rate[1]) burst_rate[1] = rate;
    end
    $display("egress within a frame (beats 0 to 63): %0.4f to %0.4f beats per cycle", burst_rate[0], burst_rate[1]);
    if (worst_interval > STEADY_FRAME_CYCLES) begin
      fail($sformatf("steady state: channel %0d delivered two frames %0d cycles apart, the target is %0d",
                     interval_channel, worst_interval, STEADY_FRAME_CYCLES));
    end
    $display("FIGURE frame_cycles %0d", int'($ceil(worst_average)));
    $display("FIGURE workload_from_ns %0d", int'($floor(window_from)));
    $display("FIGURE workload_to_ns %0d", int'($floor(window_to)));
    check_counters("workload");
  endtask

  // Idle engines
  task automatic test_idle();
    realtime idle_from;
    realtime idle_to;

    watchdog_cycles = 6000;
    reg_check(ADDR_ID, ID_VALUE, "idle");
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    configure(0);
    irq_seen = 1'b0;
    idle_from = $realtime;
    quiet_period(3000);
    idle_to = $realtime;
    if (irq_seen) fail("irq rose while every engine was idle");
    reg_check(ADDR_IRQ_STATUS, 32'h0, "idle");
    check_counters("idle");
    $display("FIGURE idle_from_ns %0d", int'($floor(idle_from)));
    $display("FIGURE idle_to_ns %0d", int'($floor(idle_to)));
  endtask

  // Single frames with nothing behind them
  task automatic test_single();
    int frame;

    watchdog_cycles = 12000;

    // One frame on an idle engine
    send(0, SET_SUSTAINED, 0);
    wait_drained(1500, "single frame");
    quiet_period(200);

    // Egress held back until long after the decoding ended
    ready_low[1] = 1'b1;
    send(1, SET_SUSTAINED, 1);
    while (expected_queue[1].size() == 0 && cycle < watchdog_cycles) @(posedge clk);
    wait_cycles(600);
    ready_low[1] = 1'b0;
    wait_drained(600, "held egress");

    // Long ingress stalls inside the load
    send(2, SET_MIXED, 3, 0, 40, 80);
    wait_drained(3000, "stalled load");

    // Long gaps between frames on several engines
    for (int k = 3; k < CHANNELS; k += 3) begin
      for (int index = 0; index < 3; index++) begin
        frame = (k * 5 + index * 7) % MIXED_FRAMES;
        send(k, SET_MIXED, frame, 300 + 40 * k + 150 * index);
      end
    end
    ready_permille[6] = 700;
    wait_drained(5000, "spaced frames");
    quiet_period(300);
    check_counters("single");
  endtask

  // Failing frames, an iteration limit of zero and one of 240
  task automatic test_failing();
    int pair;
    int first_index [CHANNELS];
    int interval;

    watchdog_cycles = 32000;
    for (int index = 0; index < FAILING_FRAMES / 2; index++) begin
      if (expected_status(SET_FAILING, 2 * index, 0) !== 9'h008 ||
          expected_status(SET_FAILING, 2 * index + 1, 0) !== 9'h100 ||
          expected_status(SET_FAILING, 2 * index, 2) !== 9'h000 ||
          expected_status(SET_FAILING, 2 * index + 1, 2) !== 9'h100) begin
        fail($sformatf("failing.hex pair %0d: statuses %03h %03h under cfg0 and %03h %03h under cfg2, expected 008 100 000 100",
                       index, expected_status(SET_FAILING, 2 * index, 0), expected_status(SET_FAILING, 2 * index + 1, 0),
                       expected_status(SET_FAILING, 2 * index, 2), expected_status(SET_FAILING, 2 * index + 1, 2)));
      end
    end
    for (int frame = 0; frame < LONG_FRAMES; frame++) begin
      if (expected_status(SET_EXTRA, frame, LONG_CONFIG) !== 9'(LONG_LIMIT)) begin
        fail($sformatf("extra.hex frame %0d: status %03h under cfg%0d, expected %03h",
                       frame, expected_status(SET_EXTRA, frame, LONG_CONFIG), LONG_CONFIG, 9'(LONG_LIMIT)));
      end
    end
    for (int frame = EXTRA_CLEAN; frame < EXTRA_FRAMES; frame++) begin
      if (expected_status(SET_EXTRA, frame, LONG_CONFIG) !== 9'h100) begin
        fail($sformatf("extra.hex frame %0d is not clean", frame));
      end
    end

    // A frame that fails at the limit, then at once a clean frame. Egress
    // stops at beat 59 of the failing frame until the clean frame has ended,
    // so the engine's queue holds the tail of one frame while the status of
    // the next is ready.
    for (int k = 0; k < CHANNELS; k++) begin
      send(k, SET_FAILING, 2 * k);
      send(k, SET_FAILING, 2 * k + 1);
      ready_hold_beat[k] = 59;
      ready_hold_cycles[k] = 200;
    end
    wait_drained(3000, "failing then clean");
    check_counters("failing under cfg0");
    reg_check(ADDR_IRQ_STATUS, 32'h3, "failing under cfg0");
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    reg_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");

    // More noisy frames under cfg1
    configure(1);
    wait_cycles(2 * SETTLE_CYCLES);
    for (int k = 0; k < CHANNELS; k++) begin
      send(k, SET_FAILING, 2 * ((k + 3) % (FAILING_FRAMES / 2)));
      send(k, SET_FAILING, 2 * ((k + 9) % (FAILING_FRAMES / 2)));
      ready_hold_beat[k] = 56 + k % 8;
      ready_hold_cycles[k] = 100;
    end
    wait_drained(2500, "failing under cfg1");
    check_counters("failing under cfg1");

    // Iteration limit 0: a noisy frame, then at once a codeword
    configure(2);
    wait_cycles(2 * SETTLE_CYCLES);
    for (int k = 0; k < CHANNELS; k++) begin
      pair = (k + 5) % (FAILING_FRAMES / 2);
      send(k, SET_FAILING, 2 * pair);
      send(k, SET_FAILING, 2 * pair + 1);
    end
    wait_drained(1500, "limit 0");
    check_counters("failing under cfg2");
    reg_check(ADDR_IRQ_STATUS, 32'h3, "failing under cfg2");

    // Frames that end at their load, one after another
    for (int k = 0; k < CHANNELS; k++) begin
      first_index[k] = last_cycles[k].size();
      for (int index = 0; index < LOAD_END_FRAMES; index++) send(k, SET_FAILING, (2 * k + index) % FAILING_FRAMES);
    end
    wait_drained(LOAD_END_FRAMES * LOAD_END_CYCLES + 500, "limit 0, back to back");
    for (int k = 0; k < CHANNELS; k++) begin
      for (int index = first_index[k] + 2; index < last_cycles[k].size(); index++) begin
        interval = last_cycles[k][index] - last_cycles[k][index - 1];
        if (interval > LOAD_END_CYCLES) begin
          fail($sformatf("channel %0d: frames ending at their load %0d cycles apart, expected %0d",
                         k, interval, LOAD_END_CYCLES));
          break;
        end
      end
    end
    check_counters("back to back under cfg2");

    // Limit 240: a heavy frame on one engine of each quarter, clean frames on the others
    configure(LONG_CONFIG);
    wait_cycles(2 * SETTLE_CYCLES);
    for (int k = 0; k < CHANNELS; k++) begin
      if (k % 5 == 0) begin
        send(k, SET_EXTRA, k / 5);
        send(k, SET_EXTRA, EXTRA_CLEAN);
      end else begin
        send(k, SET_EXTRA, EXTRA_CLEAN + k % 2);
        send(k, SET_EXTRA, EXTRA_CLEAN + 1 - k % 2);
      end
    end
    wait_drained(LONG_LIMIT * INGRESS_BEATS + 1000, "limit 240");
    check_counters("failing under cfg5");

    // Back to the default limit
    configure(0);
    wait_cycles(2 * SETTLE_CYCLES);
    send(0, SET_FAILING, 6);
    send(0, SET_FAILING, 7);
    send(9, SET_FAILING, 7);
    send(9, SET_FAILING, 6);
    wait_drained(2500, "back to cfg0");
    check_counters("failing at the end");
  endtask

  // Random traffic
  // With an odd seed the counters are read during traffic and each read is
  // checked once every frame has left: it includes every frame whose egr_last
  // went before its address was taken, and no frame whose beat 71 came after
  // the read completed. With an even seed each counter is read and cleared at
  // the same edge, and the reads and the final values must add up to the frames.
  task automatic test_random();
    int config_index;
    int frames;
    int frame;
    int gap_limit;
    int stall_max;
    bit reading;
    bit clearing;
    int read_count;
    logic [31:0] values [$];
    int address_edges [$];
    int return_edges [$];
    bit kinds [$];
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    realtime taken;
    int lower;
    int upper;
    int cleared [2];
    int total [2];

    watchdog_cycles = 30000;
    config_index = (seed % 2 == 0) ? 1 : 0;
    clearing = (seed % 2 == 0);
    $display("random traffic under cfg%0d, counters %s during traffic", config_index, clearing ? "cleared" : "read");
    if (config_index != 0) begin
      configure(config_index);
      wait_cycles(2 * SETTLE_CYCLES);
    end
    reg_write(ADDR_IRQ_ENABLE, 32'(random_below(4)));

    for (int k = 0; k < CHANNELS; k++) begin
      ready_permille[k] = 400 + random_below(601);
      ready_burst_permille[k] = random_below(4);
      frames = 3 + random_below(3);
      for (int index = 0; index < frames; index++) begin
        frame = random_below(MIXED_FRAMES);
        gap_limit = chance(500) ? 1 : 200;
        stall_max = 1 + random_below(8);
        send_random(k, SET_MIXED, frame, gap_limit, 300, stall_max);
      end
    end

    reading = 1'b1;
    cleared = '{0, 0};
    fork
      wait_drained(25000, "random");
      while (reading) begin
        wait_cycles(20 + random_below(150));
        for (int kind = 0; kind < 2; kind++) begin
          if (clearing) begin
            read_and_clear(kind == 0 ? ADDR_FRAMES_DECODED : ADDR_FRAMES_FAILED, data);
            cleared[kind] += int'(data);
          end else begin
            axi_read(kind == 0 ? ADDR_FRAMES_DECODED : ADDR_FRAMES_FAILED, random_below(3), 1'b0,
                     data, response, completed, taken);
            if (!completed || response != RESP_OKAY) fail("counter read during traffic failed");
            values.push_back(data);
            address_edges.push_back(edge_of(taken));
            return_edges.push_back(edge_of($realtime));
            kinds.push_back(kind == 0);
          end
          read_count++;
        end
        if (traffic_done()) reading = 1'b0;
      end
    join
    set_ready(1000);
    quiet_period(100);

    foreach (values[i]) begin
      lower = 0;
      upper = 0;
      foreach (delivered[j]) begin
        if (delivered[j].converged != kinds[i]) continue;
        if (delivered[j].last_egress_cycle < address_edges[i]) lower++;
        if (delivered[j].last_ingress_cycle < return_edges[i]) upper++;
      end
      if (int'(values[i]) < lower || int'(values[i]) > upper) begin
        fail($sformatf("%s read %0d at edge %0d, expected %0d to %0d",
                       kinds[i] ? "FRAMES_DECODED" : "FRAMES_FAILED", values[i], address_edges[i], lower, upper));
      end
    end
    $display("%0d counter accesses during traffic", read_count);

    if (clearing) begin
      total = '{0, 0};
      foreach (delivered[j]) begin
        if (delivered[j].converged) total[0]++;
        else total[1]++;
      end
      reg_read(ADDR_FRAMES_DECODED, data);
      if (cleared[0] + int'(data) != total[0]) begin
        fail($sformatf("FRAMES_DECODED: %0d taken by clears and %0d left, for %0d frames", cleared[0], data, total[0]));
      end
      reg_read(ADDR_FRAMES_FAILED, data);
      if (cleared[1] + int'(data) != total[1]) begin
        fail($sformatf("FRAMES_FAILED: %0d taken by clears and %0d left, for %0d frames", cleared[1], data, total[1]));
      end
    end else begin
      check_counters("random");
    end
  endtask

  // Every frame of the mixed set on every engine, half under cfg0 and half
  // under cfg1, with the start rotated from channel to channel. Then every
  // frame of the extra set under cfg3 and under cfg4, on two different
  // engines. Under cfg4 each engine takes one of the frames whose load weight
  // sits on a limit (frames 4 to 19).
  task automatic test_all_frames();
    watchdog_cycles = 40000;
    for (int half = 0; half < 2; half++) begin
      if (half == 1) begin
        configure(1);
        wait_cycles(2 * SETTLE_CYCLES);
      end
      for (int k = 0; k < CHANNELS; k++) begin
        for (int index = 0; index < MIXED_FRAMES / 2; index++) begin
          send(k, SET_MIXED, (4 * k + 32 * half + index) % MIXED_FRAMES);
        end
      end
      wait_drained(14000, "all frames");
    end
    for (int phase = 0; phase < 2; phase++) begin
      configure(BASE_CONFIGS + phase);
      wait_cycles(2 * SETTLE_CYCLES);
      for (int k = 0; k < CHANNELS; k++) begin
        for (int index = 0; index < EXTRA_FRAMES / CHANNELS; index++) begin
          send(k, SET_EXTRA, (k + CHANNELS * index + EXTRA_WEIGHT * phase) % EXTRA_FRAMES);
        end
      end
      wait_drained(6000, "extra frames");
    end
    check_counters("all frames");
  endtask

  // Registers
  task automatic same_cycle_access(logic [7:0] address, logic [31:0] value, logic [31:0] old_value,
                                   logic [31:0] new_value);
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    bit completed;
    bit read_completed;
    realtime read_time;
    realtime write_time;
    logic [31:0] expected;

    fork
      axi_write(address, value, 4'hF, WRITE_TOGETHER, 0, 1'b0, response, completed, write_time);
      axi_read(address, 0, 1'b0, data, read_response, read_completed, read_time);
    join
    if (!completed || !read_completed || response != RESP_OKAY || read_response != RESP_OKAY) begin
      fail($sformatf("same-cycle read and write of %02h did not both complete with OKAY", address));
    end
    if (read_time != write_time) begin
      fail($sformatf("read and write of %02h offered together were taken at different edges", address));
    end
    expected = (read_time <= write_time) ? old_value : new_value;
    if (data !== expected) begin
      fail($sformatf("read of %02h taken with a write of %08h returned %08h, expected %08h",
                     address, value, data, expected));
    end
    reg_check(address, new_value, "after a same-cycle read and write");
  endtask

  // irq one axi_clk cycle after the edge that completed a write
  task automatic check_irq(logic expected, string what);
    @(posedge axi_clk);
    axi_settle();
    if (irq !== expected) fail($sformatf("irq is %0b %s, expected %0b", irq, what, expected));
  endtask

  // A read and a clear of a counter taken at the same edge. The read returns
  // the count that the clear takes away.
  task automatic read_and_clear(logic [7:0] address, output logic [31:0] value);
    logic [1:0] response;
    logic [1:0] read_response;
    bit completed;
    bit read_completed;
    realtime read_time;
    realtime write_time;

    fork
      axi_write(address, 32'h0, 4'hF, WRITE_TOGETHER, 0, 1'b0, response, completed, write_time);
      axi_read(address, 0, 1'b0, value, read_response, read_completed, read_time);
    join
    if (!completed || !read_completed || response != RESP_OKAY || read_response != RESP_OKAY) begin
      fail($sformatf("read and clear of %02h did not both complete with OKAY", address));
    end
    if (read_time != write_time) begin
      fail($sformatf("read and clear of %02h offered together were taken at different edges", address));
    end
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] readback;
    logic [31:0] expected;
    logic [31:0] decoded;
    logic [31:0] failed;
    logic [1:0] response;
    bit completed;
    realtime read_time;
    realtime write_time;
    logic [7:0] address;
    logic [7:0] unaligned [12];
    logic [3:0] strobes [6];
    int kind;
    int delivered_count [CHANNELS];
    int start_axi;
    int rise_offset;
    int clear_index;
    int clear_issue;
    int clear_done;
    int lower [2];
    int upper [2];
    int estimate;

    watchdog_cycles = 30000;

    // Reset values
    check_reset_values("reset value");
    reg_check(ADDR_FRAMES_DECODED, 32'h0, "reset value");
    reg_check(ADDR_FRAMES_FAILED, 32'h0, "reset value");
    if (irq !== 1'b0) fail("irq high after reset");

    // Offsets outside the map read 0 with SLVERR, and writes to them change nothing
    unaligned = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h09, 8'h0E, 8'h13, 8'h31, 8'h35, 8'h3A, 8'h3F, 8'h42};
    for (int offset = 'h44; offset < 256; offset += 4) begin
      axi_read(8'(offset), offset % 3, 1'b0, data, response, completed, read_time);
      if (!completed || response != RESP_SLVERR || data != 32'h0) begin
        fail($sformatf("read of unmapped offset %02h: response %02b data %08h, expected SLVERR and 0", offset, response, data));
      end
    end
    foreach (unaligned[i]) begin
      axi_read(unaligned[i], 0, 1'b0, data, response, completed, read_time);
      if (!completed || response != RESP_SLVERR || data != 32'h0) begin
        fail($sformatf("read of unaligned offset %02h: response %02b data %08h, expected SLVERR and 0",
                       unaligned[i], response, data));
      end
      axi_write(unaligned[i], 32'hFFFF_FFFF, 4'hF, i % 3, 0, 1'b0, response, completed, write_time);
      if (!completed || response != RESP_SLVERR) begin
        fail($sformatf("write to unaligned offset %02h: response %02b, expected SLVERR", unaligned[i], response));
      end
    end
    for (int offset = 'h44; offset < 256; offset += 28) begin
      axi_write(8'(offset), 32'hFFFF_FFFF, 4'hF, offset % 3, offset % 2, 1'b0, response, completed, write_time);
      if (!completed || response != RESP_SLVERR) begin
        fail($sformatf("write to unmapped offset %02h: response %02b, expected SLVERR", offset, response));
      end
    end
    check_reset_values("after writes outside the map");

    // Access types, with every write order and response delays
    foreach (register_addresses[i]) begin
      address = register_addresses[i];
      kind = register_kind(address);
      for (int pattern = 0; pattern < 3; pattern++) begin
        case (pattern)
          0: data = 32'hFFFF_FFFF;
          1: data = 32'hA5A5_5A5A ^ {4{address}};
          default: data = 32'h0;
        endcase
        axi_write(address, data, 4'hF, (i + pattern) % 3, (i + pattern) % 4, 1'b0, response, completed, write_time);
        if (!completed || response != RESP_OKAY) begin
          fail($sformatf("write of %08h to %02h: response %02b, expected OKAY", data, address, response));
        end
        case (kind)
          KIND_RW: expected = data & register_mask(address);
          KIND_RO: expected = ID_VALUE;
          default: expected = 32'h0;
        endcase
        axi_read(address, (i + pattern) % 3, 1'b0, readback, response, completed, read_time);
        if (!completed || response != RESP_OKAY || readback !== expected) begin
          fail($sformatf("register %02h after writing %08h: response %02b data %08h, expected OKAY and %08h",
                         address, data, response, readback, expected));
        end
      end
      if (kind == KIND_RW) reg_write(address, register_reset(address));
      if (kind == KIND_COMMIT) begin
        config_event change;
        change.issue_cycle = cycle;
        change.effective_cycle = cycle + COMMIT_LATENCY;
        change.config_index = 0;
        config_events.push_back(change);
      end
    end
    check_reset_values("after the access-type pass");

    // Partial strobes give SLVERR and change nothing
    strobes = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0111};
    foreach (strobes[j]) begin
      foreach (register_addresses[i]) begin
        address = register_addresses[i];
        if (register_kind(address) != KIND_RW) continue;
        axi_write(address, ~register_reset(address), strobes[j], j % 3, 0, 1'b0, response, completed, write_time);
        if (!completed || response != RESP_SLVERR) begin
          fail($sformatf("write to %02h with wstrb %04b: response %02b, expected SLVERR", address, strobes[j], response));
        end
      end
    end
    check_reset_values("after partial writes");

    // A read and a write of one register taken at the same edge
    same_cycle_access(ADDR_ID, 32'h0, ID_VALUE, ID_VALUE);
    same_cycle_access(ADDR_COMMIT, 32'h0, 32'h0, 32'h0);
    foreach (register_addresses[i]) begin
      address = register_addresses[i];
      if (register_kind(address) != KIND_RW) continue;
      reg_write(address, 32'h1);
      same_cycle_access(address, 32'h2, 32'h1, 32'h2);
      reg_write(address, register_reset(address));
    end

    // Status, enable and irq with traffic
    for (int k = 0; k < 4; k++) begin
      send(k, SET_FAILING, 2 * k);
      send(k, SET_FAILING, 2 * k + 1);
    end
    irq_seen = 1'b0;
    wait_drained(2500, "register traffic");
    if (irq_seen) fail("irq rose with IRQ_ENABLE 0");
    reg_check(ADDR_IRQ_STATUS, 32'h3, "after failing and clean frames");
    check_counters("register traffic");

    // Partial writes to the status and counters change nothing
    axi_write(ADDR_IRQ_STATUS, 32'h3, 4'b0001, WRITE_TOGETHER, 0, 1'b0, response, completed, write_time);
    if (response != RESP_SLVERR) fail("partial write to IRQ_STATUS not answered with SLVERR");
    axi_write(ADDR_FRAMES_DECODED, 32'h0, 4'b1110, WRITE_TOGETHER, 0, 1'b0, response, completed, write_time);
    if (response != RESP_SLVERR) fail("partial write to FRAMES_DECODED not answered with SLVERR");
    axi_write(ADDR_FRAMES_FAILED, 32'h0, 4'b0111, WRITE_TOGETHER, 0, 1'b0, response, completed, write_time);
    if (response != RESP_SLVERR) fail("partial write to FRAMES_FAILED not answered with SLVERR");
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    reg_check(ADDR_IRQ_STATUS, 32'h3, "after partial writes and a write of 0");
    check_counters("after partial writes");

    // irq follows IRQ_STATUS and IRQ_ENABLE
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    check_irq(1'b1, "with DONE set and enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    check_irq(1'b1, "with FAILED set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    check_irq(1'b1, "with FAILED still set and enabled");
    reg_check(ADDR_IRQ_STATUS, 32'h2, "after clearing DONE");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    check_irq(1'b0, "with only FAILED set and only DONE enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    check_irq(1'b1, "with FAILED set and both enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    check_irq(1'b0, "with IRQ_STATUS cleared");
    reg_check(ADDR_IRQ_STATUS, 32'h0, "after clearing FAILED");

    // Same edge on the status and counters: the read sees the old value
    for (int k = 4; k < 6; k++) begin
      send(k, SET_FAILING, 2 * k);
      send(k, SET_FAILING, 2 * k + 1);
    end
    wait_drained(2500, "register traffic");
    check_irq(1'b1, "after more frames");
    same_cycle_access(ADDR_IRQ_STATUS, 32'h3, 32'h3, 32'h0);
    check_irq(1'b0, "after the same-cycle clear");
    decoded = converged_since_clear;
    failed = failed_since_clear;
    same_cycle_access(ADDR_FRAMES_DECODED, 32'hFFFF_FFFF, decoded, 32'h0);
    same_cycle_access(ADDR_FRAMES_FAILED, 32'h1234_5678, failed, 32'h0);
    converged_since_clear = 0;
    failed_since_clear = 0;
    check_counters("after clearing the counters");

    // DONE set in the cycle of its clear: a frame that ends must raise irq at
    // least once, whatever cycle the clear lands in.
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    @(posedge axi_clk);
    start_axi = axi_cycle;
    irq_seen = 1'b0;
    send(0, SET_FAILING, 1);
    while (!irq_seen && axi_cycle - start_axi < 1000) @(posedge axi_clk);
    rise_offset = axi_cycle - start_axi;
    wait_drained(500, "irq calibration");
    if (!irq_seen) fail("irq did not rise after a frame with DONE enabled");
    for (int offset = rise_offset - 10; offset <= rise_offset + 2; offset++) begin
      reg_write(ADDR_IRQ_STATUS, 32'h3);
      repeat (4) @(posedge axi_clk);
      irq_seen = 1'b0;
      start_axi = axi_cycle;
      send(0, SET_FAILING, 1);
      while (axi_cycle - start_axi < offset) @(posedge axi_clk);
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      wait_drained(500, "irq sweep");
      repeat (4) @(posedge axi_clk);
      if (!irq_seen) begin
        fail($sformatf("frame end lost: irq never rose with DONE cleared %0d axi cycles after the frame was offered", offset));
      end
    end
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // Counter clear during traffic
    clear_counters();
    for (int k = 0; k < CHANNELS; k++) begin
      for (int index = 0; index < 2; index++) begin
        send(k, SET_MIXED, (k * 2 + index) % MIXED_FRAMES, random_below(60));
      end
    end
    wait_cycles(200 + random_below(200));
    clear_index = delivered.size();
    clear_issue = cycle;
    reg_write(ADDR_FRAMES_DECODED, 32'h0);
    reg_write(ADDR_FRAMES_FAILED, 32'h0);
    clear_done = cycle;
    wait_drained(4000, "counter clear");
    lower = '{0, 0};
    upper = '{0, 0};
    for (int i = 0; i < delivered.size(); i++) begin
      if (delivered[i].first_egress_cycle > clear_issue) begin
        if (delivered[i].converged) upper[0]++;
        else upper[1]++;
      end
      if (delivered[i].last_ingress_cycle > clear_done + SETTLE_CYCLES) begin
        if (delivered[i].converged) lower[0]++;
        else lower[1]++;
      end
    end
    reg_read(ADDR_FRAMES_DECODED, data);
    if (int'(data) < lower[0] || int'(data) > upper[0]) begin
      fail($sformatf("FRAMES_DECODED is %0d after a clear during traffic, expected %0d to %0d", data, lower[0], upper[0]));
    end
    reg_read(ADDR_FRAMES_FAILED, data);
    if (int'(data) < lower[1] || int'(data) > upper[1]) begin
      fail($sformatf("FRAMES_FAILED is %0d after a clear during traffic, expected %0d to %0d", data, lower[1], upper[1]));
    end
    $display("counter clear during traffic: %0d frames delivered after it", delivered.size() - clear_index);
    clear_counters();

    // Clear in the cycle of an increment: sixteen frames end on consecutive
    // cycles, and the clear lands at a different point of that run each round.
    send(0, SET_FAILING, 1);
    wait_drained(500, "clear calibration");
    estimate = delivered[delivered.size() - 1].first_egress_cycle - delivered[delivered.size() - 1].last_ingress_cycle;
    for (int round = 0; round < 10; round++) begin
      clear_counters();
      @(posedge axi_clk);
      for (int k = 0; k < CHANNELS; k++) send(k, SET_FAILING, 2 * k + 1, k);
      wait_cycles(INGRESS_BEATS - 12 + estimate + 3 * round);
      read_and_clear(ADDR_FRAMES_DECODED, decoded);
      wait_drained(800, "clear sweep");
      reg_read(ADDR_FRAMES_DECODED, data);
      if (decoded + data != CHANNELS) begin
        fail($sformatf("clear sweep round %0d: %0d read with the clear and %0d after it, for %0d frames",
                       round, decoded, data, CHANNELS));
      end
    end
    clear_counters();

    // ENGINE_ENABLE: a disabled engine takes no new frame
    reg_write(ADDR_ENGINE_ENABLE, 32'h0);
    for (int k = 0; k < CHANNELS; k++) begin
      delivered_count[k] = last_cycles[k].size();
      send(k, SET_MIXED, (k + 10) % MIXED_FRAMES);
    end
    wait_cycles(1200);
    for (int k = 0; k < CHANNELS; k++) begin
      if (last_cycles[k].size() != delivered_count[k]) fail($sformatf("disabled engine %0d delivered a frame", k));
    end
    reg_write(ADDR_ENGINE_ENABLE, 32'h5555);
    wait_cycles(1200);
    for (int k = 0; k < CHANNELS; k++) begin
      if ((last_cycles[k].size() != delivered_count[k]) == (k % 2 == 1)) begin
        fail($sformatf("engine %0d with ENGINE_ENABLE 5555: %0d frames delivered", k, last_cycles[k].size() - delivered_count[k]));
      end
    end
    reg_write(ADDR_ENGINE_ENABLE, 32'hFFFF);
    wait_drained(1500, "engines enabled again");

    // Two beats wait in the ingress buffer of a disabled engine while the
    // sender pauses, and the engine is enabled during the pause.
    reg_write(ADDR_ENGINE_ENABLE, 32'h0);
    for (int k = 0; k < CHANNELS; k++) send(k, SET_MIXED, (k + 20) % MIXED_FRAMES, 0, 0, 4, 2, 400);
    wait_cycles(200);
    reg_write(ADDR_ENGINE_ENABLE, 32'hFFFF);
    wait_drained(1500, "enabled during a pause");

    // A frame already started completes
    for (int k = 0; k < CHANNELS; k++) begin
      send(k, SET_SUSTAINED, (k + 9) % SUSTAINED_FRAMES);
      send(k, SET_SUSTAINED, (k + 10) % SUSTAINED_FRAMES);
    end
    while (!(ingress_busy[0] && ingress_beat[0] >= 36) && cycle < watchdog_cycles) @(posedge clk);
    reg_write(ADDR_ENGINE_ENABLE, 32'h0);
    for (int k = 0; k < CHANNELS; k++) delivered_count[k] = last_cycles[k].size();
    wait_cycles(1000);
    for (int k = 0; k < CHANNELS; k++) begin
      if (last_cycles[k].size() != delivered_count[k] + 1) begin
        fail($sformatf("engine %0d disabled in mid-load delivered %0d frames, expected the started one only",
                       k, last_cycles[k].size() - delivered_count[k]));
      end
    end
    reg_write(ADDR_ENGINE_ENABLE, 32'hFFFF);
    wait_drained(1500, "engines enabled again");
    check_counters("end of register run");
  endtask

  // Commit during traffic
  task automatic test_commit();
    int list [$];
    int count [CONFIGS];
    int either;
    logic [1:0] response;
    bit completed;
    realtime write_time;

    watchdog_cycles = 20000;
    differing_frames(SET_MIXED, list);
    if (list.size() < 8) fail($sformatf("mixed.hex has only %0d frames whose cfg0 and cfg1 results differ", list.size()));
    if (list.size() == 0) return;
    set_ready(900, 1);

    for (int k = 0; k < CHANNELS; k++) begin
      for (int index = 0; index < 6; index++) begin
        send(k, SET_MIXED, list[(k * 6 + index) % list.size()], random_below(40));
      end
    end

    // Staged writes alone change nothing
    wait_cycles(300);
    write_config(1);
    reg_check(ADDR_ITERATION_LIMIT, config_words[CONFIG_WORDS], "staged ITERATION_LIMIT");
    axi_write(ADDR_COMMIT, 32'h1, 4'b0001, WRITE_TOGETHER, 0, 1'b0, response, completed, write_time);
    if (response != RESP_SLVERR) fail("partial write to COMMIT not answered with SLVERR");
    wait_cycles(400);

    // Commit in mid-traffic, and back again
    commit(1);
    wait_cycles(600);
    configure(0);
    wait_cycles(300);
    configure(1);
    wait_drained(12000, "commit");

    count = '{default: 0};
    either = 0;
    foreach (delivered[i]) begin
      if (delivered[i].config_index >= 0) count[delivered[i].config_index]++;
      if ($countones(allowed_configs(delivered[i].first_ingress_cycle, delivered[i].last_ingress_cycle)) > 1) begin
        either++;
      end
    end
    $display("frames decoded under cfg0: %0d, under cfg1: %0d, loaded near a commit: %0d", count[0], count[1], either);
    if (count[1] == 0) fail("no frame was decoded under cfg1");
    check_counters("commit");
  endtask

  // Core reset alone
  task automatic test_reset_core();
    int list [$];
    logic [31:0] status_before;
    logic [31:0] status_after;

    watchdog_cycles = 30000;
    differing_frames(SET_MIXED, list);
    if (list.size() == 0) begin
      fail("mixed.hex has no frame whose cfg0 and cfg1 results differ");
      return;
    end
    configure(1);
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    wait_cycles(2 * SETTLE_CYCLES);
    for (int k = 0; k < CHANNELS; k += 2) begin
      ready_permille[k] = 600;
      ready_burst_permille[k] = 3;
    end

    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < CHANNELS; k++) begin
        for (int index = 0; index < 2; index++) begin
          send_random(k, SET_MIXED, list[random_below(list.size())], 30, 100, 3);
        end
      end
      wait_cycles(150 + random_below(500));
      reg_read(ADDR_IRQ_STATUS, status_before);

      // Every channel offers beat 0 in the first cycle after the reset, half of them during it too
      for (int k = 0; k < CHANNELS; k++) begin
        offer_in_reset[k] = ((k + round) % 2 == 0);
        if (!ingress_busy[k] && ingress_queue[k].size() == 0) send(k, SET_MIXED, list[k % list.size()]);
      end
      fork
        core_reset(CORE_RESET_MIN);
        begin
          reg_check(ADDR_ID, ID_VALUE, "during the core reset");
          reg_check(ADDR_ITERATION_LIMIT, config_words[CONFIG_WORDS], "during the core reset");
        end
      join
      for (int k = 0; k < CHANNELS; k++) offer_in_reset[k] = 1'b0;

      wait_drained(8000, "after the core reset");
      set_ready(1000);
      reg_read(ADDR_IRQ_STATUS, status_after);
      if ((status_after & status_before) != status_before) begin
        fail($sformatf("IRQ_STATUS %02h before the core reset, %02h after", status_before, status_after));
      end
      for (int word = 0; word < CONFIG_WORDS; word++) begin
        reg_check(config_address(word), config_words[CONFIG_WORDS + word], "staged register after the core reset");
      end
      reg_check(ADDR_IRQ_ENABLE, 32'h3, "after the core reset");
      reg_check(ADDR_ENGINE_ENABLE, 32'hFFFF, "after the core reset");
      check_counters($sformatf("core reset %0d", round));
      for (int k = 0; k < CHANNELS; k += 2) ready_permille[k] = 600;
    end
  endtask

  // AXI reset alone
  task automatic test_reset_axi();
    int list [$];
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] read_response;
    bit completed;
    bit read_completed;
    realtime write_time;
    realtime read_time;
    int reset_issue;
    int reset_release;
    int estimate;
    int first_index;
    int offsets [6];
    bit all_before;
    bit some_after;
    int waited;

    watchdog_cycles = 30000;
    differing_frames(SET_MIXED, list);
    if (list.size() == 0) begin
      fail("mixed.hex has no frame whose cfg0 and cfg1 results differ");
      return;
    end
    configure(1);
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    reg_write(ADDR_ENGINE_ENABLE, 32'h7FFF);
    wait_cycles(2 * SETTLE_CYCLES);

    // Decoding goes on through the reset
    for (int k = 0; k < CHANNELS - 1; k++) begin
      for (int index = 0; index < 3; index++) begin
        send(k, SET_MIXED, list[(3 * k + index) % list.size()], random_below(50));
      end
    end
    send(CHANNELS - 1, SET_MIXED, list[0]);
    wait_cycles(400);
    if (last_cycles[CHANNELS - 1].size() != 0) fail("disabled engine 15 delivered a frame");

    // A write and a read in flight are dropped, and an access in the first
    // cycle after the reset completes.
    fork
      axi_write(ADDR_IRQ_ENABLE, 32'h0, 4'hF, WRITE_TOGETHER, 60, 1'b0, response, completed, write_time);
      axi_read(ADDR_ID, 60, 1'b0, read_data, read_response, read_completed, read_time);
      begin
        repeat (8) @(posedge axi_clk);
        axi_reset(AXI_RESET_MIN);
      end
    join
    if (completed || read_completed) fail("an AXI transfer in flight completed across the AXI reset");
    fork
      axi_read(ADDR_ITERATION_LIMIT, 0, 1'b1, read_data, read_response, read_completed, read_time);
      axi_write(ADDR_IRQ_ENABLE, 32'h1, 4'hF, WRITE_TOGETHER, 0, 1'b1, response, completed, write_time);
    join
    if (!read_completed || read_response != RESP_OKAY || read_data !== 32'd8) begin
      fail($sformatf("read in the first cycle after the AXI reset: response %02b data %08h, expected OKAY and 00000008",
                     read_response, read_data));
    end
    if (!completed || response != RESP_OKAY) fail("write in the first cycle after the AXI reset did not complete with OKAY");
    reg_check(ADDR_IRQ_ENABLE, 32'h1, "written in the first cycle after the AXI reset");
    foreach (register_addresses[i]) begin
      if (register_kind(register_addresses[i]) inside {KIND_RW, KIND_RO, KIND_COMMIT} && register_addresses[i] != ADDR_IRQ_ENABLE) begin
        reg_check(register_addresses[i], register_reset(register_addresses[i]), "after the AXI reset");
      end
    end
    wait_drained(6000, "through the AXI reset");
    if (last_cycles[CHANNELS - 1].size() != 1) fail("engine 15 did not take its frame after ENGINE_ENABLE returned to its reset value");
    check_counters("after the AXI reset");

    // AXI reset against frame ends crossing to IRQ_STATUS: sixteen frames end
    // on consecutive clk cycles and the reset lands at a different point each round.
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    send(0, SET_FAILING, 1);
    wait_drained(600, "calibration");
    estimate = delivered[delivered.size() - 1].first_egress_cycle - delivered[delivered.size() - 1].last_ingress_cycle;
    offsets = '{-24, -8, 0, 6, 12, 40};
    foreach (offsets[round]) begin
      reg_write(ADDR_IRQ_STATUS, 32'h3);
      @(posedge axi_clk);
      first_index = delivered.size();
      for (int k = 0; k < CHANNELS; k++) send(k, SET_FAILING, 2 * k + 1, k);
      wait_cycles(INGRESS_BEATS + estimate + offsets[round]);
      reset_issue = cycle;
      axi_reset(AXI_RESET_MIN);
      reset_release = cycle;
      wait_drained(800, "AXI reset sweep");
      check_counters($sformatf("AXI reset sweep round %0d", round));
      all_before = 1'b1;
      some_after = 1'b0;
      for (int i = first_index; i < delivered.size(); i++) begin
        if (delivered[i].first_egress_cycle >= reset_issue - 2) all_before = 1'b0;
        if (delivered[i].last_ingress_cycle > reset_release + 2 * AXI_RESET_DEPTH + 8) some_after = 1'b1;
      end
      reg_read(ADDR_IRQ_STATUS, data);
      if (data[1]) fail($sformatf("AXI reset sweep round %0d: FAILED set with only clean frames", round));
      if (all_before && data[0]) fail($sformatf("AXI reset sweep round %0d: DONE set by frames that ended before the reset", round));
      if (some_after && !data[0]) fail($sformatf("AXI reset sweep round %0d: DONE lost for a frame that ended after the reset", round));
    end

    // Reset values again, from an idle state
    axi_reset(AXI_RESET_MIN);
    repeat (2) @(posedge axi_clk);
    check_reset_values("after an AXI reset at idle");
    check_counters("after an AXI reset at idle");

    // Responses waiting at the AXI reset
    // Edge n is the first to sample axi_rst_n low. The valids are checked from
    // edge n+1 up to the next access, three edges after the AXI logic is out
    // of reset.
    fork
      axi_write(ADDR_ITERATION_LIMIT, 32'd3, 4'hF, WRITE_TOGETHER, 60, 1'b0, response, completed, write_time);
      axi_read(ADDR_FIRST_THRESHOLD, 60, 1'b0, read_data, read_response, read_completed, read_time);
      begin
        waited = 0;
        do begin
          axi_settle();
          waited++;
        end while (!(s_axi_bvalid && s_axi_rvalid) && waited < 20);
        if (!(s_axi_bvalid && s_axi_rvalid)) fail("responses waiting at the AXI reset: bvalid and rvalid did not both rise");
        axi_reset(AXI_RESET_MIN);
      end
      begin
        wait (!axi_rst_n);
        axi_settle();
        for (int offset = 1; offset <= AXI_RESET_MIN + 2 * AXI_RESET_DEPTH; offset++) begin
          axi_settle();
          if (s_axi_bvalid || s_axi_rvalid) begin
            fail($sformatf("responses waiting at the AXI reset: s_axi_bvalid %0b s_axi_rvalid %0b at axi_clk edge n+%0d",
                           s_axi_bvalid, s_axi_rvalid, offset));
          end
        end
      end
    join
    if (completed || read_completed) fail("a response waiting at the AXI reset was taken");
    reg_check(ADDR_ITERATION_LIMIT, register_reset(ADDR_ITERATION_LIMIT), "after an AXI reset with responses waiting");
    reg_check(ADDR_FIRST_THRESHOLD, register_reset(ADDR_FIRST_THRESHOLD), "after an AXI reset with responses waiting");
  endtask

  // Both resets together
  task automatic test_reset_both();
    int list [$];
    logic [1:0] response;
    bit completed;
    realtime write_time;

    watchdog_cycles = 30000;
    differing_frames(SET_MIXED, list);
    if (list.size() == 0) begin
      fail("mixed.hex has no frame whose cfg0 and cfg1 results differ");
      return;
    end

    for (int round = 0; round < 3; round++) begin
      configure(1);
      reg_write(ADDR_IRQ_ENABLE, 32'h3);
      wait_cycles(2 * SETTLE_CYCLES);
      for (int k = 0; k < CHANNELS; k++) begin
        ready_permille[k] = 500 + random_below(501);
        ready_burst_permille[k] = random_below(3);
        for (int index = 0; index < 2; index++) begin
          send_random(k, SET_MIXED, list[random_below(list.size())], 40, 100, 4);
        end
      end
      wait_cycles(100 + random_below(700));
      for (int k = 0; k < CHANNELS; k++) offer_in_reset[k] = chance(500);
      fork
        begin
          if (round != 1) axi_write(ADDR_FIRST_THRESHOLD, 32'h2, 4'hF, WRITE_TOGETHER, 40, 1'b0, response, completed, write_time);
        end
        begin
          repeat (round + 1) @(posedge axi_clk);
          both_resets();
        end
      join
      for (int k = 0; k < CHANNELS; k++) offer_in_reset[k] = 1'b0;
      check_reset_values($sformatf("after both resets, round %0d", round), 1'b0);
      wait_drained(8000, "after both resets");
      set_ready(1000);
      check_counters($sformatf("after both resets, round %0d", round));
      reg_check(ADDR_IRQ_STATUS, {30'b0, failed_since_clear > 0, converged_since_clear > 0}, "after both resets");
    end

    // Full recovery
    configure(1);
    wait_cycles(2 * SETTLE_CYCLES);
    for (int k = 0; k < CHANNELS; k++) send(k, SET_MIXED, list[(k + 3) % list.size()]);
    wait_drained(3000, "recovery");
    check_counters("recovery");
  endtask
