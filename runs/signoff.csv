name,figure,value
mir_part,bench_latency_cycles,7
mir_part,cell_area_um2,4727.84
mir_part,core_area_um2,11618.7
mir_part,die_area_um2,12111.1
mir_part,excepted_endpoints,0
mir_part,exceptions,4
mir_part,hold_slack_ns,0.007291
mir_part,period_ns,0.909
mir_part,power_mw,55.9717
mir_part,setup_slack_ns,0.019337
mir_part,synth_cells,30076
mir_part,timed_endpoints,24806
mir_part,wire_length_um,167563
