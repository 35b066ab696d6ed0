// Scan shift checker for the chains of a netlist
`timescale 1ns/1ps

module scan_shift_checker #(
  parameter int CHAINS = 1
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime HALF_PERIOD = 5.0;
  localparam int COMPARED_BITS = 1024;
  localparam int ERROR_LIMIT = 20;

  // Verdict
  int error_count = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  final begin
    if (!finished) fail("simulation ended before the test finished");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
  end

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  // Patterns
  // Every chain gets its own pseudo-random bits. The flops start unknown, so the shift at
  // which scan_out first turns known gives the chain's length, and every bit after it must
  // be the bit shifted in that many shifts before, inverted once for every flop.
  int flops = 0;
  int longest = 0;
  int shifts = 0;
  bit pattern [CHAINS][];
  int length [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];

  function automatic void make_patterns(int bits);
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[bits];
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int i = 0; i < bits; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][i] = state[7];
      end
    end
  endfunction

  function automatic bit chains_done();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] < COMPARED_BITS) return 1'b0;
    end
    return 1'b1;
  endfunction

  // scan_out is sampled at the falling edge, after the shift of the rising edge before it.
  task automatic observe(int shift);
    logic out;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      out = scan_out[chain];
      if (length[chain] == 0) begin
        if (!$isunknown(out)) length[chain] = shift + 1;
      end
      if (length[chain] != 0 && compared[chain] < COMPARED_BITS) begin
        expected = pattern[chain][shift + 1 - length[chain]] ^ length[chain][0];
        compared[chain]++;
        if (out !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= 4) begin
            fail($sformatf("chain %0d: bit %0d out is %b, expected %b", chain, compared[chain] - 1, out, expected));
          end
        end
      end
    end
  endtask

  initial begin
    int total;
    scan_en = 1'b1;
    scan_in = 'x;
    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      fail("no flop count given (+flops=N)");
    end
    if (!$value$plusargs("longest=%d", longest) || longest <= 0) begin
      longest = flops;
    end
    foreach (length[chain]) begin
      length[chain] = 0;
      compared[chain] = 0;
      wrong[chain] = 0;
    end
    make_patterns(longest + COMPARED_BITS + 1);

    // Shift
    for (shifts = 0; shifts < longest + COMPARED_BITS && !chains_done(); shifts++) begin
      @(negedge clk);
      if (shifts > 0) observe(shifts - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][shifts];
      end
    end
    @(negedge clk);
    observe(shifts - 1);

    // Chains against the netlist's flops
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        fail($sformatf("chain %0d: scan_out still unknown after %0d shifts", chain, shifts));
        continue;
      end
      total += length[chain];
      if (compared[chain] < COMPARED_BITS) begin
        fail($sformatf("chain %0d: only %0d bits compared", chain, compared[chain]));
      end
      if (wrong[chain] == compared[chain]) begin
        fail($sformatf("chain %0d: every bit came out inverted, so the chain does not invert once a flop", chain));
      end
      $display("chain %0d: %0d flops, %0d bits out, %0d wrong", chain, length[chain], compared[chain], wrong[chain]);
    end
    if (total != flops) begin
      fail($sformatf("the chains hold %0d flops, the netlist has %0d", total, flops));
    end
    $display("scan shift: %0d chains, %0d flops in the chains, %0d in the netlist, %0d shifts",
             CHAINS, total, flops, shifts);
    finished = 1'b1;
    $finish;
  end

endmodule
