name,figure,value
rcu-base,bench_closed_groups_per_cycle,1.1191
rcu-base,bench_closed_results_per_cycle,1.5082
rcu-base,bench_cycles,6204
rcu-base,bench_exit_cascade_latency,22
rcu-base,bench_groups_per_cycle,1.3934
rcu-base,bench_result_to_issue_max,22
rcu-base,bench_results_per_cycle,1.5138
rcu-base,cell_area_um2,14168.4
rcu-base,core_area_um2,35237.5
rcu-base,die_area_um2,36069.8
rcu-base,excepted_endpoints,72
rcu-base,exceptions,8
rcu-base,hold_slack_ns,0.006129
rcu-base,max_delays_ns,1
rcu-base,period_ns,1.06666
rcu-base,power_mw,97.5507
rcu-base,setup_slack_ns,0.032939
rcu-base,synth_cells,92245
rcu-base,timed_endpoints,62026
rcu-base,wire_length_um,884779
