name,figure,value
sld,bench_row_cycles,1024
sld,bench_row_edges,256
sld,cell_area_um2,575462
sld,core_area_um2,1.3537e+06
sld,die_area_um2,1.40616e+06
sld,excepted_endpoints,1352
sld,exceptions,11
sld,hold_slack_ns,0.034396
sld,max_delays_ns,97.27
sld,period_ns,7.27
sld,power_mw,24.8565
sld,setup_slack_ns,0.261911
sld,synth_cells,36494
sld,timed_endpoints,19328
sld,wire_length_um,1.9197e+06
sld_eco,bench_row_cycles,1024
sld_eco,bench_row_edges,256
sld_eco,cell_area_um2,575462
sld_eco,core_area_um2,1.3537e+06
sld_eco,die_area_um2,1.40616e+06
sld_eco,excepted_endpoints,1352
sld_eco,exceptions,11
sld_eco,hold_slack_ns,0.034396
sld_eco,max_delays_ns,97.27
sld_eco,period_ns,7.27
sld_eco,power_mw,24.8573
sld_eco,setup_slack_ns,0.251017
sld_eco,synth_cells,36351
sld_eco,timed_endpoints,19328
sld_eco,wire_length_um,1.92362e+06
