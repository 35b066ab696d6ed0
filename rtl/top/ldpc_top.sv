// Capraia-LDPC decoder array: sixteen engines with their frame SRAMs and stream
// buffers, the AXI4-Lite register file, the configuration pipeline and the
// reset trees. Each channel's buffers and SRAMs run on a branch clock gate that
// opens during reset, while a buffer holds a beat, while ingress is valid and
// while the engine is busy. The engines take the free clk and gate themselves.
module ldpc_top (
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,

  input  logic [15:0]   ing_valid,
  output logic [15:0]   ing_ready,
  input  logic [2047:0] ing_data,

  output logic [15:0]   egr_valid,
  input  logic [15:0]   egr_ready,
  output logic [2047:0] egr_data,
  output logic [15:0]   egr_last,
  output logic [143:0]  egr_status,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [7:0]    s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [7:0]    s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  output logic          irq,

  input  logic          scan_en,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  localparam int ENGINES = 16;

  logic [ENGINES:0]          core_reset_n;
  logic [ENGINES:0]          core_early_reset_n;
  logic [0:0]                axi_reset_n;
  logic [0:0]                axi_early_reset_n;

  logic                      write_request;
  logic [7:0]                write_address;
  logic [31:0]               write_data;
  logic [3:0]                write_strobe;
  logic                      write_error;
  logic [7:0]                read_address;
  logic [31:0]               read_data;
  logic                      read_error;

  logic [ENGINES-1:0]        engine_enable;
  logic [7:0]                iteration_limit;
  logic [2:0]                first_threshold;
  logic [111:0]              threshold_table;

  logic [ENGINES-1:0][7:0]   cfg_iteration_limit;
  logic [ENGINES-1:0][2:0]   cfg_first_threshold;
  logic [ENGINES-1:0][111:0] cfg_threshold_table;
  logic [ENGINES-1:0]        cfg_enable;

  logic [ENGINES-1:0]        sts_frame_done;
  logic [ENGINES-1:0]        sts_frame_failed;
  logic [31:0]               frames_decoded;
  logic [31:0]               frames_failed;
  logic                      clear_decoded;
  logic                      clear_failed;
  logic                      event_done;
  logic                      event_failed;

  // reset trees
  //
  // Leaf k serves channel k and leaf 16 the frame counters. Channel k stands
  // in column k mod 8, and each group register serves the four columns of one
  // half of the band. With rst_n sampled low at edge n the logic is in reset
  // from edge n+3, and ing_ready and egr_valid are already low at that edge.
  // With rst_n sampled high at edge m, ing_ready rises after edge m+3, so the
  // first beat can be taken at edge m+4. The AXI readies follow axi_rst_n by
  // the same numbers of axi_clk edges, while s_axi_bvalid and s_axi_rvalid
  // are low from edge n+1, as the AXI protocol wants them low in reset. A
  // reset of one cycle at the port reaches every reset flop of the top, so
  // the minimum lengths of 8 clk and 4 axi_clk cycles leave margin for the
  // engine's own reset.
  ldpc_reset_tree #(
    .CHANNELS      (ENGINES),
    .COLUMNS       (8),
    .GROUP_COLUMNS (4)
  ) u_core_reset (
    .clk           (clk),
    .reset_n       (rst_n),
    .leaf_reset_n  (core_reset_n),
    .early_reset_n (core_early_reset_n)
  );

  ldpc_reset_tree #(
    .CHANNELS      (0),
    .COLUMNS       (1),
    .GROUP_COLUMNS (1)
  ) u_axi_reset (
    .clk           (axi_clk),
    .reset_n       (axi_rst_n),
    .leaf_reset_n  (axi_reset_n),
    .early_reset_n (axi_early_reset_n)
  );

  // AXI4-Lite registers
  ldpc_axi_slave u_axi_slave (
    .clk           (axi_clk),
    .rst_n         (axi_reset_n),
    .early_rst_n   (axi_early_reset_n),
    .port_rst_n    (axi_rst_n),
    .scan_en       (scan_en),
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
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  ldpc_register_file #(
    .ENGINES (ENGINES)
  ) u_register_file (
    .clk             (axi_clk),
    .rst_n           (axi_reset_n),
    .scan_en         (scan_en),
    .write_request   (write_request),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .write_error     (write_error),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_error      (read_error),
    .engine_enable   (engine_enable),
    .iteration_limit (iteration_limit),
    .first_threshold (first_threshold),
    .threshold_table (threshold_table),
    .frames_decoded  (frames_decoded),
    .frames_failed   (frames_failed),
    .clear_decoded   (clear_decoded),
    .clear_failed    (clear_failed),
    .event_done      (event_done),
    .event_failed    (event_failed),
    .irq             (irq)
  );

  // frame counters
  ldpc_frame_counters #(
    .ENGINES (ENGINES)
  ) u_frame_counters (
    .clk            (clk),
    .rst_n          (core_reset_n[ENGINES]),
    .scan_en        (scan_en),
    .frame_done     (sts_frame_done),
    .frame_failed   (sts_frame_failed),
    .clear_decoded  (clear_decoded),
    .clear_failed   (clear_failed),
    .frames_decoded (frames_decoded),
    .frames_failed  (frames_failed),
    .event_done     (event_done),
    .event_failed   (event_failed)
  );

  // configuration
  ldpc_config_pipeline #(
    .ENGINES       (ENGINES),
    .COLUMNS       (8),
    .GROUP_COLUMNS (4)
  ) u_config_pipeline (
    .clk                 (clk),
    .iteration_limit     (iteration_limit),
    .first_threshold     (first_threshold),
    .threshold_table     (threshold_table),
    .engine_enable       (engine_enable),
    .cfg_iteration_limit (cfg_iteration_limit),
    .cfg_first_threshold (cfg_first_threshold),
    .cfg_threshold_table (cfg_threshold_table),
    .cfg_enable          (cfg_enable)
  );

  // scan chain 16 is stitched through the register file after synthesis
  assign scan_out[ENGINES] = 1'b0;

  // channels
  for (genvar k = 0; k < ENGINES; k++) begin : g_channel
    logic         branch_enable;
    logic         branch_clk;
    logic         reset_released;
    logic         sts_busy;

    logic         engine_ing_valid;
    logic         engine_ing_ready;
    logic [127:0] engine_ing_data;
    logic         engine_egr_valid;
    logic         engine_egr_ready;
    logic [127:0] engine_egr_data;
    logic         engine_egr_last;
    logic [8:0]   engine_egr_status;
    logic [137:0] egress_beat;

    logic [6:0]   mem_raddr;
    logic         mem_ren;
    logic [255:0] mem_rdata;
    logic [6:0]   mem_waddr;
    logic         mem_wen;
    logic [127:0] mem_wdata;
    logic         mem_wch;

    // Branch clock. The gate opens a cycle before the leaf reset for the
    // buffers' handshake registers, and stays open a cycle after it, because
    // the ready registers leave their reset value only at that edge.
    always_ff @(posedge clk) begin
      reset_released <= core_reset_n[k];
    end

    assign branch_enable = ~core_early_reset_n[k] | ~core_reset_n[k] | ~reset_released | engine_ing_valid
                           | egr_valid[k] | ing_valid[k] | sts_busy;

    ldpc_clock_gate u_branch_gate (
      .clk         (clk),
      .enable      (branch_enable),
      .test_enable (scan_en),
      .gated_clk   (branch_clk)
    );

    // stream buffers
    ldpc_ingress_buffer #(
      .WIDTH (128)
    ) u_ingress (
      .clk         (branch_clk),
      .rst_n       (core_reset_n[k]),
      .early_rst_n (core_early_reset_n[k]),
      .scan_en     (scan_en),
      .in_valid    (ing_valid[k]),
      .in_ready    (ing_ready[k]),
      .in_data     (ing_data[128 * k +: 128]),
      .out_valid   (engine_ing_valid),
      .out_ready   (engine_ing_ready),
      .out_data    (engine_ing_data)
    );

    ldpc_egress_buffer #(
      .WIDTH (138)
    ) u_egress (
      .clk         (branch_clk),
      .rst_n       (core_reset_n[k]),
      .early_rst_n (core_early_reset_n[k]),
      .scan_en     (scan_en),
      .in_valid    (engine_egr_valid),
      .in_ready    (engine_egr_ready),
      .in_data     ({engine_egr_status, engine_egr_last, engine_egr_data}),
      .out_valid   (egr_valid[k]),
      .out_ready   (egr_ready[k]),
      .out_data    (egress_beat)
    );

    assign egr_data[128 * k +: 128] = egress_beat[127:0];
    assign egr_last[k]              = egress_beat[128];
    assign egr_status[9 * k +: 9]   = egress_beat[137:129];

    // engine
    ldpc_engine u_engine (
      .clk                 (clk),
      .rst_n               (core_reset_n[k]),
      .scan_en             (scan_en),
      .scan_in             (scan_in[k]),
      .scan_out            (scan_out[k]),
      .ing_valid           (engine_ing_valid),
      .ing_ready           (engine_ing_ready),
      .ing_data            (engine_ing_data),
      .egr_valid           (engine_egr_valid),
      .egr_ready           (engine_egr_ready),
      .egr_data            (engine_egr_data),
      .egr_last            (engine_egr_last),
      .egr_status          (engine_egr_status),
      .mem_raddr           (mem_raddr),
      .mem_ren             (mem_ren),
      .mem_rdata           (mem_rdata),
      .mem_waddr           (mem_waddr),
      .mem_wen             (mem_wen),
      .mem_wdata           (mem_wdata),
      .mem_wch             (mem_wch),
      .cfg_enable          (cfg_enable[k]),
      .cfg_iteration_limit (cfg_iteration_limit[k]),
      .cfg_first_threshold (cfg_first_threshold[k]),
      .cfg_threshold_table (cfg_threshold_table[k]),
      .sts_busy            (sts_busy),
      .sts_frame_done      (sts_frame_done[k]),
      .sts_frame_failed    (sts_frame_failed[k])
    );

    // frame SRAMs, one per column of the group
    ldpc_frame_ram u_ram0 (
      .clk             (branch_clk),
      .read_enable     (mem_ren),
      .read_address    (mem_raddr),
      .read_data       (mem_rdata[63:0]),
      .write_enable    (mem_wen),
      .write_address   (mem_waddr),
      .write_decisions (mem_wdata[31:0]),
      .write_channel   (mem_wch)
    );

    ldpc_frame_ram u_ram1 (
      .clk             (branch_clk),
      .read_enable     (mem_ren),
      .read_address    (mem_raddr),
      .read_data       (mem_rdata[127:64]),
      .write_enable    (mem_wen),
      .write_address   (mem_waddr),
      .write_decisions (mem_wdata[63:32]),
      .write_channel   (mem_wch)
    );

    ldpc_frame_ram u_ram2 (
      .clk             (branch_clk),
      .read_enable     (mem_ren),
      .read_address    (mem_raddr),
      .read_data       (mem_rdata[191:128]),
      .write_enable    (mem_wen),
      .write_address   (mem_waddr),
      .write_decisions (mem_wdata[95:64]),
      .write_channel   (mem_wch)
    );

    ldpc_frame_ram u_ram3 (
      .clk             (branch_clk),
      .read_enable     (mem_ren),
      .read_address    (mem_raddr),
      .read_data       (mem_rdata[255:192]),
      .write_enable    (mem_wen),
      .write_address   (mem_waddr),
      .write_decisions (mem_wdata[127:96]),
      .write_channel   (mem_wch)
    );
  end

endmodule
