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
amo_slice,cell_area_um2,2034.1
amo_slice,core_area_um2,3242.65
amo_slice,die_area_um2,3495.99
amo_slice,excepted_endpoints,0
amo_slice,exceptions,2
amo_slice,hold_slack_ns,0.005355
amo_slice,period_ns,0.941
amo_slice,power_mw,4.55138
amo_slice,setup_slack_ns,0.052049
amo_slice,synth_cells,8123
amo_slice,timed_endpoints,16418
amo_slice,wire_length_um,52907.2
pincoya_amo,bench_atomics_per_cycle,4
pincoya_amo,bench_cycles,3536
pincoya_amo,bench_fault_latency_cycles,4
pincoya_amo,bench_route_latency_cycles,5
pincoya_amo,bench_same_address_per_cycle,1
pincoya_amo,bench_translations_per_cycle,1
pincoya_amo,bench_uncontended_latency_cycles,10
pincoya_amo,bench_workload_end_ns,3297.3
pincoya_amo,bench_workload_start_ns,1415.3
pincoya_amo,cell_area_um2,6076.8
pincoya_amo,core_area_um2,64282.1
pincoya_amo,die_area_um2,65449.6
pincoya_amo,excepted_endpoints,2504
pincoya_amo,exceptions,13
pincoya_amo,hold_slack_ns,0.008841
pincoya_amo,max_delays_ns,0.941
pincoya_amo,period_ns,0.941
pincoya_amo,power_mw,60.0502
pincoya_amo,setup_slack_ns,0.061152
pincoya_amo,synth_cells,24557
pincoya_amo,timed_endpoints,61482
pincoya_amo,wire_length_um,650000
pincoya_amo_eco,bench_atomics_per_cycle,4
pincoya_amo_eco,bench_cycles,3536
pincoya_amo_eco,bench_fault_latency_cycles,4
pincoya_amo_eco,bench_record_field_atomics_per_cycle,4
pincoya_amo_eco,bench_route_latency_cycles,5
pincoya_amo_eco,bench_same_address_per_cycle,1
pincoya_amo_eco,bench_translations_per_cycle,1
pincoya_amo_eco,bench_uncontended_latency_cycles,10
pincoya_amo_eco,bench_unit_stride_atomics_per_cycle,3.415
pincoya_amo_eco,bench_workload_end_ns,3297.3
pincoya_amo_eco,bench_workload_start_ns,1415.3
pincoya_amo_eco,cell_area_um2,6080.91
pincoya_amo_eco,core_area_um2,64282.1
pincoya_amo_eco,die_area_um2,65449.6
pincoya_amo_eco,excepted_endpoints,2504
pincoya_amo_eco,exceptions,13
pincoya_amo_eco,hold_slack_ns,0.008866
pincoya_amo_eco,max_delays_ns,0.941
pincoya_amo_eco,period_ns,0.941
pincoya_amo_eco,power_mw,60.0633
pincoya_amo_eco,setup_slack_ns,0.061243
pincoya_amo_eco,synth_cells,24346
pincoya_amo_eco,timed_endpoints,61482
pincoya_amo_eco,wire_length_um,650494
