name,figure,value
dbe,bench_decompose_row_cycles,512
dbe,bench_decompose_strip_overhead_cycles,3117
dbe,bench_reconstruct_row_cycles,512
dbe,cell_area_um2,9341.23
dbe,core_area_um2,40189.5
dbe,die_area_um2,41990.4
dbe,excepted_endpoints,309
dbe,exceptions,17
dbe,hold_slack_ns,0.01232
dbe,max_delays_ns,3.778
dbe,period_ns,0.889
dbe,power_mw,42.1131
dbe,setup_slack_ns,0.006407
dbe,synth_cells,54770
dbe,timed_endpoints,40663
dbe,wire_length_um,322748
