name,figure,value
sld,bench_row_cycles,1024
sld,bench_row_edges,256
sld,cell_area_um2,594029
sld,core_area_um2,1.3537e+06
sld,die_area_um2,1.40616e+06
sld,excepted_endpoints,1348
sld,exceptions,11
sld,hold_slack_ns,0.056645
sld,max_delays_ns,97.27
sld,period_ns,7.27
sld,power_mw,24.1306
sld,setup_slack_ns,0.755866
sld,synth_cells,37640
sld,timed_endpoints,19847
sld,wire_length_um,1.9704e+06
sld_150,bench_row_cycles,1024
sld_150,bench_row_edges,256
sld_150,cell_area_um2,594029
sld_150,core_area_um2,1.3537e+06
sld_150,die_area_um2,1.40616e+06
sld_150,excepted_endpoints,1348
sld_150,exceptions,11
sld_150,hold_slack_ns,0.056645
sld_150,max_delays_ns,96.666
sld_150,period_ns,6.666
sld_150,power_mw,26.1952
sld_150,setup_slack_ns,0.151866
sld_150,synth_cells,37640
sld_150,timed_endpoints,19847
sld_150,wire_length_um,1.9704e+06
