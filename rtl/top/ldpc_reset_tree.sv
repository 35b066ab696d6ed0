// Pipelined synchronous reset: port register, group registers, one register per leaf
module ldpc_reset_tree #(
  parameter int CHANNELS      = 16,
  parameter int COLUMNS       = 8,
  parameter int GROUP_COLUMNS = 4
) (
  input  logic              clk,
  input  logic              reset_n,
  output logic [CHANNELS:0] leaf_reset_n,
  output logic [CHANNELS:0] early_reset_n
);

  // Channel k stands in column k mod COLUMNS, and a group serves GROUP_COLUMNS
  // neighbouring columns of both rows. The last leaf serves the logic at the
  // west end and has a group register of its own.
  localparam int CHANNEL_GROUPS = (CHANNELS > 0) ? COLUMNS / GROUP_COLUMNS : 0;
  localparam int GROUPS         = CHANNEL_GROUPS + 1;

  function automatic int group_of(input int leaf);
    group_of = (leaf < CHANNELS) ? (leaf % COLUMNS) / GROUP_COLUMNS : CHANNEL_GROUPS;
  endfunction

  logic              port_reset_n;
  logic [GROUPS-1:0] group_reset_n;

  // Three plain stages carry a reset level of any length, a single cycle
  // included. The stages take no reset of their own.
  always_ff @(posedge clk) begin
    port_reset_n <= reset_n;
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_reset_n[group] <= port_reset_n;
    end
  end

  always_ff @(posedge clk) begin
    for (int leaf = 0; leaf <= CHANNELS; leaf++) begin
      leaf_reset_n[leaf] <= group_reset_n[group_of(leaf)];
    end
  end

  // The group stage tells a leaf's port registers one cycle ahead that the
  // leaf will be in reset.
  always_comb begin
    for (int leaf = 0; leaf <= CHANNELS; leaf++) begin
      early_reset_n[leaf] = group_reset_n[group_of(leaf)];
    end
  end

endmodule
