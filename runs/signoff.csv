name,figure,value
revelry_sce,bench_copy_lines_interval_3_per_1000_cycles,125
revelry_sce,bench_copy_lines_per_100_cycles,49
revelry_sce,bench_exempt_urgent_wait_cycles,744
revelry_sce,bench_forward_latency_cycles,6
revelry_sce,bench_host_ops_per_100_cycles,80
revelry_sce,bench_same_line_update_ops_per_100_cycles,60
revelry_sce,bench_update_ops_per_100_cycles,99
revelry_sce,cell_area_um2,11426.5
revelry_sce,core_area_um2,52823.9
revelry_sce,die_area_um2,52823.9
revelry_sce,die_aspect_ratio,1.50014
revelry_sce,excepted_endpoints,28
revelry_sce,exceptions,7
revelry_sce,hold_slack_ns,0.004233
revelry_sce,max_delays_ns,3.528
revelry_sce,period_ns,1.176
revelry_sce,power_mw,66.8425
revelry_sce,setup_slack_ns,0.094212
revelry_sce,synth_cells,61722
revelry_sce,timed_endpoints,64281
revelry_sce,wire_length_um,884642
