name,figure,value
floralarch_fpu,bench_cycles,3400
floralarch_fpu,bench_error_to_replay_cycles,23
floralarch_fpu,bench_issue_to_result_cycles,8
floralarch_fpu,bench_ops_per_cycle,1
floralarch_fpu,cell_area_um2,8159.83
floralarch_fpu,core_area_um2,14020
floralarch_fpu,die_area_um2,14653.4
floralarch_fpu,excepted_endpoints,0
floralarch_fpu,exceptions,1
floralarch_fpu,hold_slack_ns,0.009149
floralarch_fpu,period_ns,1.176
floralarch_fpu,power_mw,46.4108
floralarch_fpu,setup_slack_ns,0.007151
floralarch_fpu,synth_cells,42523
floralarch_fpu,timed_endpoints,40429
floralarch_fpu,wire_length_um,341288
floralarch_fpu_1ghz,bench_cycles,3400
floralarch_fpu_1ghz,bench_error_to_replay_cycles,24
floralarch_fpu_1ghz,bench_issue_to_result_cycles,8
floralarch_fpu_1ghz,bench_ops_per_cycle,1
floralarch_fpu_1ghz,cell_area_um2,8340.77
floralarch_fpu_1ghz,core_area_um2,14020
floralarch_fpu_1ghz,die_area_um2,14653.4
floralarch_fpu_1ghz,excepted_endpoints,0
floralarch_fpu_1ghz,exceptions,1
floralarch_fpu_1ghz,hold_slack_ns,0.0101
floralarch_fpu_1ghz,period_ns,1
floralarch_fpu_1ghz,power_mw,54.8075
floralarch_fpu_1ghz,setup_slack_ns,0.061832
floralarch_fpu_1ghz,synth_cells,43293
floralarch_fpu_1ghz,timed_endpoints,41144
floralarch_fpu_1ghz,wire_length_um,345410
floralarch_fpu_1ghz_compact,bench_cycles,3400
floralarch_fpu_1ghz_compact,bench_error_to_replay_cycles,24
floralarch_fpu_1ghz_compact,bench_issue_to_result_cycles,8
floralarch_fpu_1ghz_compact,bench_ops_per_cycle,1
floralarch_fpu_1ghz_compact,cell_area_um2,8381.74
floralarch_fpu_1ghz_compact,core_area_um2,12564.1
floralarch_fpu_1ghz_compact,die_area_um2,13164.2
floralarch_fpu_1ghz_compact,excepted_endpoints,0
floralarch_fpu_1ghz_compact,exceptions,1
floralarch_fpu_1ghz_compact,hold_slack_ns,0.009249
floralarch_fpu_1ghz_compact,period_ns,1
floralarch_fpu_1ghz_compact,power_mw,36.725
floralarch_fpu_1ghz_compact,setup_slack_ns,0.01914
floralarch_fpu_1ghz_compact,synth_cells,43429
floralarch_fpu_1ghz_compact,timed_endpoints,41293
floralarch_fpu_1ghz_compact,wire_length_um,341179
floralarch_fpu_1ghz_lp,bench_cycles,3400
floralarch_fpu_1ghz_lp,bench_error_to_replay_cycles,24
floralarch_fpu_1ghz_lp,bench_issue_to_result_cycles,8
floralarch_fpu_1ghz_lp,bench_ops_per_cycle,1
floralarch_fpu_1ghz_lp,cell_area_um2,8223.72
floralarch_fpu_1ghz_lp,core_area_um2,14020
floralarch_fpu_1ghz_lp,die_area_um2,14653.4
floralarch_fpu_1ghz_lp,excepted_endpoints,0
floralarch_fpu_1ghz_lp,exceptions,1
floralarch_fpu_1ghz_lp,hold_slack_ns,0.008693
floralarch_fpu_1ghz_lp,period_ns,1
floralarch_fpu_1ghz_lp,power_mw,36.8575
floralarch_fpu_1ghz_lp,setup_slack_ns,0.03616
floralarch_fpu_1ghz_lp,synth_cells,43179
floralarch_fpu_1ghz_lp,timed_endpoints,41168
floralarch_fpu_1ghz_lp,wire_length_um,341711
floralarch_fpu_1ghz_lp_metal_eco,bench_cycles,3400
floralarch_fpu_1ghz_lp_metal_eco,bench_error_to_replay_cycles,24
floralarch_fpu_1ghz_lp_metal_eco,bench_issue_to_result_cycles,8
floralarch_fpu_1ghz_lp_metal_eco,bench_ops_per_cycle,1
floralarch_fpu_1ghz_lp_metal_eco,cell_area_um2,8360.76
floralarch_fpu_1ghz_lp_metal_eco,core_area_um2,14020
floralarch_fpu_1ghz_lp_metal_eco,die_area_um2,14653.4
floralarch_fpu_1ghz_lp_metal_eco,excepted_endpoints,0
floralarch_fpu_1ghz_lp_metal_eco,exceptions,1
floralarch_fpu_1ghz_lp_metal_eco,hold_slack_ns,0.007646
floralarch_fpu_1ghz_lp_metal_eco,period_ns,1
floralarch_fpu_1ghz_lp_metal_eco,power_mw,37.013
floralarch_fpu_1ghz_lp_metal_eco,setup_slack_ns,0.03447
floralarch_fpu_1ghz_lp_metal_eco,synth_cells,43340
floralarch_fpu_1ghz_lp_metal_eco,timed_endpoints,41269
floralarch_fpu_1ghz_lp_metal_eco,wire_length_um,344846
floralarch_fpu_1ghz_lp_spares,bench_cycles,3400
floralarch_fpu_1ghz_lp_spares,bench_error_to_replay_cycles,24
floralarch_fpu_1ghz_lp_spares,bench_issue_to_result_cycles,8
floralarch_fpu_1ghz_lp_spares,bench_ops_per_cycle,1
floralarch_fpu_1ghz_lp_spares,cell_area_um2,8360.76
floralarch_fpu_1ghz_lp_spares,core_area_um2,14020
floralarch_fpu_1ghz_lp_spares,die_area_um2,14653.4
floralarch_fpu_1ghz_lp_spares,excepted_endpoints,0
floralarch_fpu_1ghz_lp_spares,exceptions,1
floralarch_fpu_1ghz_lp_spares,hold_slack_ns,0.007647
floralarch_fpu_1ghz_lp_spares,period_ns,1
floralarch_fpu_1ghz_lp_spares,power_mw,37.007
floralarch_fpu_1ghz_lp_spares,setup_slack_ns,0.03604
floralarch_fpu_1ghz_lp_spares,synth_cells,43179
floralarch_fpu_1ghz_lp_spares,timed_endpoints,41267
floralarch_fpu_1ghz_lp_spares,wire_length_um,343808
floralarch_fpu_eco,bench_cycles,3400
floralarch_fpu_eco,bench_error_to_replay_cycles,24
floralarch_fpu_eco,bench_issue_to_result_cycles,8
floralarch_fpu_eco,bench_ops_per_cycle,1
floralarch_fpu_eco,cell_area_um2,8876.95
floralarch_fpu_eco,core_area_um2,14020
floralarch_fpu_eco,die_area_um2,14653.4
floralarch_fpu_eco,excepted_endpoints,0
floralarch_fpu_eco,exceptions,1
floralarch_fpu_eco,hold_slack_ns,0.004735
floralarch_fpu_eco,period_ns,1.176
floralarch_fpu_eco,power_mw,47.7019
floralarch_fpu_eco,setup_slack_ns,0.001654
floralarch_fpu_eco,synth_cells,42934
floralarch_fpu_eco,timed_endpoints,41144
floralarch_fpu_eco,wire_length_um,396762
floralarch_fpu_reset_eco,bench_cycles,3400
floralarch_fpu_reset_eco,bench_error_to_replay_cycles,23
floralarch_fpu_reset_eco,bench_issue_to_result_cycles,8
floralarch_fpu_reset_eco,bench_ops_per_cycle,1
floralarch_fpu_reset_eco,cell_area_um2,8181.93
floralarch_fpu_reset_eco,core_area_um2,14020
floralarch_fpu_reset_eco,die_area_um2,14653.4
floralarch_fpu_reset_eco,excepted_endpoints,0
floralarch_fpu_reset_eco,exceptions,1
floralarch_fpu_reset_eco,hold_slack_ns,0.009152
floralarch_fpu_reset_eco,period_ns,1.176
floralarch_fpu_reset_eco,power_mw,46.4508
floralarch_fpu_reset_eco,setup_slack_ns,0.013047
floralarch_fpu_reset_eco,synth_cells,42442
floralarch_fpu_reset_eco,timed_endpoints,40429
floralarch_fpu_reset_eco,wire_length_um,341973
