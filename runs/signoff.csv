name,figure,value
pfe_slice,bench_flush_gbps,230.42
pfe_slice,bench_record_latency_cycles,10
pfe_slice,cell_area_um2,3351.15
pfe_slice,core_area_um2,7794.47
pfe_slice,die_area_um2,8227.55
pfe_slice,excepted_endpoints,8444
pfe_slice,exceptions,6
pfe_slice,hold_slack_ns,0.008957
pfe_slice,max_delays_ns,1.111
pfe_slice,period_ns,1.111
pfe_slice,power_mw,32.2011
pfe_slice,setup_slack_ns,0.033178
pfe_slice,synth_cells,20756
pfe_slice,timed_endpoints,36130
pfe_slice,wire_length_um,100772
