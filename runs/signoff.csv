name,figure,value
mayapple,bench_adder_lanes,8
mayapple,bench_bf16_line_cycles,4
mayapple,bench_fp32_line_cycles,2
mayapple,bench_latency_bf16_cycles,18
mayapple,bench_latency_cycles,18
mayapple,bench_latency_fp32_cycles,16
mayapple,bench_latency_simultaneous_bf16_cycles,29
mayapple,bench_latency_simultaneous_cycles,29
mayapple,bench_latency_simultaneous_fp32_cycles,21
mayapple,bench_latency_worst_order_bf16_cycles,30
mayapple,bench_latency_worst_order_cycles,30
mayapple,bench_latency_worst_order_fp32_cycles,28
mayapple,bench_shift_cycles,3000
mayapple,bench_shift_end_ns,12238.3
mayapple,bench_shift_start_ns,238.264
mayapple,bench_workload_end_ns,1525.86
mayapple,bench_workload_start_ns,601.524
mayapple,bf16_line_lane_cycles,32
mayapple,cell_area_um2,18582.2
mayapple,core_area_um2,122287
mayapple,die_area_um2,124691
mayapple,excepted_endpoints,9146
mayapple,exceptions,17
mayapple,fp32_line_lane_cycles,16
mayapple,hold_slack_ns,-0.0711
mayapple,max_delays_ns,1
mayapple,multicycles,1
mayapple,period_ns,1.176
mayapple,power_mw,253.282
mayapple,setup_slack_ns,0.005282
mayapple,synth_cells,73050
mayapple,timed_endpoints,206681
mayapple,wire_length_um,1.12019e+06
mayapple_slice,bench_adder_lanes,8
mayapple_slice,bench_bf16_line_cycles,4
mayapple_slice,bench_fp32_line_cycles,2
mayapple_slice,bench_latency_bf16_cycles,18
mayapple_slice,bench_latency_cycles,18
mayapple_slice,bench_latency_fp32_cycles,16
mayapple_slice,bench_latency_simultaneous_bf16_cycles,29
mayapple_slice,bench_latency_simultaneous_cycles,29
mayapple_slice,bench_latency_simultaneous_fp32_cycles,21
mayapple_slice,bench_latency_worst_order_bf16_cycles,30
mayapple_slice,bench_latency_worst_order_cycles,30
mayapple_slice,bench_latency_worst_order_fp32_cycles,28
mayapple_slice,bench_shift_cycles,3000
mayapple_slice,bench_shift_end_ns,12238.3
mayapple_slice,bench_shift_start_ns,238.264
mayapple_slice,bench_workload_end_ns,1525.86
mayapple_slice,bench_workload_start_ns,601.524
mayapple_slice,cell_area_um2,10031.7
mayapple_slice,core_area_um2,15874.7
mayapple_slice,die_area_um2,16711.4
mayapple_slice,excepted_endpoints,520
mayapple_slice,exceptions,6
mayapple_slice,hold_slack_ns,0.005107
mayapple_slice,max_delays_ns,2.4
mayapple_slice,period_ns,1.176
mayapple_slice,power_mw,44.8351
mayapple_slice,setup_slack_ns,0.005412
mayapple_slice,synth_cells,53272
mayapple_slice,timed_endpoints,83340
mayapple_slice,wire_length_um,542444
