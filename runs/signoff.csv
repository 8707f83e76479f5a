name,figure,value
hjp_engine,bench_cycles,9862
hjp_engine,bench_full_rate_latency,125
hjp_engine,bench_idle_end_ns,2171.8
hjp_engine,bench_idle_start_ns,171.8
hjp_engine,bench_one_slice_probes_per_cycle,0.5
hjp_engine,bench_probes_per_cycle,1.959
hjp_engine,bench_random_probes_per_cycle,1.086
hjp_engine,bench_replays,3070
hjp_engine,bench_sram_window_cycles,2000
hjp_engine,bench_sram_window_enable_cycles,0
hjp_engine,bench_sram_window_idle_cycles,2000
hjp_engine,bench_steady_end_ns,2871.8
hjp_engine,bench_steady_start_ns,1847.8
hjp_engine,cell_area_um2,5354.56
hjp_engine,core_area_um2,31114.9
hjp_engine,die_area_um2,70580.6
hjp_engine,excepted_endpoints,516
hjp_engine,exceptions,18
hjp_engine,hold_slack_ns,0.006867
hjp_engine,max_delays_ns,25
hjp_engine,period_ns,1
hjp_engine,power_mw,161.439
hjp_engine,setup_slack_ns,0.033184
hjp_engine,synth_cells,22737
hjp_engine,timed_endpoints,47921
hjp_engine,wire_length_um,653574
hjp_engine_eco,bench_cycles,9862
hjp_engine_eco,bench_full_rate_latency,125
hjp_engine_eco,bench_idle_end_ns,2171.8
hjp_engine_eco,bench_idle_start_ns,171.8
hjp_engine_eco,bench_one_slice_probes_per_cycle,0.5
hjp_engine_eco,bench_probes_per_cycle,1.959
hjp_engine_eco,bench_random_probes_per_cycle,1.086
hjp_engine_eco,bench_replays,3070
hjp_engine_eco,bench_sram_window_cycles,2000
hjp_engine_eco,bench_sram_window_enable_cycles,0
hjp_engine_eco,bench_sram_window_idle_cycles,2000
hjp_engine_eco,bench_steady_end_ns,2871.8
hjp_engine_eco,bench_steady_start_ns,1847.8
hjp_engine_eco,cell_area_um2,5354.56
hjp_engine_eco,core_area_um2,31114.9
hjp_engine_eco,die_area_um2,70580.6
hjp_engine_eco,excepted_endpoints,516
hjp_engine_eco,exceptions,18
hjp_engine_eco,hold_slack_ns,0.006867
hjp_engine_eco,max_delays_ns,25
hjp_engine_eco,period_ns,1
hjp_engine_eco,power_mw,161.639
hjp_engine_eco,setup_slack_ns,0.033184
hjp_engine_eco,synth_cells,22737
hjp_engine_eco,timed_endpoints,47921
hjp_engine_eco,wire_length_um,653574
hjp_engine_errata,bench_cycles,9862
hjp_engine_errata,bench_full_rate_latency,125
hjp_engine_errata,bench_idle_end_ns,2171.8
hjp_engine_errata,bench_idle_start_ns,171.8
hjp_engine_errata,bench_one_slice_probes_per_cycle,0.5
hjp_engine_errata,bench_probes_per_cycle,1.959
hjp_engine_errata,bench_random_probes_per_cycle,1.086
hjp_engine_errata,bench_replays,3055
hjp_engine_errata,bench_sram_window_cycles,2000
hjp_engine_errata,bench_sram_window_enable_cycles,0
hjp_engine_errata,bench_sram_window_idle_cycles,2000
hjp_engine_errata,bench_steady_end_ns,2871.8
hjp_engine_errata,bench_steady_start_ns,1847.8
hjp_engine_errata,cell_area_um2,5190.2
hjp_engine_errata,core_area_um2,31114.9
hjp_engine_errata,die_area_um2,70580.6
hjp_engine_errata,excepted_endpoints,516
hjp_engine_errata,exceptions,18
hjp_engine_errata,hold_slack_ns,0.009323
hjp_engine_errata,max_delays_ns,25
hjp_engine_errata,period_ns,1
hjp_engine_errata,power_mw,160.813
hjp_engine_errata,setup_slack_ns,0.035863
hjp_engine_errata,synth_cells,22737
hjp_engine_errata,timed_endpoints,47921
hjp_engine_errata,top_cell_power_mw,26.6188
hjp_engine_errata,wire_length_um,657415
hjp_engine_recovery,bench_cycles,9862
hjp_engine_recovery,bench_full_rate_latency,125
hjp_engine_recovery,bench_idle_end_ns,2171.8
hjp_engine_recovery,bench_idle_start_ns,171.8
hjp_engine_recovery,bench_one_slice_probes_per_cycle,0.5
hjp_engine_recovery,bench_probes_per_cycle,1.959
hjp_engine_recovery,bench_random_probes_per_cycle,1.086
hjp_engine_recovery,bench_replays,3070
hjp_engine_recovery,bench_sram_window_cycles,2000
hjp_engine_recovery,bench_sram_window_enable_cycles,0
hjp_engine_recovery,bench_sram_window_idle_cycles,2000
hjp_engine_recovery,bench_steady_end_ns,2871.8
hjp_engine_recovery,bench_steady_start_ns,1847.8
hjp_engine_recovery,cell_area_um2,5157.66
hjp_engine_recovery,core_area_um2,31114.9
hjp_engine_recovery,die_area_um2,70580.6
hjp_engine_recovery,excepted_endpoints,516
hjp_engine_recovery,exceptions,18
hjp_engine_recovery,hold_slack_ns,0.009088
hjp_engine_recovery,max_delays_ns,25
hjp_engine_recovery,period_ns,1
hjp_engine_recovery,power_mw,160.617
hjp_engine_recovery,setup_slack_ns,0.038506
hjp_engine_recovery,synth_cells,22737
hjp_engine_recovery,timed_endpoints,47921
hjp_engine_recovery,top_cell_power_mw,26.4342
hjp_engine_recovery,wire_length_um,657621
hjp_engine_relayout,bench_cycles,9862
hjp_engine_relayout,bench_full_rate_latency,125
hjp_engine_relayout,bench_idle_end_ns,2171.8
hjp_engine_relayout,bench_idle_start_ns,171.8
hjp_engine_relayout,bench_one_slice_probes_per_cycle,0.5
hjp_engine_relayout,bench_probes_per_cycle,1.959
hjp_engine_relayout,bench_random_probes_per_cycle,1.086
hjp_engine_relayout,bench_replays,1271
hjp_engine_relayout,bench_sram_window_cycles,2000
hjp_engine_relayout,bench_sram_window_enable_cycles,0
hjp_engine_relayout,bench_sram_window_idle_cycles,2000
hjp_engine_relayout,bench_steady_end_ns,2871.8
hjp_engine_relayout,bench_steady_start_ns,1847.8
hjp_engine_relayout,cell_area_um2,5143.53
hjp_engine_relayout,core_area_um2,31114.9
hjp_engine_relayout,die_area_um2,70580.6
hjp_engine_relayout,excepted_endpoints,540
hjp_engine_relayout,exceptions,18
hjp_engine_relayout,hold_slack_ns,0.007893
hjp_engine_relayout,max_delays_ns,25
hjp_engine_relayout,period_ns,1
hjp_engine_relayout,power_mw,160.449
hjp_engine_relayout,setup_slack_ns,0.027953
hjp_engine_relayout,synth_cells,22803
hjp_engine_relayout,timed_endpoints,47957
hjp_engine_relayout,top_cell_power_mw,26.315
hjp_engine_relayout,wire_length_um,697222
hjp_slice,bench_cycles,9862
hjp_slice,bench_full_rate_latency,125
hjp_slice,bench_idle_end_ns,2171.8
hjp_slice,bench_idle_start_ns,171.8
hjp_slice,bench_one_slice_probes_per_cycle,0.5
hjp_slice,bench_probes_per_cycle,1.959
hjp_slice,bench_random_probes_per_cycle,1.086
hjp_slice,bench_replays,3070
hjp_slice,bench_sram_window_cycles,2000
hjp_slice,bench_sram_window_enable_cycles,0
hjp_slice,bench_sram_window_idle_cycles,2000
hjp_slice,bench_steady_end_ns,2871.8
hjp_slice,bench_steady_start_ns,1847.8
hjp_slice,cell_area_um2,3428.33
hjp_slice,core_area_um2,8608.03
hjp_slice,die_area_um2,9097.92
hjp_slice,excepted_endpoints,560
hjp_slice,exceptions,10
hjp_slice,hold_slack_ns,0.007863
hjp_slice,max_delays_ns,5
hjp_slice,period_ns,1
hjp_slice,power_mw,26.7249
hjp_slice,setup_slack_ns,0.015453
hjp_slice,synth_cells,18887
hjp_slice,timed_endpoints,30950
hjp_slice,wire_length_um,198291
hjp_slice_eco,bench_cycles,9862
hjp_slice_eco,bench_full_rate_latency,125
hjp_slice_eco,bench_idle_end_ns,2171.8
hjp_slice_eco,bench_idle_start_ns,171.8
hjp_slice_eco,bench_one_slice_probes_per_cycle,0.5
hjp_slice_eco,bench_probes_per_cycle,1.959
hjp_slice_eco,bench_random_probes_per_cycle,1.086
hjp_slice_eco,bench_replays,3070
hjp_slice_eco,bench_sram_window_cycles,2000
hjp_slice_eco,bench_sram_window_enable_cycles,0
hjp_slice_eco,bench_sram_window_idle_cycles,2000
hjp_slice_eco,bench_steady_end_ns,2871.8
hjp_slice_eco,bench_steady_start_ns,1847.8
hjp_slice_eco,cell_area_um2,3454.59
hjp_slice_eco,core_area_um2,8608.03
hjp_slice_eco,die_area_um2,9097.92
hjp_slice_eco,excepted_endpoints,560
hjp_slice_eco,exceptions,10
hjp_slice_eco,hold_slack_ns,0.007862
hjp_slice_eco,max_delays_ns,5
hjp_slice_eco,period_ns,1
hjp_slice_eco,power_mw,26.7748
hjp_slice_eco,setup_slack_ns,0.012968
hjp_slice_eco,synth_cells,18973
hjp_slice_eco,timed_endpoints,31151
hjp_slice_eco,wire_length_um,200159
hjp_slice_errata,bench_cycles,9862
hjp_slice_errata,bench_full_rate_latency,125
hjp_slice_errata,bench_idle_end_ns,2171.8
hjp_slice_errata,bench_idle_start_ns,171.8
hjp_slice_errata,bench_one_slice_probes_per_cycle,0.5
hjp_slice_errata,bench_probes_per_cycle,1.959
hjp_slice_errata,bench_random_probes_per_cycle,1.086
hjp_slice_errata,bench_replays,3055
hjp_slice_errata,bench_sram_window_cycles,2000
hjp_slice_errata,bench_sram_window_enable_cycles,0
hjp_slice_errata,bench_sram_window_idle_cycles,2000
hjp_slice_errata,bench_steady_end_ns,2871.8
hjp_slice_errata,bench_steady_start_ns,1847.8
hjp_slice_errata,cell_area_um2,3457.15
hjp_slice_errata,core_area_um2,8608.03
hjp_slice_errata,die_area_um2,9097.92
hjp_slice_errata,excepted_endpoints,560
hjp_slice_errata,exceptions,10
hjp_slice_errata,hold_slack_ns,0.007863
hjp_slice_errata,max_delays_ns,5
hjp_slice_errata,period_ns,1
hjp_slice_errata,power_mw,26.7775
hjp_slice_errata,setup_slack_ns,0.013235
hjp_slice_errata,synth_cells,19133
hjp_slice_errata,timed_endpoints,31157
hjp_slice_errata,wire_length_um,200465
hjp_slice_relayout,bench_cycles,9862
hjp_slice_relayout,bench_full_rate_latency,125
hjp_slice_relayout,bench_idle_end_ns,2171.8
hjp_slice_relayout,bench_idle_start_ns,171.8
hjp_slice_relayout,bench_one_slice_probes_per_cycle,0.5
hjp_slice_relayout,bench_probes_per_cycle,1.959
hjp_slice_relayout,bench_random_probes_per_cycle,1.086
hjp_slice_relayout,bench_replays,1271
hjp_slice_relayout,bench_sram_window_cycles,2000
hjp_slice_relayout,bench_sram_window_enable_cycles,0
hjp_slice_relayout,bench_sram_window_idle_cycles,2000
hjp_slice_relayout,bench_steady_end_ns,2871.8
hjp_slice_relayout,bench_steady_start_ns,1847.8
hjp_slice_relayout,cell_area_um2,3552.85
hjp_slice_relayout,core_area_um2,8608.03
hjp_slice_relayout,die_area_um2,9097.92
hjp_slice_relayout,excepted_endpoints,568
hjp_slice_relayout,exceptions,10
hjp_slice_relayout,hold_slack_ns,0.010396
hjp_slice_relayout,max_delays_ns,5
hjp_slice_relayout,period_ns,1
hjp_slice_relayout,power_mw,26.754
hjp_slice_relayout,setup_slack_ns,0.003919
hjp_slice_relayout,synth_cells,19368
hjp_slice_relayout,timed_endpoints,31559
hjp_slice_relayout,wire_length_um,200314
