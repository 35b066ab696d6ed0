rtl/ldpc_code_pkg.sv
rtl/common/ldpc_clock_gate.sv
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
