// Committed configuration from the register file to the sixteen engines.
// The copy register takes the committed set at every clk edge and is never
// reset, so a core reset leaves it intact and an AXI reset reaches it one cycle
// later. One register per half of the band then carries the set to the eight
// engines of four neighbouring columns. Every bit moves through the same two
// stages, so an engine sees the new set two clk cycles after the committing
// axi_clk edge, all of it at once.
module ldpc_config_pipeline #(
  parameter int ENGINES       = 16,
  parameter int COLUMNS       = 8,
  parameter int GROUP_COLUMNS = 4
) (
  input  logic                         clk,

  input  logic [7:0]                   iteration_limit,
  input  logic [2:0]                   first_threshold,
  input  logic [111:0]                 threshold_table,
  input  logic [ENGINES-1:0]           engine_enable,

  output logic [ENGINES-1:0][7:0]      cfg_iteration_limit,
  output logic [ENGINES-1:0][2:0]      cfg_first_threshold,
  output logic [ENGINES-1:0][111:0]    cfg_threshold_table,
  output logic [ENGINES-1:0]           cfg_enable
);

  localparam int GROUPS = COLUMNS / GROUP_COLUMNS;

  // engine k stands in column k mod COLUMNS
  function automatic int group_of(input int engine);
    group_of = (engine % COLUMNS) / GROUP_COLUMNS;
  endfunction

  logic [7:0]                          copy_iteration_limit;
  logic [2:0]                          copy_first_threshold;
  logic [111:0]                        copy_threshold_table;
  logic [ENGINES-1:0]                  copy_engine_enable;

  logic [GROUPS-1:0][7:0]              group_iteration_limit;
  logic [GROUPS-1:0][2:0]              group_first_threshold;
  logic [GROUPS-1:0][111:0]            group_threshold_table;
  logic [ENGINES-1:0]                  group_engine_enable;

  // The committed set is held for at least one axi_clk cycle, two clk cycles,
  // so this copy is a plain synchronous path and needs no synchronizer.
  always_ff @(posedge clk) begin
    copy_iteration_limit <= iteration_limit;
    copy_first_threshold <= first_threshold;
    copy_threshold_table <= threshold_table;
    copy_engine_enable   <= engine_enable;
  end

  // fan-out along the band
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_iteration_limit[group] <= copy_iteration_limit;
      group_first_threshold[group] <= copy_first_threshold;
      group_threshold_table[group] <= copy_threshold_table;
    end
    group_engine_enable <= copy_engine_enable;
  end

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      cfg_iteration_limit[engine] = group_iteration_limit[group_of(engine)];
      cfg_first_threshold[engine] = group_first_threshold[group_of(engine)];
      cfg_threshold_table[engine] = group_threshold_table[group_of(engine)];
      cfg_enable[engine]          = group_engine_enable[engine];
    end
  end

endmodule
