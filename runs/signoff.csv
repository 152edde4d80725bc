name,figure,value
woad_tpr,bench_bist_cycles,7692
woad_tpr,bench_iteration_cycles,4096
woad_tpr,bench_prior_latency_cycles,2066
woad_tpr,bench_sector_cycles,2048
woad_tpr,cell_area_um2,11294
woad_tpr,core_area_um2,121113
woad_tpr,die_area_um2,124224
woad_tpr,excepted_endpoints,0
woad_tpr,exceptions,7
woad_tpr,hold_slack_ns,0.003356
woad_tpr,period_ns,0.943
woad_tpr,power_mw,137.24
woad_tpr,setup_slack_ns,0.002278
woad_tpr,synth_cells,64137
woad_tpr,timed_endpoints,164754
woad_tpr,wire_length_um,809938
