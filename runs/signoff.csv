name,figure,value
dbe,bench_decompose_row_cycles,512
dbe,bench_decompose_strip_overhead_cycles,3117
dbe,bench_reconstruct_row_cycles,512
dbe,cell_area_um2,8811.82
dbe,core_area_um2,40189.5
dbe,die_area_um2,41990.4
dbe,excepted_endpoints,359
dbe,exceptions,18
dbe,hold_slack_ns,0.006279
dbe,max_delays_ns,3.778
dbe,period_ns,0.889
dbe,power_mw,38.6553
dbe,setup_slack_ns,0.017308
dbe,synth_cells,54506
dbe,timed_endpoints,40737
dbe,wire_length_um,307546
