name,figure,value
spc,bench_full_end_ns,749497
spc,bench_full_start_ns,625173
spc,bench_idle_end_ns,771497
spc,bench_idle_start_ns,751497
spc,bench_latency_cycles,757
spc,bench_solution_capacity_cycles,874
spc,bench_solution_interval_cycles,1150
spc,bench_solution_interval_max_cycles,1152
spc,cell_area_um2,1.2203e+06
spc,core_area_um2,3.17809e+06
spc,die_area_um2,6.27502e+06
spc,excepted_endpoints,4881
spc,exceptions,36
spc,hold_slack_ns,0.046808
spc,max_delays_ns,83.392
spc,multicycles,-1
spc,period_ns,8.696
spc,power_mw,11.8055
spc,setup_slack_ns,0
spc,synth_cells,47832
spc,timed_endpoints,40717
spc,wire_length_um,5.42925e+06
spc_eco1,bench_full_end_ns,749497
spc_eco1,bench_full_start_ns,625173
spc_eco1,bench_idle_end_ns,771497
spc_eco1,bench_idle_start_ns,751497
spc_eco1,bench_latency_cycles,757
spc_eco1,bench_solution_capacity_cycles,874
spc_eco1,bench_solution_interval_cycles,1150
spc_eco1,bench_solution_interval_max_cycles,1152
spc_eco1,cell_area_um2,1.21815e+06
spc_eco1,core_area_um2,3.17809e+06
spc_eco1,die_area_um2,6.27502e+06
spc_eco1,excepted_endpoints,4869
spc_eco1,exceptions,34
spc_eco1,hold_slack_ns,0.032061
spc_eco1,max_delays_ns,26
spc_eco1,multicycles,-1
spc_eco1,period_ns,8.696
spc_eco1,power_mw,14.4253
spc_eco1,setup_slack_ns,0
spc_eco1,synth_cells,48443
spc_eco1,timed_endpoints,40104
spc_eco1,wire_length_um,5.16308e+06
spc_eco2,bench_full_end_ns,749497
spc_eco2,bench_full_start_ns,625173
spc_eco2,bench_idle_end_ns,771497
spc_eco2,bench_idle_start_ns,751497
spc_eco2,bench_latency_cycles,757
spc_eco2,bench_solution_capacity_cycles,874
spc_eco2,bench_solution_interval_cycles,1150
spc_eco2,bench_solution_interval_max_cycles,1152
spc_eco2,cell_area_um2,1.21815e+06
spc_eco2,core_area_um2,3.17809e+06
spc_eco2,die_area_um2,6.27502e+06
spc_eco2,excepted_endpoints,4869
spc_eco2,exceptions,34
spc_eco2,hold_slack_ns,0.032061
spc_eco2,max_delays_ns,26
spc_eco2,multicycles,-1
spc_eco2,period_ns,8.696
spc_eco2,power_mw,14.452
spc_eco2,setup_slack_ns,0
spc_eco2,synth_cells,48443
spc_eco2,timed_endpoints,40104
spc_eco2,wire_length_um,5.16308e+06
spc_fast,bench_full_end_ns,737583
spc_fast,bench_full_start_ns,623173
spc_fast,bench_idle_end_ns,759583
spc_fast,bench_idle_start_ns,739583
spc_fast,bench_latency_cycles,758
spc_fast,bench_solution_capacity_cycles,874
spc_fast,bench_solution_interval_cycles,1150
spc_fast,bench_solution_interval_max_cycles,1152
spc_fast,cell_area_um2,1.2203e+06
spc_fast,core_area_um2,3.17809e+06
spc_fast,die_area_um2,6.27502e+06
spc_fast,excepted_endpoints,4881
spc_fast,exceptions,36
spc_fast,hold_slack_ns,0.046808
spc_fast,max_delays_ns,56
spc_fast,multicycles,-1
spc_fast,period_ns,8
spc_fast,power_mw,12.5538
spc_fast,setup_slack_ns,0
spc_fast,synth_cells,47832
spc_fast,timed_endpoints,40717
spc_fast,wire_length_um,5.42925e+06
