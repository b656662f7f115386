name,figure,value
amo_slice,bench_atomics_per_cycle,4
amo_slice,bench_cycles,3536
amo_slice,bench_fault_latency_cycles,4
amo_slice,bench_route_latency_cycles,5
amo_slice,bench_same_address_per_cycle,1
amo_slice,bench_translations_per_cycle,1
amo_slice,bench_uncontended_latency_cycles,10
amo_slice,bench_workload_end_ns,3297.3
amo_slice,bench_workload_start_ns,1415.3
amo_slice,cell_area_um2,2034.13
amo_slice,core_area_um2,3242.65
amo_slice,die_area_um2,3495.99
amo_slice,excepted_endpoints,0
amo_slice,exceptions,2
amo_slice,hold_slack_ns,0.005531
amo_slice,period_ns,0.941
amo_slice,power_mw,5.22707
amo_slice,setup_slack_ns,0.038859
amo_slice,synth_cells,8201
amo_slice,timed_endpoints,16396
amo_slice,wire_length_um,53844.9
pincoya_amo,bench_atomics_per_cycle,4
pincoya_amo,bench_cycles,3536
pincoya_amo,bench_fault_latency_cycles,4
pincoya_amo,bench_route_latency_cycles,5
pincoya_amo,bench_same_address_per_cycle,1
pincoya_amo,bench_translations_per_cycle,1
pincoya_amo,bench_uncontended_latency_cycles,10
pincoya_amo,bench_workload_end_ns,3297.3
pincoya_amo,bench_workload_start_ns,1415.3
pincoya_amo,cell_area_um2,7000.44
pincoya_amo,core_area_um2,64282.1
pincoya_amo,die_area_um2,65449.6
pincoya_amo,excepted_endpoints,2504
pincoya_amo,exceptions,13
pincoya_amo,hold_slack_ns,0.005481
pincoya_amo,max_delays_ns,0.941
pincoya_amo,period_ns,0.941
pincoya_amo,power_mw,68.3647
pincoya_amo,setup_slack_ns,0.04784
pincoya_amo,synth_cells,24212
pincoya_amo,timed_endpoints,61427
pincoya_amo,wire_length_um,647889
