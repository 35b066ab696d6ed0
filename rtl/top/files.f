rtl/ldpc_code_pkg.sv
rtl/common/ldpc_clock_gate.sv
rtl/memory/ldpc_frame_ram.sv
rtl/engine/ldpc_engine_rotator.sv
rtl/engine/ldpc_engine_schedule.sv
rtl/engine/ldpc_engine_bank.sv
rtl/engine/ldpc_engine_aligner.sv
rtl/engine/ldpc_engine_bypass.sv
rtl/engine/ldpc_engine_lanes.sv
rtl/engine/ldpc_engine_update.sv
rtl/engine/ldpc_engine_read_register.sv
rtl/engine/ldpc_engine_head_register.sv
rtl/engine/ldpc_engine_writeback.sv
rtl/engine/ldpc_engine_threshold.sv
rtl/engine/ldpc_engine_config.sv
rtl/engine/ldpc_engine_egress.sv
rtl/engine/ldpc_engine_sequencer.sv
rtl/engine/ldpc_engine.sv
rtl/top/ldpc_reset_tree.sv
rtl/top/ldpc_ingress_buffer.sv
rtl/top/ldpc_egress_buffer.sv
rtl/top/ldpc_axi_slave.sv
rtl/top/ldpc_register_file.sv
rtl/top/ldpc_frame_counters.sv
rtl/top/ldpc_config_pipeline.sv
rtl/top/ldpc_top.sv
