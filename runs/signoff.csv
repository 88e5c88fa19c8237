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
