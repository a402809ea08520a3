name,figure,value
moco,bench_band_cycles,93272
moco,bench_in_row_stalls,0
moco,bench_out_row_stalls,0
moco,bench_template_holdoff_cycles,89246
moco,cell_area_um2,1.14158e+06
moco,core_area_um2,5.40591e+06
moco,die_area_um2,5.4817e+06
moco,excepted_endpoints,2228
moco,exceptions,20
moco,hold_slack_ns,0.083939
moco,max_delays_ns,9.7
moco,period_ns,9.708
moco,power_mw,40.1504
moco,setup_slack_ns,0.84892
moco,synth_cells,49655
moco,timed_endpoints,45122
moco,wire_length_um,3.5254e+06
