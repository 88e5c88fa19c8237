name,figure,value
prs,bench_loop_cycles,4
prs,bench_transitions_per_cycle,2
prs,cell_area_um2,9923.35
prs,core_area_um2,31638.1
prs,die_area_um2,33236.1
prs,excepted_endpoints,606
prs,exceptions,10
prs,hold_slack_ns,0.007535
prs,max_delays_ns,1.06667
prs,period_ns,1.06667
prs,power_mw,54.569
prs,setup_slack_ns,0.010588
prs,synth_cells,54859
prs,timed_endpoints,81984
prs,wire_length_um,656509
prs_eco1,bench_loop_cycles,4
prs_eco1,bench_transitions_per_cycle,2
prs_eco1,cell_area_um2,9923.88
prs_eco1,core_area_um2,31638.1
prs_eco1,die_area_um2,33236.1
prs_eco1,excepted_endpoints,606
prs_eco1,exceptions,10
prs_eco1,hold_slack_ns,0.007535
prs_eco1,max_delays_ns,1.06667
prs_eco1,period_ns,1.06667
prs_eco1,power_mw,54.3409
prs_eco1,setup_slack_ns,0.010588
prs_eco1,synth_cells,54278
prs_eco1,timed_endpoints,81984
prs_eco1,wire_length_um,657328
prs_eco2,bench_loop_cycles,4
prs_eco2,bench_transitions_per_cycle,2
prs_eco2,cell_area_um2,9932
prs_eco2,core_area_um2,31638.1
prs_eco2,die_area_um2,33236.1
prs_eco2,excepted_endpoints,606
prs_eco2,exceptions,10
prs_eco2,hold_slack_ns,0.003942
prs_eco2,max_delays_ns,1.06667
prs_eco2,period_ns,1.06667
prs_eco2,power_mw,55.0286
prs_eco2,setup_slack_ns,0.010487
prs_eco2,synth_cells,55179
prs_eco2,timed_endpoints,82083
prs_eco2,wire_length_um,657816
prs_r12,bench_loop_cycles,4
prs_r12,bench_transitions_per_cycle,2
prs_r12,cell_area_um2,9481.14
prs_r12,core_area_um2,31638.1
prs_r12,die_area_um2,33236.1
prs_r12,excepted_endpoints,606
prs_r12,exceptions,10
prs_r12,hold_slack_ns,0.00807
prs_r12,max_delays_ns,1.06667
prs_r12,period_ns,1.06667
prs_r12,power_mw,52.5189
prs_r12,setup_slack_ns,0.015522
prs_r12,synth_cells,54278
prs_r12,timed_endpoints,81984
prs_r12,wire_length_um,664928
