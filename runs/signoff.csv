name,figure,value
pfe_slice,bench_flush_gbps,230.42
pfe_slice,bench_record_latency_cycles,10
pfe_slice,cell_area_um2,3397.27
pfe_slice,core_area_um2,7637
pfe_slice,die_area_um2,8063.79
pfe_slice,excepted_endpoints,4254
pfe_slice,exceptions,6
pfe_slice,hold_slack_ns,0.009199
pfe_slice,max_delays_ns,1.111
pfe_slice,period_ns,1.111
pfe_slice,power_mw,32.5766
pfe_slice,setup_slack_ns,0.072363
pfe_slice,synth_cells,21043
pfe_slice,timed_endpoints,36234
pfe_slice,wire_length_um,104719
pfe_slice_1ghz,bench_flush_gbps,256
pfe_slice_1ghz,bench_record_latency_cycles,10
pfe_slice_1ghz,cell_area_um2,3397.27
pfe_slice_1ghz,core_area_um2,7637
pfe_slice_1ghz,die_area_um2,8063.79
pfe_slice_1ghz,excepted_endpoints,4254
pfe_slice_1ghz,exceptions,6
pfe_slice_1ghz,hold_slack_ns,0.009199
pfe_slice_1ghz,max_delays_ns,1
pfe_slice_1ghz,period_ns,1
pfe_slice_1ghz,power_mw,36.1715
pfe_slice_1ghz,setup_slack_ns,0.016863
pfe_slice_1ghz,synth_cells,21043
pfe_slice_1ghz,timed_endpoints,36234
pfe_slice_1ghz,wire_length_um,104719
pfe_top,bench_flush_gbps,230.42
pfe_top,bench_record_latency_cycles,10
pfe_top,cell_area_um2,2342.19
pfe_top,core_area_um2,51887.5
pfe_top,die_area_um2,52048.2
pfe_top,excepted_endpoints,1504
pfe_top,exceptions,17
pfe_top,hold_slack_ns,0.009301
pfe_top,max_delays_ns,1.111
pfe_top,period_ns,1.111
pfe_top,power_mw,160.392
pfe_top,setup_slack_ns,0.089888
pfe_top,synth_cells,9967
pfe_top,timed_endpoints,25706
pfe_top,wire_length_um,191360
pfe_top_1ghz,bench_flush_gbps,256
pfe_top_1ghz,bench_record_latency_cycles,10
pfe_top_1ghz,cell_area_um2,2342.19
pfe_top_1ghz,core_area_um2,51887.5
pfe_top_1ghz,die_area_um2,52048.2
pfe_top_1ghz,excepted_endpoints,1504
pfe_top_1ghz,exceptions,17
pfe_top_1ghz,hold_slack_ns,0.009301
pfe_top_1ghz,max_delays_ns,1
pfe_top_1ghz,period_ns,1
pfe_top_1ghz,power_mw,162.094
pfe_top_1ghz,setup_slack_ns,0.038888
pfe_top_1ghz,synth_cells,9967
pfe_top_1ghz,timed_endpoints,25706
pfe_top_1ghz,wire_length_um,191360
pfe_top_1ghz_eco,bench_flush_gbps,256
pfe_top_1ghz_eco,bench_record_latency_cycles,10
pfe_top_1ghz_eco,cell_area_um2,2337.92
pfe_top_1ghz_eco,core_area_um2,51887.5
pfe_top_1ghz_eco,die_area_um2,52048.2
pfe_top_1ghz_eco,excepted_endpoints,1504
pfe_top_1ghz_eco,exceptions,17
pfe_top_1ghz_eco,hold_slack_ns,0.009869
pfe_top_1ghz_eco,max_delays_ns,1
pfe_top_1ghz_eco,period_ns,1
pfe_top_1ghz_eco,power_mw,160.38
pfe_top_1ghz_eco,setup_slack_ns,0.029307
pfe_top_1ghz_eco,synth_cells,10176
pfe_top_1ghz_eco,timed_endpoints,25545
pfe_top_1ghz_eco,wire_length_um,191266
pfe_top_eco,bench_flush_gbps,230.42
pfe_top_eco,bench_record_latency_cycles,10
pfe_top_eco,cell_area_um2,2233.23
pfe_top_eco,core_area_um2,51887.5
pfe_top_eco,die_area_um2,52048.2
pfe_top_eco,excepted_endpoints,1504
pfe_top_eco,exceptions,17
pfe_top_eco,hold_slack_ns,0.009222
pfe_top_eco,max_delays_ns,1.111
pfe_top_eco,period_ns,1.111
pfe_top_eco,power_mw,143.743
pfe_top_eco,setup_slack_ns,0.059515
pfe_top_eco,synth_cells,9789
pfe_top_eco,timed_endpoints,25545
pfe_top_eco,wire_length_um,190008
