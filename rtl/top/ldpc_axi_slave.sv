// AXI4-Lite slave in front of the register file. Address, write data and read
// address are registered as they are taken, and the access runs one cycle
// later from those registers: a write when both AW and W are held, a read when
// AR is held. One write and one read are open at a time, and a channel takes
// its next request only after the response of the last one has been taken.
module ldpc_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic read_request;
  logic bvalid_next;
  logic rvalid_next;
  logic write_slverr;
  logic read_slverr;
  logic w_clk;
  logic r_clk;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  assign write_request = aw_held & w_held;
  assign read_request  = ar_held;

  // write channel state
  assign aw_held_next = ~write_request & (aw_held | aw_take);
  assign w_held_next  = ~write_request & (w_held | w_take);
  assign bvalid_next  = write_request | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      write_slverr <= 1'b0;
    end else begin
      aw_held      <= aw_held_next;
      w_held       <= w_held_next;
      if (write_request) begin
        write_slverr <= write_error;
      end
    end
  end

  // The readies clear one cycle before the rest, so that no transfer is
  // offered at the first edge where the slave is in reset. The response valid
  // clears at the first edge that samples the reset port low, since the AXI
  // protocol wants it low during reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !early_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
    end else begin
      s_axi_awready <= ~aw_held_next & ~bvalid_next;
      s_axi_wready  <= ~w_held_next & ~bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !early_rst_n || !port_rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= bvalid_next;
    end
  end

  // read channel state
  assign ar_held_next = ~read_request & (ar_held | ar_take);
  assign rvalid_next  = read_request | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held     <= 1'b0;
      read_slverr <= 1'b0;
    end else begin
      ar_held     <= ar_held_next;
      if (read_request) begin
        read_slverr <= read_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !early_rst_n) begin
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_arready <= ~ar_held_next & ~rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !early_rst_n || !port_rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_rvalid <= rvalid_next;
    end
  end

  assign s_axi_bresp = {write_slverr, 1'b0};
  assign s_axi_rresp = {read_slverr, 1'b0};

  // request registers
  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_address <= s_axi_awaddr;
    end
    if (ar_take) begin
      read_address <= s_axi_araddr;
    end
  end

  ldpc_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    write_data   <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  // read data
  ldpc_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (read_request),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    s_axi_rdata <= read_data;
  end

endmodule
