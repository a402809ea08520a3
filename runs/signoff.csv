name,figure,value
moco,bench_band_cycles,93272
moco,bench_in_row_stalls,0
moco,bench_out_row_stalls,0
moco,bench_template_holdoff_cycles,89246
moco,cell_area_um2,1.10176e+06
moco,core_area_um2,5.40591e+06
moco,die_area_um2,5.4817e+06
moco,excepted_endpoints,2084
moco,exceptions,20
moco,hold_slack_ns,0.064516
moco,max_delays_ns,9.7
moco,period_ns,9.708
moco,power_mw,24.4147
moco,setup_slack_ns,1.26153
moco,synth_cells,41649
moco,timed_endpoints,46753
moco,wire_length_um,3.31911e+06
moco_eco,bench_band_cycles,93272
moco_eco,bench_in_row_stalls,0
moco_eco,bench_out_row_stalls,0
moco_eco,bench_template_holdoff_cycles,89246
moco_eco,cell_area_um2,1.10103e+06
moco_eco,core_area_um2,5.40591e+06
moco_eco,die_area_um2,5.4817e+06
moco_eco,excepted_endpoints,2084
moco_eco,exceptions,20
moco_eco,hold_slack_ns,0.050435
moco_eco,legal_cells_moved_pct,0.0297985
moco_eco,max_delays_ns,9.7
moco_eco,period_ns,9.708
moco_eco,power_mw,24.2371
moco_eco,setup_slack_ns,0.928348
moco_eco,synth_cells,41649
moco_eco,timed_endpoints,46753
moco_eco,wire_length_um,3.31975e+06
