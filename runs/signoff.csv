name,figure,value
botley_mctf,bench_cycles,24093
botley_mctf,bench_samples_per_kcycle,1000
botley_mctf,bench_steady_end_ns,20284
botley_mctf,bench_steady_start_ns,4770
botley_mctf,bench_strip_latency_cycles,15
botley_mctf,bench_strip_latency_with_gaps_cycles,18
botley_mctf,cell_area_um2,11052.3
botley_mctf,core_area_um2,68545.1
botley_mctf,die_area_um2,69704.1
botley_mctf,excepted_endpoints,288
botley_mctf,exceptions,18
botley_mctf,hold_slack_ns,-0.010553
botley_mctf,max_delays_ns,8.34175
botley_mctf,period_ns,6.734
botley_mctf,power_mw,139.162
botley_mctf,setup_slack_ns,0.006496
botley_mctf,synth_cells,74690
botley_mctf,timed_endpoints,46140
botley_mctf,wire_length_um,658728
mctf_grain,bench_cycles,24090
mctf_grain,bench_samples_per_kcycle,1000
mctf_grain,bench_steady_end_ns,20282
mctf_grain,bench_steady_start_ns,4769
mctf_grain,bench_strip_latency_cycles,15
mctf_grain,cell_area_um2,8340.96
mctf_grain,core_area_um2,23593
mctf_grain,die_area_um2,24270.5
mctf_grain,excepted_endpoints,0
mctf_grain,exceptions,2
mctf_grain,hold_slack_ns,0.01264
mctf_grain,period_ns,0.84175
mctf_grain,power_mw,56.0672
mctf_grain,setup_slack_ns,-0.006451
mctf_grain,synth_cells,52829
mctf_grain,timed_endpoints,40584
mctf_grain,wire_length_um,418507
