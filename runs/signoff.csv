name,figure,value
amo_slice,bench_atomics_per_cycle,4
amo_slice,bench_cycles,3536
amo_slice,bench_fault_latency_cycles,4
amo_slice,bench_record_field_atomics_per_cycle,4
amo_slice,bench_route_latency_cycles,5
amo_slice,bench_same_address_per_cycle,1
amo_slice,bench_translations_per_cycle,1
amo_slice,bench_uncontended_latency_cycles,10
amo_slice,bench_unit_stride_atomics_per_cycle,3.415
amo_slice,bench_workload_end_ns,3297.3
amo_slice,bench_workload_start_ns,1415.3
amo_slice,cell_area_um2,2118.14
amo_slice,core_area_um2,3242.65
amo_slice,die_area_um2,3495.99
amo_slice,excepted_endpoints,0
amo_slice,exceptions,2
amo_slice,hold_slack_ns,0.004848
amo_slice,period_ns,0.941
amo_slice,power_mw,4.88723
amo_slice,setup_slack_ns,0.063357
amo_slice,synth_cells,8292
amo_slice,timed_endpoints,16418
amo_slice,wire_length_um,54520.9
amo_slice_1200mhz,bench_atomics_per_cycle,4
amo_slice_1200mhz,bench_cycles,3643
amo_slice_1200mhz,bench_fault_latency_cycles,4
amo_slice_1200mhz,bench_record_field_atomics_per_cycle,4
amo_slice_1200mhz,bench_route_latency_cycles,5
amo_slice_1200mhz,bench_same_address_per_cycle,1
amo_slice_1200mhz,bench_translations_per_cycle,1
amo_slice_1200mhz,bench_uncontended_latency_cycles,10
amo_slice_1200mhz,bench_unit_stride_atomics_per_cycle,3.415
amo_slice_1200mhz,bench_workload_end_ns,3008
amo_slice_1200mhz,bench_workload_start_ns,1342
amo_slice_1200mhz,cell_area_um2,2118.14
amo_slice_1200mhz,core_area_um2,3242.65
amo_slice_1200mhz,die_area_um2,3495.99
amo_slice_1200mhz,excepted_endpoints,0
amo_slice_1200mhz,exceptions,2
amo_slice_1200mhz,hold_slack_ns,0.004848
amo_slice_1200mhz,period_ns,0.833
amo_slice_1200mhz,power_mw,5.43983
amo_slice_1200mhz,setup_slack_ns,0.027138
amo_slice_1200mhz,synth_cells,8292
amo_slice_1200mhz,timed_endpoints,16418
amo_slice_1200mhz,wire_length_um,54520.9
pincoya_amo,bench_atomics_per_cycle,4
pincoya_amo,bench_cycles,3536
pincoya_amo,bench_fault_latency_cycles,4
pincoya_amo,bench_record_field_atomics_per_cycle,4
pincoya_amo,bench_route_latency_cycles,5
pincoya_amo,bench_same_address_per_cycle,1
pincoya_amo,bench_translations_per_cycle,1
pincoya_amo,bench_uncontended_latency_cycles,10
pincoya_amo,bench_unit_stride_atomics_per_cycle,3.415
pincoya_amo,bench_workload_end_ns,3297.3
pincoya_amo,bench_workload_start_ns,1415.3
pincoya_amo,cell_area_um2,7221.96
pincoya_amo,core_area_um2,64282.1
pincoya_amo,die_area_um2,65449.6
pincoya_amo,excepted_endpoints,2504
pincoya_amo,exceptions,13
pincoya_amo,hold_slack_ns,0.008489
pincoya_amo,max_delays_ns,0.941
pincoya_amo,period_ns,0.941
pincoya_amo,power_mw,64.6442
pincoya_amo,setup_slack_ns,0.082396
pincoya_amo,synth_cells,24421
pincoya_amo,timed_endpoints,61462
pincoya_amo,wire_length_um,676248
pincoya_amo_1200mhz,bench_atomics_per_cycle,4
pincoya_amo_1200mhz,bench_cycles,3643
pincoya_amo_1200mhz,bench_fault_latency_cycles,4
pincoya_amo_1200mhz,bench_record_field_atomics_per_cycle,4
pincoya_amo_1200mhz,bench_route_latency_cycles,5
pincoya_amo_1200mhz,bench_same_address_per_cycle,1
pincoya_amo_1200mhz,bench_translations_per_cycle,1
pincoya_amo_1200mhz,bench_uncontended_latency_cycles,10
pincoya_amo_1200mhz,bench_unit_stride_atomics_per_cycle,3.415
pincoya_amo_1200mhz,bench_workload_end_ns,3008
pincoya_amo_1200mhz,bench_workload_start_ns,1342
pincoya_amo_1200mhz,cell_area_um2,7221.96
pincoya_amo_1200mhz,core_area_um2,64282.1
pincoya_amo_1200mhz,die_area_um2,65449.6
pincoya_amo_1200mhz,excepted_endpoints,2504
pincoya_amo_1200mhz,exceptions,13
pincoya_amo_1200mhz,hold_slack_ns,0.008489
pincoya_amo_1200mhz,max_delays_ns,0.833
pincoya_amo_1200mhz,period_ns,0.833
pincoya_amo_1200mhz,power_mw,71.8151
pincoya_amo_1200mhz,setup_slack_ns,0.027396
pincoya_amo_1200mhz,synth_cells,24421
pincoya_amo_1200mhz,timed_endpoints,61462
pincoya_amo_1200mhz,wire_length_um,676248
