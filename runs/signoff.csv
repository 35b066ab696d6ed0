name,figure,value
ldpc_engine,bench_frame_cycles,288
ldpc_engine,bench_idle_from_ns,168
ldpc_engine,bench_idle_to_ns,3695
ldpc_engine,bench_workload_from_ns,1145
ldpc_engine,bench_workload_to_ns,2838
ldpc_engine,cell_area_um2,4588.73
ldpc_engine,core_area_um2,8595.9
ldpc_engine,die_area_um2,8804.45
ldpc_engine,excepted_endpoints,0
ldpc_engine,exceptions,2
ldpc_engine,hold_slack_ns,0.011025
ldpc_engine,period_ns,1.176
ldpc_engine,power_mw,8.55603
ldpc_engine,setup_slack_ns,0.05569
ldpc_engine,synth_cells,29617
ldpc_engine,timed_endpoints,14464
ldpc_engine,wire_length_um,238860
ldpc_top,bench_frame_cycles,288
ldpc_top,bench_idle_from_ns,168
ldpc_top,bench_idle_to_ns,3695
ldpc_top,bench_workload_from_ns,1145
ldpc_top,bench_workload_to_ns,2838
ldpc_top,cell_area_um2,9385.03
ldpc_top,core_area_um2,221657
ldpc_top,die_area_um2,222017
ldpc_top,excepted_endpoints,0
ldpc_top,exceptions,2
ldpc_top,hold_slack_ns,0.009673
ldpc_top,period_ns,1.176
ldpc_top,power_mw,552.004
ldpc_top,setup_slack_ns,0.011985
ldpc_top,synth_cells,28850
ldpc_top,timed_endpoints,82054
ldpc_top,wire_length_um,1.44045e+06
