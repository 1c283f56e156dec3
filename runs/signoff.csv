name,figure,value
dfe_chip,bench_build_end_ns,414865
dfe_chip,bench_build_start_ns,325905
dfe_chip,bench_coef_latency,13312
dfe_chip,bench_feedback_end_ns,587040
dfe_chip,bench_feedback_start_ns,548636
dfe_chip,bench_solve_cycles,31021
dfe_chip,cell_area_um2,1.32858e+06
dfe_chip,core_area_um2,3.86358e+06
dfe_chip,die_area_um2,7.3984e+06
dfe_chip,excepted_endpoints,8265
dfe_chip,exceptions,159
dfe_chip,hold_slack_ns,0.086729
dfe_chip,max_delays_ns,28
dfe_chip,period_ns,8.447
dfe_chip,power_mw,94.0472
dfe_chip,setup_slack_ns,0.985328
dfe_chip,synth_cells,54671
dfe_chip,timed_endpoints,104477
dfe_chip,wire_length_um,4.22758e+06
dfe_chip_eco1,bench_build_end_ns,414865
dfe_chip_eco1,bench_build_start_ns,325905
dfe_chip_eco1,bench_coef_latency,13312
dfe_chip_eco1,bench_feedback_end_ns,587040
dfe_chip_eco1,bench_feedback_start_ns,548636
dfe_chip_eco1,bench_solve_cycles,31021
dfe_chip_eco1,cell_area_um2,1.4199e+06
dfe_chip_eco1,core_area_um2,4.03395e+06
dfe_chip_eco1,die_area_um2,7.3984e+06
dfe_chip_eco1,excepted_endpoints,8743
dfe_chip_eco1,exceptions,159
dfe_chip_eco1,hold_slack_ns,0.1018
dfe_chip_eco1,max_delays_ns,28
dfe_chip_eco1,period_ns,8.447
dfe_chip_eco1,power_mw,131.754
dfe_chip_eco1,setup_slack_ns,1.05732
dfe_chip_eco1,synth_cells,64146
dfe_chip_eco1,timed_endpoints,110725
dfe_chip_eco1,wire_length_um,4.36707e+06
