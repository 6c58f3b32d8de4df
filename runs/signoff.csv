name,figure,value
floralarch_fpu,bench_cycles,3400
floralarch_fpu,bench_error_to_replay_cycles,23
floralarch_fpu,bench_issue_to_result_cycles,8
floralarch_fpu,bench_ops_per_cycle,1
floralarch_fpu,cell_area_um2,7562.15
floralarch_fpu,core_area_um2,13918.3
floralarch_fpu,die_area_um2,14549.5
floralarch_fpu,excepted_endpoints,0
floralarch_fpu,exceptions,2
floralarch_fpu,hold_slack_ns,0.008264
floralarch_fpu,period_ns,1.176
floralarch_fpu,power_mw,45.428
floralarch_fpu,setup_slack_ns,0.061395
floralarch_fpu,synth_cells,42015
floralarch_fpu,timed_endpoints,32208
floralarch_fpu,wire_length_um,326450
