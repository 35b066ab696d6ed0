{
  "top": "ldpc_engine",
  "files": [
    "rtl/ldpc_code_pkg.sv",
    "rtl/common/ldpc_clock_gate.sv",
    "rtl/engine/ldpc_engine_rotator.sv",
    "rtl/engine/ldpc_engine_schedule.sv",
    "rtl/engine/ldpc_engine_bank.sv",
    "rtl/engine/ldpc_engine_aligner.sv",
    "rtl/engine/ldpc_engine_bypass.sv",
    "rtl/engine/ldpc_engine_lanes.sv",
    "rtl/engine/ldpc_engine_update.sv",
    "rtl/engine/ldpc_engine_read_register.sv",
    "rtl/engine/ldpc_engine_head_register.sv",
    "rtl/engine/ldpc_engine_writeback.sv",
    "rtl/engine/ldpc_engine_threshold.sv",
    "rtl/engine/ldpc_engine_config.sv",
    "rtl/engine/ldpc_engine_egress.sv",
    "rtl/engine/ldpc_engine_sequencer.sv",
    "rtl/engine/ldpc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ldpc_top_tb",
    "instance": "dut.g_channel[0].u_engine",
    "files": [
      "rtl/memory/ldpc_frame_ram.sv",
      "rtl/top/ldpc_reset_tree.sv",
      "rtl/top/ldpc_ingress_buffer.sv",
      "rtl/top/ldpc_egress_buffer.sv",
      "rtl/top/ldpc_axi_slave.sv",
      "rtl/top/ldpc_register_file.sv",
      "rtl/top/ldpc_frame_counters.sv",
      "rtl/top/ldpc_config_pipeline.sv",
      "rtl/top/ldpc_top.sv",
      "tb/*.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=single",
      "+test=failing",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=all_frames",
      "+test=axi",
      "+test=commit",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "mk/layout.mk", "sdc": ["constraints/ldpc_engine.func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
