name,figure,value
rcu-base,bench_bmov_bsync_latency,6
rcu-base,bench_closed_groups_per_cycle,1.4723
rcu-base,bench_closed_results_per_cycle,1.9848
rcu-base,bench_cycles,4853
rcu-base,bench_exit_cascade_latency,6
rcu-base,bench_exit_cascade_latency_depth1,6
rcu-base,bench_exit_cascade_latency_depth2,6
rcu-base,bench_exit_cascade_latency_depth3,6
rcu-base,bench_exit_cascade_latency_depth4,15
rcu-base,bench_groups_per_cycle,2
rcu-base,bench_mass_reconvergence_latency,6
rcu-base,bench_result_to_issue_max,6
rcu-base,bench_results_per_cycle,2
rcu-base,bench_worst_result_to_issue,6
rcu-base,cell_area_um2,19915.8
rcu-base,core_area_um2,35237.5
rcu-base,die_area_um2,36069.8
rcu-base,excepted_endpoints,72
rcu-base,exceptions,8
rcu-base,hold_slack_ns,0.006022
rcu-base,max_delays_ns,1
rcu-base,period_ns,1.06666
rcu-base,power_mw,106.826
rcu-base,setup_slack_ns,-0.204165
rcu-base,synth_cells,119756
rcu-base,timed_endpoints,84146
rcu-base,wire_length_um,1.10997e+06
