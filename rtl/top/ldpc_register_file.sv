// Register file on axi_clk. Staged registers take writes and read back their
// own values, and a write of 1 to COMMIT bit 0 copies them all into the
// committed set that the engines use. Every access is decoded from the slave's
// held request in the cycle before it acts, so a read and a write that act at
// the same edge see the registers as they were before it.
module ldpc_register_file #(
  parameter int ENGINES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               write_request,
  input  logic [7:0]         write_address,
  input  logic [31:0]        write_data,
  input  logic [3:0]         write_strobe,
  output logic               write_error,
  input  logic [7:0]         read_address,
  output logic [31:0]        read_data,
  output logic               read_error,

  output logic [ENGINES-1:0] engine_enable,
  output logic [7:0]         iteration_limit,
  output logic [2:0]         first_threshold,
  output logic [111:0]       threshold_table,

  input  logic [31:0]        frames_decoded,
  input  logic [31:0]        frames_failed,
  output logic               clear_decoded,
  output logic               clear_failed,

  input  logic               event_done,
  input  logic               event_failed,
  output logic               irq
);

  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;

  localparam logic [7:0] ADDRESS_ID              = 8'h00;
  localparam logic [7:0] ADDRESS_ENGINE_ENABLE   = 8'h04;
  localparam logic [7:0] ADDRESS_ITERATION_LIMIT = 8'h08;
  localparam logic [7:0] ADDRESS_FIRST_THRESHOLD = 8'h0C;
  localparam logic [7:0] ADDRESS_THRESHOLD       = 8'h10;
  localparam logic [7:0] ADDRESS_COMMIT          = 8'h30;
  localparam logic [7:0] ADDRESS_IRQ_STATUS      = 8'h34;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE      = 8'h38;
  localparam logic [7:0] ADDRESS_FRAMES_DECODED  = 8'h3C;
  localparam logic [7:0] ADDRESS_FRAMES_FAILED   = 8'h40;

  // reset table: entry 0 is limit 32 with threshold 3, the rest 2047 with 4
  localparam logic [13:0] ENTRY0_RESET = {3'd3, 11'd32};
  localparam logic [13:0] ENTRY_RESET  = {3'd4, 11'd2047};

  logic               write_ok;
  logic               write_engine_enable;
  logic               write_iteration_limit;
  logic               write_first_threshold;
  logic [7:0]         write_threshold;
  logic               write_commit;
  logic               write_irq_status;
  logic               write_irq_enable;
  logic [7:0]         read_threshold;
  logic [13:0]        threshold_entry [8];

  logic [7:0]         staged_iteration_limit;
  logic [2:0]         staged_first_threshold;
  logic [13:0]        staged_entry [8];
  logic [1:0]         irq_status;
  logic [1:0]         irq_enable;

  logic               engine_enable_clk;
  logic               staged_limit_clk;
  logic               staged_first_clk;
  logic               commit_clk;

  function automatic logic known_address(input logic [7:0] address);
    known_address = address[1:0] == 2'b00 && address <= ADDRESS_FRAMES_FAILED;
  endfunction

  // write decode
  assign write_error = ~known_address(write_address) | (write_strobe != 4'hF);
  assign write_ok    = write_request & ~write_error;

  assign write_engine_enable   = write_ok & (write_address == ADDRESS_ENGINE_ENABLE);
  assign write_iteration_limit = write_ok & (write_address == ADDRESS_ITERATION_LIMIT);
  assign write_first_threshold = write_ok & (write_address == ADDRESS_FIRST_THRESHOLD);
  assign write_commit          = write_ok & (write_address == ADDRESS_COMMIT) & write_data[0];
  assign write_irq_status      = write_ok & (write_address == ADDRESS_IRQ_STATUS);
  assign write_irq_enable      = write_ok & (write_address == ADDRESS_IRQ_ENABLE);

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      write_threshold[entry] = write_ok & (write_address == ADDRESS_THRESHOLD + 8'(4 * entry));
      read_threshold[entry]  = read_address == ADDRESS_THRESHOLD + 8'(4 * entry);
    end
  end

  // ENGINE_ENABLE
  ldpc_clock_gate u_engine_enable_gate (
    .clk         (clk),
    .enable      (~rst_n | write_engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_enable_clk)
  );

  always_ff @(posedge engine_enable_clk) begin
    if (!rst_n) begin
      engine_enable <= '1;
    end else begin
      engine_enable <= write_data[ENGINES-1:0];
    end
  end

  // staged set
  ldpc_clock_gate u_staged_limit_gate (
    .clk         (clk),
    .enable      (~rst_n | write_iteration_limit),
    .test_enable (scan_en),
    .gated_clk   (staged_limit_clk)
  );

  always_ff @(posedge staged_limit_clk) begin
    if (!rst_n) begin
      staged_iteration_limit <= 8'd8;
    end else begin
      staged_iteration_limit <= write_data[7:0];
    end
  end

  ldpc_clock_gate u_staged_first_gate (
    .clk         (clk),
    .enable      (~rst_n | write_first_threshold),
    .test_enable (scan_en),
    .gated_clk   (staged_first_clk)
  );

  always_ff @(posedge staged_first_clk) begin
    if (!rst_n) begin
      staged_first_threshold <= 3'd4;
    end else begin
      staged_first_threshold <= write_data[2:0];
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_clk;
    logic [13:0] staged;

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | write_threshold[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        staged <= (entry == 0) ? ENTRY0_RESET : ENTRY_RESET;
      end else begin
        staged <= {write_data[18:16], write_data[10:0]};
      end
    end

    assign staged_entry[entry] = staged;
  end

  // committed set
  ldpc_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (~rst_n | write_commit),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!rst_n) begin
      iteration_limit <= 8'd8;
      first_threshold <= 3'd4;
      threshold_entry[0] <= ENTRY0_RESET;
      for (int entry = 1; entry < 8; entry++) begin
        threshold_entry[entry] <= ENTRY_RESET;
      end
    end else begin
      iteration_limit <= staged_iteration_limit;
      first_threshold <= staged_first_threshold;
      for (int entry = 0; entry < 8; entry++) begin
        threshold_entry[entry] <= staged_entry[entry];
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      threshold_table[14 * entry +: 14] = threshold_entry[entry];
    end
  end

  // counter clear requests, decoded from the held write
  assign clear_decoded = write_ok & (write_address == ADDRESS_FRAMES_DECODED);
  assign clear_failed  = write_ok & (write_address == ADDRESS_FRAMES_FAILED);

  // Interrupt. A frame-end event and a write-one-to-clear of the same bit in
  // one cycle leave the bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~({2{write_irq_status}} & write_data[1:0])) | {event_failed, event_done};
      if (write_irq_enable) begin
        irq_enable <= write_data[1:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // read mux
  always_comb begin
    read_error = ~known_address(read_address);
    read_data  = '0;
    case (read_address)
      ADDRESS_ID:              read_data = ID_VALUE;
      ADDRESS_ENGINE_ENABLE:   read_data[ENGINES-1:0] = engine_enable;
      ADDRESS_ITERATION_LIMIT: read_data[7:0] = staged_iteration_limit;
      ADDRESS_FIRST_THRESHOLD: read_data[2:0] = staged_first_threshold;
      ADDRESS_IRQ_STATUS:      read_data[1:0] = irq_status;
      ADDRESS_IRQ_ENABLE:      read_data[1:0] = irq_enable;
      ADDRESS_FRAMES_DECODED:  read_data = frames_decoded;
      ADDRESS_FRAMES_FAILED:   read_data = frames_failed;
      default:                 read_data = '0;
    endcase
    for (int entry = 0; entry < 8; entry++) begin
      if (read_threshold[entry]) begin
        read_data[18:16] = staged_entry[entry][13:11];
        read_data[10:0]  = staged_entry[entry][10:0];
      end
    end
  end

endmodule
