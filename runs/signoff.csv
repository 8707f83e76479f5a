name,figure,value
hjp_slice,bench_cycles,5530
hjp_slice,bench_idle_end_ns,2171.8
hjp_slice,bench_idle_start_ns,171.8
hjp_slice,bench_one_slice_probes_per_cycle,0.5
hjp_slice,bench_probes_per_cycle,1.939
hjp_slice,bench_random_probes_per_cycle,1.079
hjp_slice,bench_replays,3012
hjp_slice,bench_steady_end_ns,2871.8
hjp_slice,bench_steady_start_ns,1847.8
hjp_slice,cell_area_um2,3542.4
hjp_slice,core_area_um2,9073.66
hjp_slice,die_area_um2,9573.81
hjp_slice,excepted_endpoints,560
hjp_slice,exceptions,10
hjp_slice,hold_slack_ns,0.007733
hjp_slice,max_delays_ns,5
hjp_slice,period_ns,1
hjp_slice,power_mw,13.9524
hjp_slice,setup_slack_ns,0.003924
hjp_slice,synth_cells,18887
hjp_slice,timed_endpoints,30950
hjp_slice,wire_length_um,200197
