name,figure,value
mir_part,bench_latency_cycles,7
mir_part,cell_area_um2,4793.98
mir_part,core_area_um2,11618.7
mir_part,die_area_um2,12111.1
mir_part,excepted_endpoints,0
mir_part,exceptions,4
mir_part,hold_slack_ns,0.008056
mir_part,period_ns,0.909
mir_part,power_mw,56.0868
mir_part,setup_slack_ns,0.024125
mir_part,synth_cells,30076
mir_part,timed_endpoints,24932
mir_part,wire_length_um,168268
mir_top,bench_mirrors_per_cycle,2
mir_top,bench_triggers_per_cycle,8
mir_top,cell_area_um2,2403.48
mir_top,core_area_um2,73349.7
mir_top,die_area_um2,74590.2
mir_top,excepted_endpoints,970
mir_top,exceptions,24
mir_top,hold_slack_ns,0.007566
mir_top,max_delays_ns,0.909
mir_top,multicycles,3
mir_top,period_ns,0.909
mir_top,power_mw,270.177
mir_top,setup_slack_ns,0.026621
mir_top,synth_cells,10006
mir_top,timed_endpoints,15067
mir_top,wire_length_um,308517
