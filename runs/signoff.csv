name,figure,value
foggia_brg,bench_accepts_per_kcycle,2000
foggia_brg,bench_cycles,6796
foggia_brg,bench_issue_latency_cycles,6
foggia_brg,bench_read_lines_per_kcycle,735
foggia_brg,cell_area_um2,19102.6
foggia_brg,core_area_um2,75288.1
foggia_brg,die_area_um2,77777.6
foggia_brg,excepted_endpoints,892
foggia_brg,exceptions,14
foggia_brg,hold_slack_ns,-0.01463
foggia_brg,max_delays_ns,1.111
foggia_brg,period_ns,1.111
foggia_brg,power_mw,195.783
foggia_brg,setup_slack_ns,-0.028024
foggia_brg,synth_cells,111575
foggia_brg,timed_endpoints,97182
foggia_brg,wire_length_um,1.93912e+06
