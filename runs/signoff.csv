name,figure,value
foggia_brg,bench_accepts_per_kcycle,2000
foggia_brg,bench_cycles,6796
foggia_brg,bench_issue_latency_cycles,6
foggia_brg,bench_read_lines_per_kcycle,735
foggia_brg,cell_area_um2,19712.2
foggia_brg,core_area_um2,69464.6
foggia_brg,die_area_um2,71824.4
foggia_brg,excepted_endpoints,892
foggia_brg,exceptions,14
foggia_brg,hold_slack_ns,-0.003395
foggia_brg,max_delays_ns,1.111
foggia_brg,period_ns,1.111
foggia_brg,power_mw,196.083
foggia_brg,setup_slack_ns,0.00142
foggia_brg,synth_cells,111256
foggia_brg,timed_endpoints,97182
foggia_brg,wire_length_um,1.88117e+06
